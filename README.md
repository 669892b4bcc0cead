# npa

npa is the noise-predictor adaptation engine of a hard-disk read channel. Every
800 MHz core clock it takes one of the four noise samples that the detector delivers,
looks up the predictor context that the sample's set and NRZ pattern select, runs that
context's order-3 lattice over the last four samples, updates the reflection
coefficients and error powers with a normalized gradient step, and sends three new
whitening taps to the detector. The context store holds 1,024 contexts in 24 two-port
128 x 64 SRAMs (`fakeregfile_128x64`, eight per lattice stage). The block is built
for ASAP7 and closed at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

## Memory release change

The architecture was sized on a 256-word by 64-bit two-port macro, which the new memory
release withdraws. The context store moved to the listed 128 x 64 macro with no added
cycle: each lattice stage now has a bank of eight macros and an 8:1 read mux where the
old banking had 4:1, and the read-to-write distance stays 13 edges.

| stage | macros | contexts per macro |
|---|---|---|
| 1 | `u_store/g_stage[0].g_bank[0..7].u_ram/u_macro` | context[9:7] = bank, word = context[6:0] |
| 2 | `u_store/g_stage[1].g_bank[0..7].u_ram/u_macro` | as stage 1 |
| 3 | `u_store/g_stage[2].g_bank[0..7].u_ram/u_macro` | as stage 1 |

Stage 1 and stage 3 form the south macro row (west and east halves), stage 2 the
flipped north row. Figures that involve the macros (read timing, macro power, IR drop)
rest on the abstract SRAM model, which has a typical view only, and are estimates.

## Targets and results

Figures come from the whole sign-off run `r8` on the layout and bench of commit
888760d (recorded in [runs/signoff.csv](runs/signoff.csv)), unless the row names
another run. Macro-related figures are estimates (see above).

| target | specification | measured |
|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 37 ps setup uncertainty, 5% OCV | setup slack +134.1 ps (func), +774 ps (shift, 100 MHz) |
| hold | 8 ps uncertainty, every corner | hold slack +10.9 ps (FF), over +14.1 ps at the macro inputs |
| throughput | 800 million adaptations per second | 1,000 per 1,000 cycles, 800 per us (bench `workload`) |
| latency, sample in to tap out | at most 21 cycles | 21 (bench); 21 on the routed netlist (`make netlist-figures`) |
| read-to-write distance | exactly 13 | 13 (bench sweep); 13 on the routed netlist's macro pins |
| detector input delay | 560 ps, west edge | met; port skew at the port registers 2.6 ps |
| tap output delay | 625 ps, 10 fF, east edge | met |
| APB delays | 4.0 ns in and out, north edge | met |
| clock slew | 60 ps (kit) | 31.9 ps |
| starting utilization | 54% | 53.98% (54.57% with taps); 57.0% after routing |
| outline | about 2:1 | core 228.312 x 100.440 um, die 232.632 x 104.760 um |
| layers | signals M1 to M7, power M8 and M9 | met (routing check) |
| SLVT share | at most 32% of cells | 1.8% of the routed cells (`make slvt-share`) |
| static IR drop | at most 3% per rail | 0.90% (6.3 mV), estimate, fed at the block's M9 pins |
| power | (none) | 81.9 mW on the workload, macros 61.9 mW, estimate |
| size | about 50,000 cells | 33,652 synthesized, 38,467 placed (without fill) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% |

## Status

The design is signed off. `make signoff` on commit 97c2f85 gave `SIGNOFF PASS npa`
(30 checks passed, none open, four not applicable), its record check within 2% of the
figures that the whole run `r8` on commit 888760d wrote, and every own check passed:
the four-state run, the scan shift through all eight chains, latency 21 and
read-to-write distance 13 on the routed netlist, the floorplan check, clock skew
8.8 ps and insertion 237.6 ps at most, SLVT 1.8%, and the hand-off views
([runs/scan_order.rst](runs/scan_order.rst),
[runs/signoff_review.rst](runs/signoff_review.rst)). The list of open items
(`signoff/pending`) is empty. Sign-off also plants the four faults of the second
design review in copies of the RTL, and the bench caught each.

