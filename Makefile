# npa: synthesis, layout and sign-off
#
# A stage is redone when the content of its inputs or settings changes. Each stage has a
# stamp file holding the SHA-256 of its inputs, which is rewritten only when it differs.
# Outputs are touched after each stage, because a tool may leave an unchanged file as it was.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route final bench equiv equiv-placed equiv-final check-placed early check-floorplan check-clock slvt-share views ci signoff clean FORCE

B := build
TOP := npa

all: place

# Design sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# A mode's file is $(SDC_PREFIX)MODE.sdc, and each sources $(SDC_COMMON)
SDC_PREFIX := constraints/npa_
SDC_FUNC := $(SDC_PREFIX)func.sdc
SDC_SHIFT := $(SDC_PREFIX)shift.sdc
SDC_COMMON := $(SDC_PREFIX)common.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)

# Kit: ASAP7 at the slow corner (SS), LVT first, SLVT for critical paths
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT
kit_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
STD_LIBS := $(call kit_libs,SS)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis settings
# Flops map to DFFHQNx*, whose scan twins SDFHx* replace them after the floorplan.
# DFFHQx4 and the falling-edge flops have no such twin; latches and scan flops are not inferred.
DONT_USE := DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
# An SLVT cell counts as this share larger than its LVT twin, which keeps SLVT to critical paths
LEAK_PRICE := 0.04
MAX_SLVT_PCT := 32
KEEP_MODULES := npa_input_selector npa_core_ctrl npa_apb_regs npa_context_store npa_adapt_datapath npa_step_up
SYNTH_SETTINGS = $(SYNTH_VERSION) $(STD_LIBS) $(MACRO_LIBS) $(DONT_USE) $(LEAK_PRICE) $(KEEP_MODULES) $(THREADS)

# Content stamp: $(1) files, $(2) settings
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
    if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis
SYNTH_DIR := $(B)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/npa.v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl scripts/cell_mix.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) TOP=$(TOP) SDC=$(SDC_FUNC) \
	STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(DONT_USE)" \
	LEAK_PRICE=$(LEAK_PRICE) KEEP_MODULES="$(KEEP_MODULES)" RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	touch $@
	tclsh scripts/cell_mix.tcl $@ $(MAX_SLVT_PCT) | tee $(SYNTH_DIR)/cell_mix.txt
	@grep -h "^cells\|^area\|^worst slack" $(SYNTH_DIR)/results.txt

