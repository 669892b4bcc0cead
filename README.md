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

## Release 1.0

Release 1.0 is signed off. `make signoff` in a fresh clone of commit 4d97fad, with an
empty `build/`, built every stage to GDS and the hand-off set, gave
`SIGNOFF PASS npa` (30 checks passed, none open, four not applicable) and passed
every own check, in 35 minutes ([runs/release.rst](runs/release.rst)). Every figure
below comes from that run unless its row names another. No item is pending, so there
is no `signoff/pending`.

The hand-off set in `build/views/` holds the GDS, the final netlist, the SPEF, one
plain SDC per mode (`npa_func.sdc`, `npa_shift.sdc`), the abstract LEF, one timing
model per corner (SS, TT, FF) and the scan chain order (`npa_scan_chains.txt`).
[doc/integration.rst](doc/integration.rst) tells the chip team how to place, feed,
clock, reset and test the block.

## Memory release change

The architecture was sized on a 256-word by 64-bit two-port macro, which the new memory
release withdraws. The context store moved to the listed 128 x 64 macro with no added
cycle: each lattice stage now has a bank of eight macros and an 8:1 read mux where the
old banking had 4:1, and the read-to-write distance stays 13 edges. Stage 1 and
stage 3 form the south macro row (west and east halves), stage 2 the flipped north
row. Figures that involve the macros (read timing, macro power, IR drop) rest on the
abstract SRAM model, which has a typical view only, and are estimates.

## Targets and results

| target | specification | measured |
|---|---|---|
| clock | 800 MHz at SS, 0.63 V, 100 C, 37 ps setup uncertainty, 5% OCV | setup slack +134.1 ps (func), +774.2 ps (shift, 100 MHz) |
| hold | 8 ps uncertainty, every corner | hold slack +10.9 ps (FF) |
| throughput | 800 million adaptations per second | 1,000 per 1,000 cycles, 800 per us (bench `workload`) |
| latency, sample in to tap out | at most 21 cycles | 21 (bench); 21 on the routed netlist |
| read-to-write distance | exactly 13 | 13 (bench); 13 at the routed netlist's macro pins |
| port budgets | det 560 ps in, tap 625 ps out, APB 4.0 ns | met; port registers within 2.6 ps of the mean clock arrival |
| clock slew | 60 ps (kit) | 31.9 ps |
| starting utilization | 54% | 54.00% at the floorplan, 54.58% with taps and scan flops (`make check-floorplan`) |
| outline | fixed at RTL freeze, die at most 24,371 um2 | die 232.632 x 104.760 um (24,371 um2), core 228.312 x 100.440 um |
| layers | signals M1 to M7, power M8 and M9 | met; the grid also has M1/M2 rails and M5 to M7 straps ([runs/power_grid.rst](runs/power_grid.rst)) |
| SLVT share | at most 32% of cells | 1.8% of the routed cells |
| static IR drop | at most 3% per rail | 0.90% (6.3 mV), estimate, fed at the block's M9 pins |
| power | (none) | 81.9 mW on the workload, macros 61.9 mW, estimate |
| size | about 50,000 cells | 33,652 synthesized, 38,466 placed (without fill) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% |

## Status

Closed: every target above, the sign-off command's 30 checks, and the project's own
checks, which `make signoff` runs after it: the four-state run, the scan shift
through all eight chains, latency and read-to-write distance on the routed netlist,
the proofs of the synthesized netlist against the RTL and of the final netlist
against the synthesized one, the floorplan check, clock skew and insertion, the SLVT
share, the hand-off views, and the check that the delivered SDCs reproduce sign-off's
port slacks with only the delivered views. RTL freeze was declared at commit 930b234;
the second design review changed the RTL once after it (commit 91f0b5f), with the
outline unchanged.

Open, with little margin, or not checked:

* Hold slack at FF is +10.9 ps on flop-to-flop paths after 1,295 hold buffers (168
  toward scan inputs, `make hold-buffers` on the same layout in run r10), and the
  macro inputs' hold rests on a typical view only.
* Detailed routing reaches zero markers at the macro pins only in its last passes
  ([runs/pin_access.rst](runs/pin_access.rst)).
* The IR drop is the block's own, fed at all its M9 supply pins; the top adds its own
  drop to it.
* The proof of the synthesized netlist against the RTL treats the x default arms of
  three selects in the reference (handshake registers of the core and APB sides) as
  any value. Sign-off's own proof of the routed netlist leaves 364 of 29,883 compare
  points in stage 3's gradient products to random cycles; the project's register-by-
  register proof of the final netlist against the synthesized one, with `scan_en`
  held at 0, is complete.
* The timing models hold the port arcs only. The clk-to-pclk and reset bounds act
  inside the block and are not in them, and `rst_n` and `presetn` appear as
  synchronous inputs there.
* The bench checks macro reads only for slots that its reference model can place;
  slots cut by a reset or taken by a command that leaves no trace get weaker checks
  (up to 26% of slots in run `review`). Without cell delays the acknowledge always
  takes three `pclk` edges, so the four-edge case of the interface never runs.
* A core reset between the last initialization write and the acknowledge's arrival on
  the APB side gives PSLVERR for a command that did finish (bench `review`, 5 of 76
  reset positions).
* The release of `rst_n` in the `clk` domain has no effect at a fixed edge at the
  ports and is not checked there.
* Scan is checked by shifting every chain on the routed netlist; no capture-mode test
  or fault coverage figure exists.
* The west and east pin bands are centred 0.48 um below the die's centre line, so a
  mirrored instance's pins sit 0.96 um from an unmirrored one's.
* No ECO stage exists, because the routed database had no violation left.
* The kit has no antenna rules, and its DRC deck leaves 34,361 markers of the kinds
  that stock blocks also show, which the sign-off command counts apart.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
SRAM model's own test, the four-state run, synthesis, the layout through placement,
the placed-design checks, two equivalence proofs, the early sign-off and the
floorplan check, in about 7 to 9 minutes on this machine's 15 cores. `make signoff`
builds every stage to GDS and the hand-off set, runs the whole sign-off and then the
project's own checks, in 35 minutes here (release run).

The flow needs the `signoff` command, OpenROAD and OpenSTA, and the tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform under `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout picture |
| `tools/` | tool commands, synthesis script, versions |
