# npa

npa is the noise-predictor adaptation engine of a hard-disk read channel. Every core
clock (800 MHz, or 900 MHz in the speed grade of release 1.2) it takes one of the four
noise samples that the detector delivers, looks up the predictor context that the
sample's set and NRZ pattern select, runs that context's order-3 lattice over the last
four samples, updates the reflection coefficients and error powers with a normalized
gradient step, and sends three new whitening taps to the detector. The context store
holds 1,024 contexts in 24 two-port 128 x 64 SRAMs (`fakeregfile_128x64`, eight per
lattice stage). The block is built for ASAP7 and closed at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

## Release 1.2: the 900 MHz grade

Release 1.2 is release 1.1's function laid out afresh and closed with the core clock at
900 MHz (1.111 ns), for the 3.6 Gb/s channel, in the 1.0 outline with the 1.0 pins and
macro places, so that it drops into the same slot of the read-channel strip. `rtl/` and
`eco/rtl.patch` are unchanged: make applies the patch to a copy, and a second make runs
the 1.0 stage scripts on it under `build/g900/` with the grade's constraints
(`constraints/npa_900_*.sdc`, which differ from 1.0's only in the clock period and the
bounds of one core period) and 1.0's core size. `signoff/npa_900.toml` signs it off
against the grade's locked limits, with the design description `grade_900/design.json`,
which runs every bench run at 1.111 ns.

![routed layout of the 900 MHz grade](runs/layout_900.png)

Timed unchanged at 1.111 ns, the routed 1.1 layout failed one endpoint by 4.9 ps
([runs/grade_900_start.rst](runs/grade_900_start.rst)). Synthesis and repair at the new
clock closed it; no other lever, no ECO after routing and no RTL change was needed
([runs/grade_900.rst](runs/grade_900.rst)). `make signoff` in a fresh clone of commit
367bdd9, with an empty `build/`, built and signed off all three releases in 108 minutes:
`SIGNOFF PASS npa` (30 checks passed), `SIGNOFF PASS npa_eco` (31) and `SIGNOFF PASS
npa_900` (28, with `--record`), and every own check passed on each layout. Its figures of
the grade equal those of run g2 on commit 80254ce to the last digit: setup slack +92.3 ps
at SS and hold slack +11.8 ps at FF. The 1.2 column below is of that run. The timing
models of scan shift were added after it (commit 264cb51); the views check passed with
them on all three layouts.

The 1.2 hand-off set is in `build/g900/views/`, with the same files as 1.0 and 1.1: GDS,
final netlist, SPEF, plain SDC per mode (`npa_func.sdc` with `clk` at 1.111 ns,
`npa_shift.sdc`), the abstract LEF, whose pins equal 1.0's (`make g900-lef-pins`), timing
models per mode and corner (`npa_SS.lib` and `npa_shift_SS.lib`, TT and FF alike), and the
scan chain order. [doc/integration.rst](doc/integration.rst),
section "Release 1.2, 900 MHz grade", gives what differs for the chip team: clock, bounds,
power, IR share and timing models.

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO. A `COMMAND` write now ends with
OKAY exactly when the command finished, also when a core reset (`rst_n`) falls during
it, and the reset ends the write within eight `pclk` cycles (doc/interface.rst,
"Commands"). In 1.0 a core reset that fell between the command's end and the
acknowledge's arrival on the APB side gave PSLVERR for a finished command.

The change is a patch in `eco/` that make applies to copies of the RTL and the
testbench under `build/eco/`. The patched RTL is synthesized with the 1.0 script, and
the scripted ECO stage (`flow/eco.tcl`) brings the new logic of five changed registers
and three added flops into the routed 1.0 database: 63 cells added, 19 removed, none
moved or resized, 163 nets rerouted, in about 40 seconds
([runs/eco.rst](runs/eco.rst)). `signoff/npa_eco.toml` signs off the ECO layout with
the same locked limits and a frozen table against the routed 1.0 layout.

`make signoff` in a fresh clone of commit 5f904ad, with an empty `build/`, rebuilt
release 1.0, applied the ECO, gave `SIGNOFF PASS npa` (29 checks passed; its lock check
was not applicable in the clone and passed in a lock-only run there afterwards) and
`SIGNOFF PASS npa_eco` (31 passed, the frozen check among them), and passed every own
check on both layouts, in 79 minutes ([runs/eco.rst](runs/eco.rst)). Figures below
are of the 1.1 ECO layout in that run unless a row names another; where 1.0 differs,
the row says so. After the testbench changes below, `make signoff` on commit f79e963,
in a build whose stages were up to date, gave `SIGNOFF PASS npa` (30 passed) and
`SIGNOFF PASS npa_eco` (31 passed) with the same figures, and passed every own check,
the missed-edge check and the bench at three core periods included, in 67 minutes
([runs/bench.rst](runs/bench.rst)). Open items would stand in `tb/pending`, which is
empty: no item is pending for any of the three configurations.