# Layout: one database a stage under build/pnr, each stage a script in flow/
PNR_DIR := $(B)/pnr
STAGE_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/place.tcl flow/spares.tcl flow/cts.tcl flow/route.tcl flow/final.tcl
FLOW_SHARED = $(filter-out $(STAGE_SCRIPTS) flow/views.tcl flow/picture.tcl flow/eco.tcl flow/metal.tcl,$(wildcard flow/*.tcl)) flow/gds_merge.py
PNR_SETTINGS = $(PNR_VERSION) $(THREADS) $(FLOW_HOME)$(if $(CORE_SIZE), core $(CORE_SIZE))

# The stage scripts read these
export THREADS
export NETLIST := $(SYNTH_NETLIST)
export SDC := $(SDC_FUNC)
# Core width and height in um, for a layout that keeps a given outline; empty, the floorplan sizes the core
CORE_SIZE :=
export CORE_SIZE
export RESULTS := $(PNR_DIR)/reports

# $(1) stage, $(2) script, $(3) input database or netlist
define pnr_stage
$(PNR_DIR)/$(1).sha: $(3) FORCE
	@$$(call stamp,$(3) $(2) $$(FLOW_SHARED) $$(SDC_FILES),$$(PNR_SETTINGS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha
	@mkdir -p $$(RESULTS)
	DB_IN=$(filter %.odb,$(3)) DB_OUT=$$@ DEF_OUT=$(PNR_DIR)/$(1).def GDS_OUT=$(PNR_DIR)/$(1).gds \
	$$(call pnr_run,$(2),$(PNR_DIR)/$(1).log) || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
	@test -s $$@ && test -s $(PNR_DIR)/$(1).def && touch $$@
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call pnr_stage,2_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,flow/pdn.tcl,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,4_place,flow/place.tcl,$(PNR_DIR)/3_pdn.odb))

# Spare cells, in release 1.4 only: a stage between placement and the clock tree, on
# the placed database that SPARE_FROM names
SPARES :=
SPARE_FROM := $(PNR_DIR)/4_place.odb
ifeq ($(SPARES),1)
$(eval $(call pnr_stage,4_spares,flow/spares.tcl,$(SPARE_FROM)))
CTS_FROM := $(PNR_DIR)/4_spares.odb
else
CTS_FROM := $(PNR_DIR)/4_place.odb
endif

$(eval $(call pnr_stage,5_cts,flow/cts.tcl,$(CTS_FROM)))
$(eval $(call pnr_stage,6_route,flow/route.tcl,$(PNR_DIR)/5_cts.odb))
$(eval $(call pnr_stage,7_final,flow/final.tcl,$(PNR_DIR)/6_route.odb))

PLACED := $(PNR_DIR)/$(if $(filter 1,$(SPARES)),4_spares,4_place)
FINAL := $(PNR_DIR)/7_final

# The floorplan that checks compare a layout with; an ECO layout keeps that of 1.0
FLOORPLAN_DIR := $(PNR_DIR)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PLACED).odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
final: $(FINAL).odb

# Picture of the final layout
.PHONY: picture
picture: $(RESULTS)/7_final.png

$(RESULTS)/7_final.png: $(FINAL).odb flow/picture.tcl
	DEF_IN=$(FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	$(call openroad_run,flow/picture.tcl,$(PNR_DIR)/picture.log) || { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

# Hand-off views
VIEWS_DIR := $(B)/views
VIEWS_WORK := $(B)/views_work
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,npa.lef $(VIEW_CORNERS:%=npa_%.lib) $(VIEW_CORNERS:%=npa_shift_%.lib) npa.v npa.spef npa.gds \
    npa_func.sdc npa_shift.sdc npa_scan_chains.txt)

views: $(VIEW_FILES)
	VIEW=check VIEWS=$(VIEWS_DIR) DEF_IN=$(FINAL).def FLOORPLAN_DEF=$(FLOORPLAN_DIR)/1_floorplan.def INTERFACE=doc/interface.rst \
	$(call openroad_run,flow/views.tcl,$(VIEWS_WORK)/check.log) || { grep -h "^views" $(VIEWS_WORK)/check.log; tail -n 5 $(VIEWS_WORK)/check.log; exit 1; }
	@grep -h "^views" $(VIEWS_WORK)/check.log

$(VIEWS_WORK)/inputs.sha: FORCE
	@$(call stamp,$(FINAL).odb $(FINAL).spef $(SCAN_CHAINS) flow/views.tcl flow/platform.tcl $(SDC_FILES),$(PNR_SETTINGS))

$(VIEWS_DIR)/npa.lef: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	VIEW=lef VIEWS=$(@D) DB_IN=$(FINAL).odb $(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/lef.log) || { tail -n 30 $(VIEWS_WORK)/lef.log; exit 1; }
	touch $@

$(VIEWS_DIR)/npa_%.lib: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/npa_func.sdc $(VIEWS_DIR)/npa.spef
	@mkdir -p $(@D)
	VIEW=$* VIEWS=$(@D) DB_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/npa.spef MODEL_SDC=$(VIEWS_WORK)/npa_func.sdc \
	$(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/$*.log) || { tail -n 30 $(VIEWS_WORK)/$*.log; exit 1; }
	touch $@

# Timing models of scan shift, from the shift SDC (the functional rule's stem would be shift_CORNER)
$(VIEWS_DIR)/npa_shift_%.lib: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/npa_shift.sdc $(VIEWS_DIR)/npa.spef
	@mkdir -p $(@D)
	VIEW=$* MODE=shift VIEWS=$(@D) DB_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/npa.spef MODEL_SDC=$(VIEWS_WORK)/npa_shift.sdc \
	$(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/shift_$*.log) || { tail -n 30 $(VIEWS_WORK)/shift_$*.log; exit 1; }
	touch $@

$(VIEWS_WORK)/npa_func.sdc $(VIEWS_WORK)/npa_shift.sdc: $(VIEWS_WORK)/npa_%.sdc: $(VIEWS_WORK)/npa_%_inline.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell' $<)" = 1 || { echo "views: $< should hold one set_driving_cell"; exit 1; }
	@test "$$(grep -c '^set_timing_derate' $<)" = 4 || { echo "views: $< should hold four set_timing_derate"; exit 1; }
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

# Each mode as one file, with the shared constraints in place of their source line
$(VIEWS_WORK)/npa_%_inline.sdc: $(SDC_PREFIX)%.sdc $(SDC_COMMON)
	@mkdir -p $(@D)
	sed -e '/^source .*$(subst .,\.,$(notdir $(SDC_COMMON)))/{r $(SDC_COMMON)' -e 'd;}' $< > $@
	@! grep -q "$(notdir $(SDC_COMMON))" $@ || { echo "views: $(notdir $(SDC_COMMON)) is still sourced in $@"; exit 1; }

# The integrator gets plain SDC: written from the final layout, with the port delays
# resolved against the register clock pin nearest the mean clock arrival
$(VIEWS_DIR)/npa_%.sdc: $(VIEWS_WORK)/inputs.sha $(VIEWS_DIR)/npa.spef
	@mkdir -p $(@D)
	VIEW=sdc MODE=$* VIEWS=$(@D) DB_IN=$(FINAL).odb SPEF=$(VIEWS_DIR)/npa.spef SDC=$(SDC_PREFIX)$*.sdc SDC_COMMON=$(SDC_COMMON) \
	$(call pnr_run,flow/views.tcl,$(VIEWS_WORK)/sdc_$*.log) || { tail -n 30 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	touch $@

$(VIEWS_DIR)/npa_scan_chains.txt: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(SCAN_CHAINS) $@

$(addprefix $(VIEWS_DIR)/npa.,v gds): $(VIEWS_DIR)/npa.%: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(FINAL).$* $@

$(VIEWS_DIR)/npa.spef: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	VIEW=spef VIEWS=$(@D) DEF_IN=$(FINAL).def $(call openroad_run,flow/views.tcl,$(VIEWS_WORK)/spef.log) || { tail -n 30 $(VIEWS_WORK)/spef.log; exit 1; }
	touch $@

# The delivered SDCs with the delivered netlist and SPEF only, against every port path of
# the last sign-off run, at each of its corners
SIGNOFF_OUT ?= $(B)/signoff/npa
SDC_MODES := func shift
SDC_CORNERS := SS TT FF

.PHONY: check-sdc
check-sdc: $(addprefix $(VIEWS_DIR)/,npa.v npa.spef npa_func.sdc npa_shift.sdc)
	@for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
	    log=$(VIEWS_WORK)/check_sdc_$${mode}_$$corner.log; \
	    VIEWS=$(VIEWS_DIR) MODE=$$mode CORNER=$$corner SIGNOFF_TSV=$(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tsv \
	    $(STA) scripts/check_sdc.tcl > $$log 2>&1; status=$$?; \
	    if grep -E 'not found|Error' $$log; then echo "check-sdc: $$log holds an error or an unmatched name"; exit 1; fi; \
	    grep -h "^check_sdc" $$log; \
	    test $$status = 0 && grep -q "^check_sdc: $$mode $$corner PASS" $$log || exit 1; \
	done; done

# Checks of the placed design: constraints in every mode, macros and supplies
check-placed: $(PLACED).odb $(if $(filter 1,$(SPARES)),check-spares)
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    log=$(PNR_DIR)/check_placed_$$(basename $$sdc .sdc).log; \
	    DB_IN=$< SDC=$$sdc $(call pnr_run,scripts/check_placed.tcl,$$log) || { grep -h "^check_placed" $$log; tail -n 5 $$log; exit 1; }; \
	    if grep -E $(PNR_UNMATCHED) $$log; then echo "check-placed: a constraint in $$sdc matches nothing"; exit 1; fi; \
	    grep -h "^check_placed" $$log; \
	done
	tclsh scripts/cell_mix.tcl $(PLACED).def $(MAX_SLVT_PCT) | tee $(PNR_DIR)/cell_mix.txt

check-floorplan: $(PLACED).odb
	PLACED_DEF=$(PLACED).def FLOORPLAN_DEF=$(FLOORPLAN_DIR)/2_scan_swap.def $(call openroad_run,scripts/check_floorplan.tcl,$(PNR_DIR)/check_floorplan.log) || { tail -n 30 $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -h "^check_floorplan" $(PNR_DIR)/check_floorplan.log

# Clock insertion delay and skew of the final layout
check-clock: $(FINAL).odb
	DB_IN=$< SPEF=$(FINAL).spef $(call pnr_run,scripts/check_clock.tcl,$(PNR_DIR)/check_clock.log) || { grep -h "^check_clock" $(PNR_DIR)/check_clock.log; tail -n 5 $(PNR_DIR)/check_clock.log; exit 1; }
	@grep -h "^check_clock" $(PNR_DIR)/check_clock.log

# Report only: hold buffers, and the share that scan shift paths take
.PHONY: hold-buffers
hold-buffers: $(FINAL).odb
	DB_IN=$< $(call pnr_run,scripts/hold_buffers.tcl,$(PNR_DIR)/hold_buffers.log) || { tail -n 5 $(PNR_DIR)/hold_buffers.log; exit 1; }
	@grep -h "^hold_buffers" $(PNR_DIR)/hold_buffers.log

slvt-share: $(FINAL).odb
	tclsh scripts/cell_mix.tcl $(FINAL).def $(MAX_SLVT_PCT) | tee $(PNR_DIR)/cell_mix_final.txt

# Equivalence: the synthesized netlist with the RTL, then the placed netlist with the synthesized one
EQUIV_ENV = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" STD_LIBS="$(STD_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS)

equiv: $(SYNTH_NETLIST)
	$(EQUIV_ENV) HINTS=$(SYNTH_DIR)/stages $(EQUIV) $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv

$(PLACED).v: $(PLACED).odb
	DB_IN=$< NETLIST_OUT=$@ $(call pnr_run,scripts/write_netlist.tcl,$(PNR_DIR)/write_netlist.log)
	touch $@

equiv-placed: $(PLACED).v $(SYNTH_NETLIST)
	$(EQUIV_ENV) $(EQUIV) $(PLACED).v $(PNR_DIR)/equiv $(SYNTH_NETLIST)

# The final netlist (hold buffers, reordered chains) against the synthesized one, as for placement
equiv-final: $(FINAL).odb $(SYNTH_NETLIST)
	@start=$$(date +%s); \
	$(EQUIV_ENV) $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) $(EQUIV) $(FINAL).v $(PNR_DIR)/equiv_final $(SYNTH_NETLIST); status=$$?; \
	echo "equiv-final: $$(( $$(date +%s) - start )) s"; exit $$status

# Release 1.1 RTL
# The patches of eco/ act on copies of the RTL and the bench under $(ECO_B), the sources
# of releases 1.2 to 1.4. The ECO stage that brought them into the routed 1.0 database
# (flow/eco.tcl, scripts/eco_cones.py, eco/registers.txt) is no longer built; the
# Makefile of commit adc3be6 runs it.
ECO_B := $(B)/eco
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_B)/rtl/%,$(RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources bench-periods bench-review missed-edges $(GRADES:%=missed-edges-%)
eco-sources: $(ECO_B)/rtl/npa.sv

$(ECO_B)/sources.sha: FORCE
	@$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO_PATCHES),)

$(ECO_B)/rtl/npa.sv: $(ECO_B)/sources.sha
	rm -rf $(ECO_B)/rtl $(ECO_B)/tb
	cp -r rtl tb $(ECO_B)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_B) < $$patch || exit 1; done
	touch $@

# A layout's abstract keeps every pin of 1.0: the pin sections of the two LEFs are equal
# $(1) the target's name, $(2) the build folder whose views/npa.lef must have 1.0's pins
define lef_pins_equal
@diff <(sed -n '/^  PIN /,/^  END /p' $(VIEWS_DIR)/npa.lef) <(sed -n '/^  PIN /,/^  END /p' $(2)/views/npa.lef) > $(2)/lef_pins.diff \
    || { echo "$(1): the pins of $(2)/views/npa.lef differ from 1.0's, see $(2)/lef_pins.diff"; exit 1; }
@test "$$(grep -c '^  PIN ' $(2)/views/npa.lef)" -gt 0 || { echo "$(1): no pin in $(2)/views/npa.lef"; exit 1; }
@echo "$(1): $$(grep -c '^  PIN ' $(2)/views/npa.lef) pins equal to 1.0's"
endef

# Speed grades: releases 1.2 (900 MHz) and 1.3 (1 GHz)
# Release 1.1's RTL (the copy of eco-sources) laid out afresh with a grade's constraints
# under $(B)/gGRADE, by the same stage scripts through a second make, in 1.0's outline.
# A grade's mode files set its period and source the common file of the grades.
GRADES := 900 1000
GRADE_SDC_COMMON := constraints/npa_grade_common.sdc
# The core of 1.0, so that a grade keeps its outline, macro places and pins
GRADE_CORE_SIZE := 228.312 100.440
# $(1) the grade
grade_make = $(MAKE) --no-print-directory B=$(B)/g$(1) RTL_FILES="$(ECO_RTL_FILES)" SDC_PREFIX=constraints/npa_$(1)_ \
    SDC_COMMON=$(GRADE_SDC_COMMON) SIGNOFF_CONFIG=signoff/npa_$(1).toml SIGNOFF_OUT=$(B)/signoff/npa_$(1) \
    CORE_SIZE="$(GRADE_CORE_SIZE)"
grade_targets = $(foreach grade,$(GRADES),$(addprefix g$(grade),$(1)))
G900_FINAL := $(B)/g900/pnr/7_final

.PHONY: $(call grade_targets,-synth -place -bench -lef-pins -outline -picture -ci -classes) $(GRADES:%=g%)
$(call grade_targets,-synth): g%-synth: eco-sources
	$(call grade_make,$*) synth

$(call grade_targets,-place): g%-place: eco-sources
	$(call grade_make,$*) place

$(GRADES:%=g%): g%: eco-sources
	$(call grade_make,$*) final

# Lock, design and bench of a grade. Mutants and coverage of the 1.1 RTL, which npa_eco
# and both grades share, run with the 900 MHz grade only.
GRADE_BENCH_900 := lock,design,bench,mutants,coverage
GRADE_BENCH_1000 := lock,design,bench
$(call grade_targets,-bench): g%-bench: eco-sources
	signoff run signoff/npa_$*.toml --only $(GRADE_BENCH_$*)

# A grade's abstract keeps every pin of 1.0: the pin sections of the two LEFs are equal
$(call grade_targets,-lef-pins): g%-lef-pins: eco-sources
	@$(call grade_make,$*) $(B)/g$*/views/npa.lef > /dev/null
	@$(MAKE) --no-print-directory $(VIEWS_DIR)/npa.lef > /dev/null
	$(call lef_pins_equal,g$*-lef-pins,$(B)/g$*)

# A layout keeps 1.0's floorplan: die area, rows and the 24 macros' places and orientations are equal
# $(1) the target's name, $(2) the layout's DEF, $(3) the folder for the difference
define outline_equal
@outline() { sed -n -e '/^DIEAREA/p' -e '/^ROW /p' $$1; sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $$1 | tr '\n' ' ' | tr ';' '\n' \
    | grep ' fakeregfile_128x64 ' | sed 's/^ *//' | sort; }; \
diff <(outline $(PNR_DIR)/1_floorplan.def) <(outline $(2)) > $(3)/outline.diff \
    || { echo "$(1): the floorplan of $(2) differs from 1.0's, see $(3)/outline.diff"; exit 1; }; \
macros=$$(outline $(2) | grep -c fakeregfile_128x64); \
test "$$macros" = 24 || { echo "$(1): $$macros macros found, 24 expected"; exit 1; }; \
echo "$(1): die area, $$(outline $(2) | grep -c '^ROW ') rows and $$macros macro places equal to 1.0's"
endef

$(call grade_targets,-outline): g%-outline: eco-sources $(PNR_DIR)/1_floorplan.odb
	@$(call grade_make,$*) $(B)/g$*/pnr/1_floorplan.odb > /dev/null
	$(call outline_equal,g$*-outline,$(B)/g$*/pnr/1_floorplan.def,$(B)/g$*)

# Picture of a grade's final layout, and the copy for runs/ at 640 pixels and 256 colours
$(call grade_targets,-picture): g%-picture: eco-sources
	$(call grade_make,$*) picture
	convert $(B)/g$*/pnr/reports/7_final.png -resize 640x -colors 256 PNG8:$(B)/g$*/pnr/layout_$*.png

# What CI runs of a grade: bench, and the flow through placement with the checks of 1.0's
$(call grade_targets,-ci): g%-ci: g%-bench g%-outline
	$(call grade_make,$*) synth place check-placed equiv equiv-placed early check-floorplan

# Timing by path classes, on sign-off's parasitics of a routed layout, both modes at SS
# and FF. make -j2 runs two timers at once, four threads each.
CLASS_RUNS := func_SS func_FF shift_SS shift_FF
# $(1) the SDC's prefix, $(2) the netlist, $(3) the parasitics' folder; the target's stem is MODE_CORNER
class_time = NETLIST=$(2) SPEF=$(3)/$(word 2,$(subst _, ,$*)).spef \
    SDC=constraints/$(1)$(word 1,$(subst _, ,$*)).sdc CORNER=$(word 2,$(subst _, ,$*)) OUT=$@ WINDOW=100 \
    $(STA) -threads 4 scripts/period_classes.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 20 $(@:.tsv=.log); exit 1; }
# $(1) the target, $(2) its folder, $(3) the SDC's prefix, $(4) the layout, $(5) its sign-off run
define class_tables
$(1)_TABLES := $(addprefix $(2)/,$(addsuffix .tsv,$(CLASS_RUNS)))
.PHONY: $(1)
$(1): $$($(1)_TABLES)
	python3 scripts/path_classes.py --window 100 $$^ | tee $(2)/classes.txt
$$($(1)_TABLES): $(2)/%.tsv: scripts/period_classes.tcl flow/platform.tcl $(4).v $(B)/signoff/$(5)/parasitics/SS.spef \
    $(B)/signoff/$(5)/parasitics/FF.spef $(3)func.sdc $(3)shift.sdc \
    $(if $(filter constraints/npa_,$(3)),constraints/npa_common.sdc,$(GRADE_SDC_COMMON))
	@mkdir -p $$(@D)
	$$(call class_time,$(notdir $(3)),$(4).v,$(B)/signoff/$(5)/parasitics)
endef

# Each grade's own final layout at its clock
$(foreach grade,$(GRADES),$(eval $(call class_tables,g$(grade)-classes,$(B)/g$(grade)_classes,constraints/npa_$(grade)_,$(B)/g$(grade)/pnr/7_final,npa_$(grade))))
# Release 1.2 at 1.0 ns before the 1 GHz grade: it needs the sign-off of npa_900 first
$(eval $(call class_tables,g1000-start,$(B)/g1000_start,constraints/npa_1000_,$(G900_FINAL),npa_900))
# Release 1.4 at 1.0 ns, beside 1.3's tables: it needs the sign-off of npa_spare first
$(eval $(call class_tables,spare-classes,$(B)/spare_classes,constraints/npa_1000_,$(B)/spare/pnr/7_final,npa_spare))

# Release 1.4: spare cells in the 1 GHz grade
# The 1 GHz grade's synthesis and placed database, the spare stage, then the clock tree,
# routing and final stages under $(B)/spare, through a second make.
SPARE_B := $(B)/spare
spare_make = $(MAKE) --no-print-directory B=$(SPARE_B) RTL_FILES="$(ECO_RTL_FILES)" SDC_PREFIX=constraints/npa_1000_ \
    SDC_COMMON=$(GRADE_SDC_COMMON) SIGNOFF_CONFIG=signoff/npa_spare.toml SIGNOFF_OUT=$(B)/signoff/npa_spare \
    CORE_SIZE="$(GRADE_CORE_SIZE)" SYNTH_DIR=$(B)/g1000/synth SPARES=1 SPARE_FROM=$(B)/g1000/pnr/4_place.odb \
    FLOORPLAN_DIR=$(B)/g1000/pnr
SPARE_FINAL := $(SPARE_B)/pnr/7_final

.PHONY: spare spare-place spare-ci spare-outline spare-lef-pins spare-picture check-spares find-spare
spare-place: g1000-place
	$(spare_make) place

spare: g1000-place
	$(spare_make) final

# What CI runs of release 1.4: the spare stage on the 1 GHz grade's placement, with the placed
# checks. It follows g1000-ci, so that two makes never build the grade's placement at once.
spare-ci: g1000-ci
	$(spare_make) place check-placed check-spares-faults equiv-placed early check-floorplan

spare-outline: spare
	$(call outline_equal,spare-outline,$(SPARE_FINAL).def,$(SPARE_B))

spare-lef-pins: spare
	@$(spare_make) $(SPARE_B)/views/npa.lef > /dev/null
	@$(MAKE) --no-print-directory $(VIEWS_DIR)/npa.lef > /dev/null
	$(call lef_pins_equal,spare-lef-pins,$(SPARE_B))

# Picture of the final layout with the spares marked, and the copy for runs/
spare-picture: spare
	klayout -zz -r flow/marked_picture.py -rd marks=spare -rd gds_file=$(SPARE_FINAL).gds -rd def_file=$(SPARE_FINAL).def \
	    -rd macro_lef=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef -rd image=$(SPARE_B)/pnr/spares.png
	convert $(SPARE_B)/pnr/spares.png -resize 640x -colors 256 PNG8:$(SPARE_B)/pnr/layout_spare.png

# Islands, ties, open outputs and the distance rule, on the placed or the final layout
check-spares: $(PLACED).odb
	DB_IN=$< $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) $(call pnr_run,scripts/check_spares.tcl,$(PNR_DIR)/check_spares_$(notdir $(PLACED)).log) \
	    || { grep -h "^check_spares" $(PNR_DIR)/check_spares_$(notdir $(PLACED)).log; tail -n 5 $(PNR_DIR)/check_spares_$(notdir $(PLACED)).log; exit 1; }
	@grep -h "^check_spares" $(PNR_DIR)/check_spares_$(notdir $(PLACED)).log

