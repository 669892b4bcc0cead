# Tool commands of the npa flow; the Makefile names only these variables

THREADS := 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -n 1)

# Place and route: one script a stage, OpenROAD commands
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -n 1)
pnr_run = $(PNR) -log $(2) $(1) > /dev/null

# OpenROAD itself, for a script that needs a second database, which laypnr cannot create
# (odb::dbDatabase_create is missing there)
OPENROAD = openroad -exit -no_splash -threads $(THREADS)
openroad_run = $(OPENROAD) -log $(2) $(1) > /dev/null

# OpenSTA, for the check of the delivered constraints: laypnr's timer takes an output
# delay against a -reference_pin at that pin's early arrival, 10 ps from sign-off's timer
STA = sta -no_splash -exit

# Simulation
SIM = poppy
SIM_VERSION = $(shell poppy --version 2>&1 | head -n 1)

# Equivalence of a netlist with the RTL
EQUIV = tools/equiv.sh
EQUIV_VERSION = $(shell eqcheck --version 2>&1 | head -n 1)

# Messages of the timer that mean a constraint named nothing
PNR_UNMATCHED = 'STA-0[0-9]*\].*not found'

# Every tool of the flow is on the PATH
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# Own simulation: $(1) files, $(2) top
sim_run = $(SIM) sim $(1) --top $(2)

# Netlist simulation: zero delay, four threads, plusargs in $(3)
NETSIM_THREADS := 4
netsim_run = $(SIM) sim -nospecify --threads $(NETSIM_THREADS) $(1) --top $(2) $(3)

# Testbench runs that go several at a time: two threads each
bench_sim = $(SIM) sim --threads 2 --top $(1)