The 1.1 hand-off set is in `build/eco/views/`: GDS, final netlist, SPEF, one plain SDC
per mode (`npa_func.sdc`, `npa_shift.sdc`), the abstract LEF, whose pins equal
1.0's, timing models per corner (SS, TT, FF) for the functional mode and, since release
1.2, for scan shift too, and the scan chain order (`npa_scan_chains.txt`). [doc/integration.rst](doc/integration.rst) tells the chip team
how to place, feed, clock, reset and test the block.

## Release 1.0

Release 1.0 stays buildable: `rtl/` and the 1.0 stage scripts are unchanged, `make final
views` rebuilds its layout and hand-off set in `build/views/`, and `make signoff` signs
it off before it applies the ECO. It was first signed off by `make signoff` in a fresh
clone of commit 4d97fad ([runs/release.rst](runs/release.rst)), and the 1.1 release
run signed off the same layout again with the same figures. The testbench in `tb/`
has changed since (next section); the 1.0 bench's output at 1.25 ns is unchanged.

## Testbench at other core periods

The block is to be closed later at a faster core clock, so the testbench now serves
any core period from 1.0 to 1.25 ns. Its fixed times are fractions of the period,
and a period outside that range stops it at the start. `make bench-periods` runs the
twelve runs of `design.json` on the 1.1 RTL at 1.25, 1.111 and 1.0 ns and on the 1.0
RTL at 1.25 ns: on commit 5546564 all 48 passed, with 1,000 adaptations per 1,000
cycles, a latency of 21 cycles, a read-to-write distance of 13 and the same sweep
counts of run `review` at every period ([runs/bench.rst](runs/bench.rst)). CI runs
`review` at 1.111 ns on both releases.

`make missed-edges` runs the 1.1 bench with models of the synchronizers that take a
change one edge late at random, and a monitor that counts the latencies. On commit
f79e963 its 72 runs passed, with the eighth `pclk` edge after a core reset reached in
381 writes and the acknowledge meeting the end of the reset count in 27 (test mode),
every response OKAY exactly when the command finished. It is in CI and in
`make signoff`, and sign-off's fault check of `npa_eco` plants a count of three edges
and mutant 93 below, both of which it catches.

## Memory release change

The architecture was sized on a 256-word by 64-bit two-port macro, which the new memory
release withdraws. The context store moved to the listed 128 x 64 macro with no added
cycle: each lattice stage now has a bank of eight macros and an 8:1 read mux where the
old banking had 4:1, and the read-to-write distance stays 13 edges. Stage 1 and
stage 3 form the south macro row (west and east halves), stage 2 the flipped north
row. Figures that involve the macros (read timing, macro power, IR drop) rest on the
abstract SRAM model, which has a typical view only, and are estimates.

## Targets and results

The 1.0 and 1.1 column is of the 1.1 ECO layout in the release 1.1 run, unless a row
names 1.0; the 1.2 column is of the release 1.2 run (`make signoff` in a fresh clone of
commit 367bdd9), whose `npa` and `npa_eco` figures also equal the earlier ones.