RTL freeze was declared at commit 930b234. The second design review (SR-3 and SR-4 in
[doc/design_review.rst](doc/design_review.rst)) changed the RTL once after it, at
commit 91f0b5f, with the outline unchanged. An RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outline that 54%
starting utilization gives at about 2:1 is fixed with it: the core is 228.312 x
100.440 um (22,932 um2) inside a die of 232.632 x 104.760 um (24,371 um2). The south
macro row binds the width (16 macros of 8.36 um and nine channels planned at 10.5 um,
228.26 um), because the area at 54% would give only 214.12 um (BU-5).

Weak points that passed but have little margin, and what was not checked:

* Hold slack at FF is +10.9 ps, on flop-to-flop paths, and over +14.1 ps at the
  macro inputs, whose hold rests on a typical view only. The layout holds 1,296 hold buffers, 168
  of them toward scan inputs (`make hold-buffers` on the layout of run `r8`).
* Detailed routing reaches zero markers at the macro pins only in its last passes
  (runs/pin_access.rst).
* The IR drop is the block's own, fed at all its M9 supply pins. The top level adds
  its own drop to it, so the block uses about a third of the 3% budget.
* The equivalence proof of the synthesized netlist in CI treats the x default arms of
  three selects in the reference (in the handshake registers of the core and APB
  sides) as any value.
* The timing models in `build/views/` hold the port arcs only. The clk-to-pclk
  `set_max_delay` bounds act inside the block and are not in them.
* Sign-off's proof of the routed netlist against the RTL leaves 364 of 29,883
  compare points, in stage 3's gradient products, to 20,000 random cycles.
* One control mutant survives (sign-off mutant 111): it lets a macro read in a
  cycle with no slot or with a read-write collision. Such a read's data is never used
  (the bypass replaces it on a collision), so the change shows only in power, which
  no port test observes.
* A core reset between the last initialization write and the acknowledge's arrival
  on the APB side gives PSLVERR for a command that did finish (bench `review`, 5 of
  76 reset positions). Software then repeats an initialization that was complete.
* The bench checks the reset synchronizers by the edge at which their effect shows
  at the ports. The release of `rst_n` in the `clk` domain has no effect at a fixed
  edge there and is not checked that way.
* The bench expects `apb_pready` exactly three `pclk` edges after the core's
  acknowledge. That holds in simulation without delays, and is stricter than the
  interface, which leaves the synchronizers' latency to their sampling.
* Scan is checked by shifting every chain on the routed netlist; no capture-mode
  test or fault coverage figure exists.
* No ECO stage exists, because the routed database had no violation left.
* The kit has no antenna rules, and its DRC deck leaves 34,361 markers of the kinds
  that stock blocks also show, which the sign-off command counts apart.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
SRAM model's own test, the four-state run, synthesis, the layout through placement,
the placed-design checks, two equivalence proofs, the early sign-off and the
floorplan check, in about 7 minutes on this machine's 15 cores. `make signoff`
builds every stage to GDS, runs the whole sign-off and then the project's own checks:
the four-state run, the scan shift through every chain, latency and read-to-write
distance on the routed netlist, the floorplan check, clock skew and insertion, the
SLVT share and the hand-off views.

`make views` writes the hand-off set to `build/views/`: GDS, final netlist, SPEF,
the functional and shift SDCs, an abstract LEF whose pins keep the floorplan's order
along each edge, and one timing model per corner (SS, TT, FF). The flow needs the `signoff` command and the tools listed in
[tools/README.rst](tools/README.rst), and the ASAP7 platform under `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and finishing stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout picture |
| `tools/` | tool commands, synthesis script, versions |