# The spare checks on damaged copies of the spare stage's database: each must fail.
# The island removed is one whose cells no other island covers.
SPARE_FAULTS := input_on_logic island_removed
SPARE_FAULT_ISLAND := hazard
.PHONY: check-spares-faults
check-spares-faults: $(PLACED).odb $(PLACED).v
	@for fault in $(SPARE_FAULTS); do \
	    DB_IN=$(PLACED).odb FAULT=$$fault FAULT_ISLAND=$(SPARE_FAULT_ISLAND) DB_OUT=$(PNR_DIR)/spare_fault_$$fault.odb \
	        $(call pnr_run,tests/spares/spare_fault.tcl,$(PNR_DIR)/spare_fault_$$fault.log) || { tail -n 5 $(PNR_DIR)/spare_fault_$$fault.log; exit 1; }; \
	    log=$(PNR_DIR)/check_spares_fault_$$fault.log; \
	    if DB_IN=$(PNR_DIR)/spare_fault_$$fault.odb $(call pnr_run,scripts/check_spares.tcl,$$log); then \
	        echo "check-spares-faults: check_spares passed the layout with fault $$fault"; exit 1; fi; \
	    grep -q "^check_spares: [0-9]* findings" $$log || { echo "check-spares-faults: $$log ends without findings"; exit 1; }; \
	    echo "check-spares-faults: $$fault: $$(grep -c '^check_spares: FAIL' $$log) findings, first: $$(grep -m 1 '^check_spares: FAIL' $$log)"; \
	done
	@sed -E '/^ *SDFHx1_ASAP7_75t_L spare_[a-z0-9_]+_SDFHx1_clk_0 /,/;/s/\.D\([^)]*\)/.D(scan_en)/' $(PLACED).v > $(PNR_DIR)/spare_fault_tied_off.v
	@if python3 scripts/spare_flops.py $(PNR_DIR)/spare_fault_tied_off.v /dev/null > $(PNR_DIR)/spare_fault_tied_off.log; then \
	    echo "check-spares-faults: spare_flops.py passed spare flops with D off the tie net"; exit 1; fi
	@echo "check-spares-faults: flop_input_on_logic: $$(grep -c FAIL $(PNR_DIR)/spare_fault_tied_off.log) findings, first: $$(head -n 1 $(PNR_DIR)/spare_fault_tied_off.log)"