| target | specification | 1.0 and 1.1 (800 MHz) | 1.2 (900 MHz) |
|---|---|---|---|
| clock | 800 MHz (1.0, 1.1) or 900 MHz (1.2) at SS, 0.63 V, 100 C, 37 ps setup uncertainty, 5% OCV | setup slack +134.1 ps (func), +774.2 ps (shift, 100 MHz) | setup slack +92.3 ps (func), +611.9 ps (shift) |
| hold | 8 ps uncertainty, every corner | hold slack +10.9 ps (FF) | hold slack +11.8 ps (FF) |
| throughput | 800 (1.0, 1.1) or 900 (1.2) million adaptations per second | 1,000 per 1,000 cycles, 800 per us (bench `workload`) | 1,000 per 1,000 cycles, 900.09 per us (bench `workload` at 1.111 ns) |
| latency, sample in to tap out | at most 21 cycles | 21 (bench); 21 on the routed netlist | 21 (bench); 21 on the routed netlist |
| read-to-write distance | exactly 13 | 13 (bench); 13 at the routed netlist's macro pins | 13 (bench); 13 at the routed netlist's macro pins |
| port budgets | det 560 ps in, tap 625 ps out, APB 4.0 ns, at both grades | met; port registers within 2.6 ps of the mean clock arrival | met (least port slack +298.8 ps at SS, `tap_data[18]`); port registers within 4.3 ps of the mean |
| clock slew | 60 ps (kit) | 31.9 ps | 32.8 ps |
| starting utilization | 54% | 54.00% at the floorplan, 54.58% with taps and scan flops (`make check-floorplan`) | 54.14%, 54.73% with taps (1.0's outline given) |
| outline | fixed at RTL freeze, die at most 24,371 um2 | die 232.632 x 104.760 um (24,371 um2), core 228.312 x 100.440 um | the same; die area, rows and macro places equal to 1.0's (`make g900-outline`) |
| layers | signals M1 to M7, power M8 and M9 | met; the grid also has M1/M2 rails and M5 to M7 straps ([runs/power_grid.rst](runs/power_grid.rst)) | met, with the same grid |
| SLVT share | at most 32% of cells | 1.8% of the routed cells | 1.5% of the routed cells |
| static IR drop | at most 3% per rail | 0.90% (6.3 mV), estimate, fed at the block's M9 pins | 1.02% (7.1 mV) on VSS, 0.92% on VDD, estimate; 1.98 points below the limit |
| power | (none) | 81.9 mW on the workload, macros 61.9 mW (release 1.0 run), estimate | 91.6 mW on the workload at 1.111 ns, macros 69.0 mW (2.25 mW each from the limits), estimate |
| size | about 50,000 cells | 33,668 synthesized, 38,510 placed (without fill); 1.0: 33,652 and 38,466 | 33,968 synthesized, 39,422 placed |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (1.0: 99.6%) | 100%, 100% (same RTL as 1.1) |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% (one survivor, see Status); 1.0: 100%, 100% | 100%, 95% (the same survivor) |

## Status

Closed: every target above, the sign-off command's checks (30 for 1.0, 31 with the
frozen check for 1.1), and the project's own checks, which `make signoff` runs after
it: the four-state run, the scan shift through all eight chains, latency and
read-to-write distance on the routed netlist, the proofs of the synthesized netlist
against the RTL and of the final netlist against the synthesized one, the floorplan
check, clock skew and insertion, the SLVT share, the hand-off views, and the check
that the delivered SDCs reproduce sign-off's port slacks with only the delivered
views. `make signoff` runs all of these on the 1.0 layout and again on the 1.1 ECO
layout, and checks that the ECO abstract's pins equal 1.0's. RTL freeze was declared at commit 930b234; the second design review
changed the RTL once after it (commit 91f0b5f), with the outline unchanged, and the
1.0 RTL is now locked, so release 1.1 changes it only through `eco/`.

Closed in release 1.1: a core reset between a command's end and the acknowledge's
arrival on the APB side no longer gives PSLVERR for a finished command. With the
bench's check that the write ends with OKAY exactly when the command finished, the
1.0 RTL gives 15 wrong responses in the 129 reset positions of run `review`, and the
1.1 RTL none ([runs/eco.rst](runs/eco.rst)).

Closed since release 1.1, with no change to the RTL or a layout: the bench at core
periods from 1.0 to 1.25 ns, the missed-edge check, the interface's statement that a
refused `COMMAND` write ends without wait states (as the short-reset cases assume),
the short-reset cases in runs `core_reset` and `test_mode` as well as `review`, and
pictures of the ECO's cells ([runs/eco.rst](runs/eco.rst)).

Closed in release 1.2: the 1.1 function at a 900 MHz core clock, signed off with every
check of the grade's limits in the 1.0 outline, pins and macro places, and the project's
own checks on its layout: the same list as above, the hand-off views and the delivered
SDC check (every port path within 1.5 ps of sign-off's), the outline and LEF-pin checks
against 1.0, and the missed-edge check at 1.111 ns (`make missed-edges-900`: 72 runs pass,
386 writes end with PSLVERR at P8). The specification states the grade's clocks, margins
and the core-reset timing argument at ratio 9; the grade's design review (SG-1 to SG-8 in
[doc/design_review.rst](doc/design_review.rst)) lists its faults, fixes and the runs that
cover them.

Open, with little margin, or not checked:

* Release 1.2: hold slack at FF is +11.8 ps, worst at the SRAM inputs and the scan hops,
  and the SRAM inputs' hold rests on the macros' typical view. Port hold at FF is
  +13.0 ps on `apb_pwdata` and +19 ps on `det_*`, with 0 ps minimum delays from the top.
* Release 1.2: the bench, which is locked, aims the acknowledge at the end of the reset
  count in test mode only at 1.25 ns; at 1.111 ns no command can end in the aimed window,
  so the tie ran once, by chance, in the missed-edge check, and only the 1.25 ns run
  requires it. The bench's "second command after OKAY" case, in which a write ends with
  OKAY while the reset count runs, does not occur at 1.111 ns in the bench's own runs; the
  missed-edge check at 1.111 ns requires it (design review SG-3).