# Free spares of release 1.6, the base of the next metal-only fix, one cell nearest first:
# make find-spare CELL=NAND2x2 AT="X Y", and DOMAIN=clk or pclk for a flop
find-spare: reset-sources
	@test -n "$(CELL)" && test -n "$(AT)" || { echo "find-spare: give CELL and AT, for example CELL=NAND2x2 AT=\"100 50\""; exit 1; }
	@$(reset_make) $(RESET_FINAL).odb > /dev/null
	DB_IN=$(RESET_FINAL).odb CELL=$(CELL) DOMAIN=$(DOMAIN) AT="$(AT)" $(call pnr_run,scripts/find_spare.tcl,$(RESET_B)/find_spare.log) \
	    || { tail -n 5 $(RESET_B)/find_spare.log; exit 1; }
	@grep -h "^find_spare" $(RESET_B)/find_spare.log

# Release 1.5's metal-only fix on the routed 1.4 database (flow/metal.tcl, the used-spare
# list checks and scripts/gds_layers.py) is no longer built; the Makefile of commit
# adc3be6 runs it. Release 1.6 carries its RTL change.

# Release 1.6: tap updates of every landed write across a core reset
# The 1.5 RTL and bench with the patches of reset/ under $(RESET_B), synthesized and laid
# out afresh at 1 GHz in 1.0's outline by the stage scripts, with 1.4's spare stage on its
# own placement, through a second make.
RESET_B := $(B)/reset
RESET_RTL_FILES := $(patsubst rtl/%,$(RESET_B)/rtl/%,$(RTL_FILES))
RESET_PATCHES := $(ECO_PATCHES) metal/rtl.patch metal/tb.patch reset/rtl.patch reset/tb.patch
RESET_FINAL := $(RESET_B)/pnr/7_final
reset_make = $(MAKE) --no-print-directory B=$(RESET_B) RTL_FILES="$(RESET_RTL_FILES)" SDC_PREFIX=constraints/npa_1000_ \
    SDC_COMMON=$(GRADE_SDC_COMMON) SIGNOFF_CONFIG=signoff/npa_reset.toml SIGNOFF_OUT=$(B)/signoff/npa_reset \
    CORE_SIZE="$(GRADE_CORE_SIZE)" SPARES=1 SPARE_FAULT_ISLAND=mouth_south_1

.PHONY: reset-sources reset-synth reset-place reset reset-bench reset-ci reset-outline reset-lef-pins reset-picture
reset-sources: $(RESET_B)/rtl/npa.sv

$(RESET_B)/sources.sha: FORCE
	@$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(RESET_PATCHES),)

$(RESET_B)/rtl/npa.sv: $(RESET_B)/sources.sha
	rm -rf $(RESET_B)/rtl $(RESET_B)/tb
	cp -r rtl tb $(RESET_B)/
	for patch in $(RESET_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(RESET_B) < $$patch || exit 1; done
	touch $@

reset-synth: reset-sources
	$(reset_make) synth

reset-place: reset-sources
	$(reset_make) place

reset: reset-sources
	$(reset_make) final

reset-bench: reset-sources
	signoff run signoff/npa_reset.toml --only lock,design,bench,mutants,coverage

# What CI runs of release 1.6: its bench, mutants and coverage, and the flow through the
# spare stage with the placed checks of 1.4
reset-ci: reset-bench
	$(reset_make) synth place check-placed check-spares-faults equiv equiv-placed early check-floorplan

reset-outline: reset
	$(call outline_equal,reset-outline,$(RESET_FINAL).def,$(RESET_B))

reset-lef-pins: reset
	@$(reset_make) $(RESET_B)/views/npa.lef > /dev/null
	@$(MAKE) --no-print-directory $(VIEWS_DIR)/npa.lef > /dev/null
	$(call lef_pins_equal,reset-lef-pins,$(RESET_B))

# Picture of the final layout with the spares marked, and the copy for runs/
reset-picture: reset
	klayout -zz -r flow/marked_picture.py -rd marks=spare -rd gds_file=$(RESET_FINAL).gds -rd def_file=$(RESET_FINAL).def \
	    -rd macro_lef=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef -rd image=$(RESET_B)/pnr/spares.png
	convert $(RESET_B)/pnr/spares.png -resize 640x -colors 256 PNG8:$(RESET_B)/pnr/layout_reset.png

# Timing by path class at 1.0 ns: it needs the sign-off of npa_reset first
$(eval $(call class_tables,reset-classes,$(B)/reset_classes,constraints/npa_1000_,$(RESET_FINAL),npa_reset))

# The testbench at other core periods
# Sign-off runs the bench at the 1.25 ns of design.json only. These runs repeat every
# bench run of 1.1 at each period below, and of 1.0 at 1.25 ns, in the simulator.
BENCH_PERIODS := 1.25 1.111 1.0
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES_1.0 = $(RTL_FILES) $(SIM_MODELS) tb/npa_model.sv tb/npa_tb.sv
BENCH_FILES_1.1 = $(ECO_RTL_FILES) $(addprefix $(ECO_B)/,$(SIM_MODELS)) $(ECO_B)/tb/npa_model.sv $(ECO_B)/tb/npa_tb.sv
PERIODS_DIR := $(B)/bench_periods

# One run a line: release, period, plusargs with commas
$(PERIODS_DIR)/periods.txt: FORCE
	@mkdir -p $(@D)
	@{ for period in $(BENCH_PERIODS); do for run in $(BENCH_RUNS); do echo "1.1 $$period $$run"; done; done; \
	   for run in $(BENCH_RUNS); do echo "1.0 1.25 $$run"; done; } > $@

# The review run at 1.111 ns, which CI repeats on both releases
$(PERIODS_DIR)/review.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "1.1 1.111 +test=review,+seed=12" "1.0 1.111 +test=review,+seed=12" > $@

bench-periods bench-review: bench-%: eco-sources $(PERIODS_DIR)/%.txt
	@rm -f $(PERIODS_DIR)/*.log
	@while read release period run; do \
	    case $$release in 1.0) files="$(BENCH_FILES_1.0)";; *) files="$(BENCH_FILES_1.1)";; esac; \
	    log=$(PERIODS_DIR)/$$release-$$period-$$(echo $$run | tr -d '+' | tr ',=' '-_').log; \
	    echo "$(call bench_sim,npa_tb) $$files $$(echo $$run | tr ',' ' ') +period_ns=$$period > $$log 2>&1 || echo 'run failed' >> $$log"; \
	done < $(PERIODS_DIR)/$*.txt | xargs -P 4 -I {} sh -c '{}'
	@failed=0; for log in $(PERIODS_DIR)/*.log; do \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|^run failed" $$log; then echo "PASS $$(basename $$log .log)"; \
	    else echo "FAIL $$(basename $$log .log)"; failed=1; fi; \
	done; test $$(ls $(PERIODS_DIR)/*.log | wc -l) -eq $$(wc -l < $(PERIODS_DIR)/$*.txt) || { echo "bench-$*: runs missing"; failed=1; }; \
	exit $$failed

# Missed synchronizer edges
# Release 1.1 runs with models of the synchronizers whose first flop may take a change
# one edge late, in place of npa_sync and npa_reset_sync, and a monitor that counts the
# latencies and the end of every COMMAND write across a core reset.
missed-edges: eco-sources
	SIM_CMD="$(call bench_sim,npa_tb)" python3 tests/missed_edge/missed_edge.py

# The same at each grade's period
GRADE_PERIOD_900 := 1.111
GRADE_PERIOD_1000 := 1.0
$(GRADES:%=missed-edges-%): missed-edges-%: eco-sources
	SIM_CMD="$(call bench_sim,npa_tb)" python3 tests/missed_edge/missed_edge.py --periods $(GRADE_PERIOD_$*) --jobs 4 --out $(B)/missed_edge_$*

# Step sizes with one context adapted in every slot. The bench runs whose STEP changes
# only with adaptation stopped first tie the model of scripts/step_range.py to the bench's
# reference model, which the bench checks against the RTL; then the model runs the table
# of the run record "Step sizes with one context in every slot".
STEP_DIR := $(B)/step_range
STEP_CHECK_RUNS := workload,+seed=1 hazards,+seed=2 rw_sweep,+seed=3 arithmetic,+seed=4 gaps,+seed=9

.PHONY: step-range
step-range:
	@mkdir -p $(STEP_DIR)
	@rm -f $(STEP_DIR)/*.log
	@for run in $(STEP_CHECK_RUNS); do \
	    log=$(STEP_DIR)/$${run%%,*}.log; \
	    echo "$(call bench_sim,npa_tb) $(BENCH_FILES_1.0) +test=$$(echo $$run | tr ',' ' ') +debug > $$log 2>&1 || echo 'run failed' >> $$log"; \
	done | xargs -P 4 -I {} sh -c '{}'
	@failed=0; for run in $(STEP_CHECK_RUNS); do \
	    log=$(STEP_DIR)/$${run%%,*}.log; \
	    if ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|^run failed" $$log; then echo "FAIL bench $${run%%,*}"; failed=1; fi; \
	    python3 scripts/step_range.py check $$log || failed=1; \
	done; exit $$failed
	python3 scripts/step_range.py run --slots 1000000 --seeds 4 --jobs $(THREADS) > $(STEP_DIR)/table.txt
	cat $(STEP_DIR)/table.txt

# Sign-off
SIGNOFF_CONFIG := signoff/npa.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

# Two jobs at a time, each job's output kept together
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-jobs

.PHONY: ci-jobs
ci-jobs: tool-check bench reset-ci bench-review missed-edges sram-model four-state synth place check-placed equiv equiv-placed early check-floorplan g900-ci g1000-ci spare-ci

# The project's own checks run after sign-off even where it or another check fails,
# so that one failure hides none of the others. make still fails at the end if any did.
SIGNOFF_SCRIPTS := four-state scan-shift netlist-figures equiv equiv-final check-floorplan check-clock slvt-share views check-sdc

signoff: $(FINAL).odb
	@failed=0; results=(); \
	if signoff run $(SIGNOFF_CONFIG); then results+=("PASS signoff run npa"); else results+=("FAIL signoff run npa"); failed=1; fi; \
	for script in $(SIGNOFF_SCRIPTS); do \
	    if $(MAKE) --no-print-directory $$script; then results+=("PASS $$script"); else results+=("FAIL $$script"); failed=1; fi; \
	done; \
	for grade in $(GRADES); do \
	    if $(MAKE) --no-print-directory g$${grade}; then \
	        results+=("PASS g$${grade} layout"); \
	        if signoff run signoff/npa_$${grade}.toml --record; then results+=("PASS signoff run npa_$${grade}"); \
	        else results+=("FAIL signoff run npa_$${grade}"); failed=1; fi; \
	        for script in $(SIGNOFF_SCRIPTS); do \
	            if $(call grade_make,$${grade}) $$script; then results+=("PASS g$${grade} $$script"); \
	            else results+=("FAIL g$${grade} $$script"); failed=1; fi; \
	        done; \
	    else results+=("FAIL g$${grade} layout"); failed=1; fi; \
	done; \
	if $(MAKE) --no-print-directory spare; then \
	    results+=("PASS spare layout"); \
	    if signoff run signoff/npa_spare.toml --record; then results+=("PASS signoff run npa_spare"); \
	    else results+=("FAIL signoff run npa_spare"); failed=1; fi; \
	    for script in $(SIGNOFF_SCRIPTS); do \
	        if $(spare_make) $$script; then results+=("PASS spare $$script"); else results+=("FAIL spare $$script"); failed=1; fi; \
	    done; \
	    if $(spare_make) PLACED=$(SPARE_FINAL) check-spares; then results+=("PASS spare check-spares final"); \
	    else results+=("FAIL spare check-spares final"); failed=1; fi; \
	else results+=("FAIL spare layout"); failed=1; fi; \
	if $(MAKE) --no-print-directory reset; then \
	    results+=("PASS reset layout"); \
	    if signoff run signoff/npa_reset.toml --record; then results+=("PASS signoff run npa_reset"); \
	    else results+=("FAIL signoff run npa_reset"); failed=1; fi; \
	    for script in $(SIGNOFF_SCRIPTS) check-spares; do \
	        if $(reset_make) $$script; then results+=("PASS reset $$script"); else results+=("FAIL reset $$script"); failed=1; fi; \
	    done; \
	    if $(reset_make) PLACED=$(RESET_FINAL) check-spares; then results+=("PASS reset check-spares final"); \
	    else results+=("FAIL reset check-spares final"); failed=1; fi; \
	else results+=("FAIL reset layout"); failed=1; fi; \
	for script in missed-edges bench-periods $(call grade_targets,-outline -lef-pins -picture) $(GRADES:%=missed-edges-%) \
	    spare-outline spare-lef-pins spare-picture reset-outline reset-lef-pins reset-picture; do \
	    if $(MAKE) --no-print-directory $$script; then results+=("PASS $$script"); else results+=("FAIL $$script"); failed=1; fi; \
	done; \
	printf 'signoff: %s\n' "$${results[@]}"; \
	exit $$failed

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(VIEWS_DIR) $(VIEWS_WORK) $(ECO_B) $(addprefix $(B)/g,$(GRADES)) $(SPARE_B) $(RESET_B)

# Test of the two-port SRAM model
.PHONY: sram-model four-state
sram-model:
	@mkdir -p $(B)/sram_model
	$(MAKE) -C tests/sram_model OUT=$(abspath $(B))/sram_model

# Four-state run: no output unknown once the resets have acted
SIM_MODELS := tb/models/fakeregfile_128x64.sv tb/models/asap7_icg.sv tb/models/asap7_logic.sv

four-state:
	@mkdir -p $(B)
	$(call sim_run,$(RTL_FILES) $(SIM_MODELS) tests/four_state/npa_four_state_tb.sv,npa_four_state_tb) > $(B)/four_state.log 2>&1 || { tail -n 20 $(B)/four_state.log; exit 1; }
	grep -h "FOUR-STATE PASS" $(B)/four_state.log

# Netlist simulations, with cell models written from the kit's Liberty at run time
.PHONY: scan-shift netlist-figures
NETSIM_DIR := $(B)/netsim
CELL_MODELS := $(NETSIM_DIR)/cells.v
NETSIM_MODELS := $(CELL_MODELS) tb/models/fakeregfile_128x64.sv
SCAN_NETLIST := $(FINAL).v
SCAN_CHAINS := $(RESULTS)/scan_chains.txt
FIGURE_NETLISTS := $(SYNTH_NETLIST) $(FINAL).v

$(CELL_MODELS): tests/scan_shift/liberty_cells.py $(STD_LIBS)
	@mkdir -p $(@D)
	python3 $< $@ $(STD_LIBS)

# Every chain shifts a pattern through in exactly its length
scan-shift: $(CELL_MODELS)
	$(call netsim_run,$(NETSIM_MODELS) $(SCAN_NETLIST) tests/scan_shift/npa_scan_shift_tb.sv,npa_scan_shift_tb,+chains=$(SCAN_CHAINS)) \
	    > $(NETSIM_DIR)/scan_shift.log 2>&1 || { tail -n 20 $(NETSIM_DIR)/scan_shift.log; exit 1; }
	grep -h "^chain\|SCAN-SHIFT PASS" $(NETSIM_DIR)/scan_shift.log

# Latency at the ports and read-to-write distance at one macro's pins
netlist-figures: $(CELL_MODELS)
	for netlist in $(FIGURE_NETLISTS); do \
	    log=$(NETSIM_DIR)/figures_$$(basename $$netlist .v).log; \
	    $(call netsim_run,$(NETSIM_MODELS) $$netlist tests/netlist_figures/npa_netlist_figures_tb.sv,npa_netlist_figures_tb) \
	        > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep -q "FIGURES PASS" $$log || { echo "netlist-figures: no result in $$log"; exit 1; }; \
	    echo "$$netlist"; grep -h "^FIGURE " $$log; \
	done