* Release 1.2: power and IR drop rest on the abstract SRAM model and the limits' 2.25 mW
  per macro, which scales the 800 MHz figure; they are estimates.

* Hold slack at FF is +10.9 ps on flop-to-flop paths after 1,295 hold buffers (168
  toward scan inputs, `make hold-buffers` on the 1.0 layout in run r10; the ECO
  removed two of them with the old cones), and the macro inputs' hold rests on a
  typical view only.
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
  (up to 26% of slots in run `review`). The acknowledge's four-edge case of the
  interface runs only in the missed-edge check.
* Mutant 93 of release 1.1 (`!reset_waiting` stuck at 1 in the term that raises the
  command request) survives sign-off's mutant check. With the mutant, a write
  accepted at the edge where `CORE_RESET` first shows raises its request while the
  core is in reset. With zero-delay synchronizers and a reset of at least three
  `pclk` cycles the request reaches the core before the core leaves its reset, so the
  ports show nothing, and that check simulates a flattened netlist in which no
  checker can reach the request. The missed-edge check catches it, at the ports and
  with a checker of the request rule bound into the APB half, and sign-off's fault
  check of `npa_eco` plants it on every run ([runs/bench.rst](runs/bench.rst)).
* The missed-edge check's handshake models miss a change at any phase, which is
  harsher than a real flop, and the ties it counts (test mode only) and its catch of
  mutant 93 rest on that. Its reset models miss only a change within half a period
  of the edge. The tie is aimed, and required, at 1.25 ns only.
* The bench serves core periods from 1.0 to 1.25 ns. Below that its SRAM model's
  whole-ns times merge two `clk` edges; above it run `review` nears the watchdog.
* In test mode the resets must change away from clock edges, as a tester drives them
  (design review ECO-5); the bench's test-mode run does so, and nothing checks other
  timing of the resets there.
* The release of `rst_n` in the `clk` domain has no effect at a fixed edge at the
  ports and is not checked there.
* Scan is checked by shifting every chain on the routed netlist; no capture-mode test
  or fault coverage figure exists.
* The west and east pin bands are centred 0.48 um below the die's centre line, so a
  mirrored instance's pins sit 0.96 um from an unmirrored one's.
* The kit has no antenna rules, and its DRC deck leaves 34,361 markers of the kinds
  that stock blocks also show, which the sign-off command counts apart.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
lock, design and bench checks of the 1.1 configuration on the patched RTL and bench,
run `review` at a 1.111 ns core period on both releases, the missed-edge check, the
SRAM model's own test, the four-state run, synthesis, the layout through
placement, the placed-design checks, two equivalence proofs, the early sign-off and
the floorplan check. For the 900 MHz grade it adds the lock, design and bench checks of
`npa_900` with its mutants and coverage, which stand for the 1.1 RTL that `npa_eco`
shares (`make signoff` runs them on all three configurations), the outline
check against 1.0, the grade's synthesis and layout through placement with the same
placed-design checks, both proofs, its early sign-off and its floorplan check. make runs
two jobs at a time. From a clean clone of commit 96a5d08 with an empty HOME it passed in
11 minutes 21 seconds on this machine's 15 cores.

`make signoff` builds every stage of 1.0 to GDS and its hand-off set, signs it off and
runs the project's own checks, then does the same for the ECO layout of 1.1 and for the
900 MHz grade (whose sign-off writes its record with `--record`), and ends with the
missed-edge check and the bench at the three core periods, the grade's outline, LEF-pin
and picture targets and the missed-edge check at 1.111 ns. `make eco` alone builds the
1.1 layout from the routed 1.0 database and sign-off's parasitics of it, and `make g900`
the grade's layout. `make g900-start` times the 1.1 layout at the grade's clock, and
`make g900-classes` the grade's own layout, by path class.

The flow needs the `signoff` command, OpenROAD and OpenSTA, and the tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform under `$FLOW_HOME`; the
layout pictures need KLayout and ImageMagick's `convert`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0, locked) |
| `eco/` | release 1.1 patches of the RTL and bench, changed registers, configuration of the patched design |
| `grade_900/` | design description of the 900 MHz grade (release 1.2) |
| `tb/` | testbench, reference model, SRAM model, list of pending items |
| `tests/` | own simulations (four-state, scan shift, netlist figures, SRAM model, missed edges) and planted faults |
| `constraints/` | SDC for the functional and scan-shift modes, of 1.0 and of the 900 MHz grade |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, finishing, ECO and hand-off stages |
| `scripts/` | own checks, the ECO's cone extraction, timing by path class |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis script, versions |
