# npa

npa is the noise-predictor adaptation engine of a hard-disk read channel. Every core
clock it takes one of the four noise samples that the detector delivers, looks up the
predictor context that the sample's set and NRZ pattern select, runs that context's
order-3 lattice over the last four samples, updates the reflection coefficients and
error powers with a normalized gradient step, and sends three new whitening taps to the
detector. The context store holds 1,024 contexts in 24 two-port 128 x 64 SRAMs. The
block is built for ASAP7 and closed at SS, 0.63 V, 100 C.

![release 1.6 with its spares marked: gates red, clk flops blue, pclk flops green, tie cells black](runs/layout_reset.png)

Every release keeps the 1.0 outline and pins, so it drops into the same slot of the
read-channel strip. Releases 1.0 to 1.6 are signed off. The
[release notes](doc/releases.rst) give each release's runs and every open point.

| release | change | core clock | sign-off configuration | hand-off set |
|---|---|---|---|---|
| 1.0 | first release, RTL in `rtl/` (locked) | 800 MHz | `npa` | `build/views/` |
| 1.1 | ECO: a `COMMAND` write ends with OKAY exactly when the command finished, also across a core reset | 800 MHz | `npa_eco` | `build/eco/views/` |
| 1.2 | 1.1 laid out afresh for the 3.6 Gb/s channel | 900 MHz | `npa_900` | `build/g900/views/` |
| 1.3 | 1.1 laid out afresh for the 4.0 Gb/s channel | 1 GHz | `npa_1000` | `build/g1000/views/` |
| 1.4 | 1.3 with 627 spare cells in 29 islands, the base for metal-only fixes ([spare map](doc/integration.rst)) | 1 GHz | `npa_spare` | `build/spare/views/` |
| 1.5 | 1.4 with `STATUS.K_SAT`, a sticky flag of a clamped reflection coefficient, wired in from 19 spares on M1 to M4 only | 1 GHz | `npa_metal` | `build/metal/views/` (at commit adc3be6) |
| 1.6 | 1.5's RTL with the tap update of every landed write sent across a core reset, laid out afresh with 666 spares ([spare map](doc/integration.rst)) | 1 GHz | `npa_reset` | `build/reset/views/` |

## Targets and results

Each column is of its release run, a `make signoff` in a fresh clone with an empty
`build/` (first row), unless a cell names another run. The 1.3 run gave the same figures
of `npa`, `npa_eco` and `npa_900` again, and its `npa_1000` figures equal run h1. The 1.2
figures of `npa_900` equal run g2 on commit 80254ce. The 1.4 run gave the same figures of
the four earlier releases again, and its `npa_spare` figures equal run s1. The 1.5 run
gave the same figures of the five earlier releases again, and its `npa_metal` figures
equal run m3. The 1.6 run gave the same figures of 1.0, 1.2, 1.3 and 1.4 again, and its
`npa_reset` figures equal run t0. It no longer builds 1.1's ECO and 1.5's metal-only fix,
whose columns come from their own release runs.

| target | specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|---|---|---|---|
| release run | | commit 4d97fad, record "Release 1.0", and again in the 1.1 run | commit 5f904ad, record "Release 1.1 ECO" | commit 367bdd9, record "Release 1.2 at 900 MHz" | commit 3575247, record "Release 1.3 at 1 GHz" | commit a40ff6d, record "Release 1.4 spare cells" | commit adc3be6, record "Release 1.5 metal-only fix" | commit b7428d2, record "Release 1.6 tap updates across a core reset" |
| clock | 800 MHz (1.0, 1.1), 900 MHz (1.2) or 1 GHz (1.3 to 1.6) at SS, 0.63 V, 100 C, 37 ps setup uncertainty, 5% OCV | setup slack +134.1 ps (func), +774.2 ps (shift, 100 MHz) | +134.1 ps (func), +774.2 ps (shift) | +92.3 ps (func), +611.9 ps (shift) | +45.6 ps (func), +486.2 ps (shift) | +43.5 ps (func), +479.1 ps (shift) |+43.5 ps (func), +479.1 ps (shift) | +56.9 ps (func), +499.5 ps (shift) |
| hold | 8 ps uncertainty, every corner | +10.9 ps (FF) | +10.9 ps (FF) | +11.8 ps (FF) | +10.0 ps (FF) | +8.0 ps (FF) |+8.0 ps (FF) | +10.1 ps (FF) |
| throughput | 800 (1.0, 1.1), 900 (1.2) or 1,000 (1.3 to 1.6) million adaptations per second | 1,000 per 1,000 cycles, 800 per us (bench `workload`) | the same | 1,000 per 1,000 cycles, 900.09 per us (bench `workload` at 1.111 ns) | 1,000 per 1,000 cycles, 1,000 per us (bench `workload` at 1.0 ns) | 1,000 per 1,000 cycles, 1,000 per us (bench `workload` at 1.0 ns) |1,000 per 1,000 cycles, 1,000 per us (bench `workload` at 1.0 ns) | 1,000 per 1,000 cycles, 1,000 per us (bench `workload` at 1.0 ns) |
| latency, sample in to tap out | at most 21 cycles | 21 (bench), 21 on the routed netlist | 21, 21 | 21, 21 | 21, 21 | 21, 21 |21, 21 | 21, 21 |
| read-to-write distance | exactly 13 | 13 (bench), 13 at the routed netlist's macro pins | 13, 13 | 13, 13 | 13, 13 | 13, 13 |13, 13 | 13, 13 |
| port budgets | det 560 ps in, tap 625 ps out, APB 4.0 ns, at every grade | met, port registers within 2.6 ps of the mean clock arrival | the same | met (least port slack +298.8 ps at SS, `tap_data[18]`), port registers within 4.3 ps of the mean | met (least port slack +185.6 ps at SS, `tap_data[11]`), port registers within 3.1 ps of the mean | met (least port slack +190.9 ps at SS, `tap_data[23]`), port registers within 2.7 ps of the mean |met (least port slack +190.9 ps at SS, `tap_data[23]`), port registers within 2.7 ps of the mean | met (least port slack +178.1 ps at SS, `tap_data[15]`), port registers within 3.3 ps of the mean |
| clock slew | 60 ps (kit) | 31.9 ps | 31.9 ps | 32.8 ps | 25.0 ps | 31.0 ps |31.0 ps | 33.7 ps |
| starting utilization | 54% | 54.00% at the floorplan, 54.58% with taps and scan flops (`make check-floorplan`) | the same floorplan | 54.14%, 54.73% with taps (1.0's outline given) | 54.32%, 54.91% with taps (1.0's outline given) | 1.3's floorplan and placement, 1.6% spares added |1.4's layout, no cell added or moved | 1.0's outline, 1.3's flow with 1.4's spare stage |
| outline | fixed at RTL freeze, die at most 24,371 um2 | die 232.632 x 104.760 um (24,371 um2), core 228.312 x 100.440 um | the same | the same, die area, rows and macro places equal to 1.0's (`make g900-outline`) | the same (`make g1000-outline`) | the same (`make spare-outline`) |the same (`make metal-outline`) | the same (`make reset-outline`) |
| layers | signals M1 to M7, power M8 and M9 | met, the grid also has M1/M2 rails and M5 to M7 straps (record "Power grid layers") | met, same grid | met, same grid | met, same grid | met, same grid |met, same grid; the fix changes M1 to M4 and V1 to V3 only (`make metal-layers`) | met, same grid |
| SLVT share | at most 32% of cells | 1.8% of the routed cells | 1.8% | 1.5% | 2.1% | 3.7% |3.7% | 7.1% |
| static IR drop | at most 3% per rail | 0.90% (6.3 mV), estimate, fed at the block's M9 pins | 0.90% (6.3 mV), estimate | 1.02% (7.1 mV) on VSS, 0.92% on VDD, estimate, 1.98 points below the limit | 1.07% (7.52 mV) on VSS, 1.03% on VDD, estimate, 1.93 points below the limit | 1.14% (8.0 mV) on VSS, 1.02% on VDD, estimate |1.14% (8.0 mV) on VSS, 1.02% on VDD, estimate | 1.03% (7.2 mV) on VSS, 0.93% on VDD, estimate |
| power | (none) | 81.9 mW on the workload, macros 61.9 mW, estimate | 81.9 mW, estimate | 91.6 mW on the workload at 1.111 ns, macros 69.0 mW (2.25 mW each from the limits), estimate | 102.2 mW on the workload at 1.0 ns, macros 76.1 mW (2.5 mW each from the limits), estimate | 101.3 mW on the workload at 1.0 ns, macros 76.1 mW, estimate |101.3 mW on the workload at 1.0 ns, macros 76.1 mW, estimate | 101.4 mW on the workload at 1.0 ns, macros 76.1 mW, estimate |
| size | about 50,000 cells | 33,652 synthesized, 38,466 placed (without fill) | 33,668, 38,510 | 33,968, 39,422 | 34,352, 39,766 | 34,352, 39,858 (627 spares) |34,232 synthesized (1.5 RTL), 39,858 placed (1.4's, 19 spares used) | 34,203 synthesized, 40,280 placed (666 spares) |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 100%, 100% | 100%, 100% (the 1.1 RTL) | 100%, 100% (the 1.1 RTL) | 100%, 100% (the 1.1 RTL) |100%, 100% (the 1.5 RTL) | 100%, 100% (the 1.6 RTL) |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 95% (mutant 93 survives) | 100%, 95% (the same survivor) | 100%, 95% (the same survivor) | 100%, 95% (the same survivor) |100%, 95% (the same survivor) | 100%, 95% (the same survivor) |

Figures that involve the macros (read timing, the macros' hold, power, IR drop) are
estimates. They rest on the abstract SRAM model, which has a typical view only, and on
the limits' power per macro (2 mW at 800 MHz, scaled to 2.25 and 2.5 mW for the grades).

## Memory release change and macro map

The architecture was sized on a 256-word by 64-bit two-port macro, which the new memory
release withdraws. The context store moved to the listed 128 x 64 macro
(`fakeregfile_128x64`) with no added cycle. Each lattice stage now has a bank of eight
macros and an 8:1 read mux where the old banking had 4:1, and the read-to-write distance
stays 13 edges. Bank b of stage m is `u_store/g_stage[m-1].g_bank[b].u_ram/u_macro` and
holds the contexts whose bits 9:7 equal b, at word address context[6:0].

| stage | macro row | orientation |
|---|---|---|
| 1 | south, west half | R0 and MY pairs |
| 2 | north, centred | MX and R180 pairs (flipped) |
| 3 | south, east half | R0 and MY pairs |

## Status

Closed: every target above for 1.0 to 1.6. The release run of commit b7428d2 gave
`SIGNOFF PASS` of `npa` (30 checks), `npa_900`, `npa_1000`, `npa_spare` and `npa_reset`
(28 each) and passed every own check on each layout: the spare checks of 1.4 and 1.6,
the outline and LEF pins of every layout against 1.0's, the bench at core periods from
1.0 to 1.25 ns, and the missed-edge check of 1.1 at every grade's period. Releases 1.1
and 1.5 were signed off in the release run of commit adc3be6 (`npa_eco` 31 checks,
`npa_metal` 29), which also built 1.5's GDS against 1.4's layer by layer; their ECO and
metal-only stages are no longer built. Open, with more in the
[release notes](doc/releases.rst):

* Hold at FF has the least margin, +10.9 ps (1.0, 1.1), +11.8 ps (1.2), +10.0 ps (1.3), +8.0 ps (1.4, 1.5) and +10.1 ps (1.6), at the scan hops and the SRAM inputs.
* The missed-edge check does not run on 1.5 and 1.6, whose `K_SAT` synchronizer and late tap clear its models do not know.
* The bench instantiates the default `ORDER` only; 1.6's reset case passed at `ORDER` = 2 in a scratch copy.
* 1.6's spare stage left two pairs of coverage islands within 4 um of each other, about 42 spares more than the rules need.
* The 1.5 fix changes seven masks (M1 to M4, V1 to V3); a fix on M2 and M3 alone might save two, but needs old wires trimmed in place.
* Mutant 93 of the 1.1 RTL survives sign-off's mutant check in 1.1 to 1.6 (the missed-edge check of 1.1 catches it).
* No capture-mode scan test or fault coverage figure exists.

## Use

The test command, which CI runs from a clean clone:

    make ci

Two jobs at a time, it runs sign-off's lock, design, bench, mutant and coverage checks of
`npa`, run `review` at 1.111 ns on the 1.0 and 1.1 RTL, the missed-edge check, the SRAM
model's test, the four-state run, and 1.0's flow through placement with the placed-design
checks, two equivalence proofs, the early sign-off and the floorplan check. Each grade
adds its lock, design and bench checks, the outline check against 1.0 and the same flow
and checks. Release 1.4 adds its spare stage on the 1 GHz placement, the placed-design
checks with the spare checks and their fault cases, the equivalence proof of its placed
netlist, the early sign-off and the floorplan check. Release 1.6 adds the lock, design,
bench, mutant and coverage checks of its RTL and its own synthesis, placement and spare
stage with the same checks and both proofs. Mutants and coverage of the 1.1 RTL, which
both grades and 1.4 share, run once, in the 900 MHz grade's job (and for every
configuration in `make signoff`). On a clean clone of commit 67b05a2, with an empty HOME
and nothing else running, CI passed in 8 min 23 s.

`make signoff` builds 1.0 to GDS and its hand-off set, signs off `npa` and runs the
project's own checks on it, then does the same for `npa_900`, `npa_1000`, `npa_spare` and
`npa_reset`, the last four with `--record`, with the spare checks of 1.4 and 1.6. It ends
with the missed-edge check, the bench at three core periods, and the grades', 1.4's and
1.6's outline, LEF-pin and picture checks. `make g900`, `make g1000`, `make spare` and
`make reset` build one release's layout, and `make find-spare CELL=NAND2x2 AT="X Y"`
lists the free spares of 1.6 nearest to a point. The ECO stage of 1.1 (`flow/eco.tcl`,
`scripts/eco_cones.py`, `eco/registers.txt`) and the metal-only stage of 1.5
(`flow/metal.tcl`, `scripts/gds_layers.py`, `signoff/npa_eco.toml`, `signoff/npa_metal.toml`)
stay in the repository but are no longer built, since 1.6 carries both changes in its
RTL; `make signoff` at commit adc3be6 builds and signs off them with the rest.
`make step-range` ties a model of the arithmetic to the bench's reference model and
counts the clamps of k with one context in every slot, for the specification's
step-size ranges (run record "Step sizes with one context in every slot").

The flow needs the machine's `signoff` command, OpenROAD, OpenSTA, the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/](tools/README.rst),
the ASAP7 platform under `$FLOW_HOME`, and make, Tcl, Python 3 and the GNU tools that
`.ci/run` installs where missing. The pictures need KLayout and ImageMagick's `convert`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0, locked) |
| `eco/` | release 1.1 patches of the RTL and bench, changed registers, configuration of the patched design |
| `metal/` | release 1.5 patches of the RTL and bench, on top of 1.1's, and the design description of the patched level |
| `reset/` | release 1.6 patches of the RTL and bench, on top of 1.5's, and the design description of the patched level |
| `grade_900/`, `grade_1000/`, `spare/` | design descriptions of the 900 MHz and 1 GHz grades (releases 1.2 and 1.3) and of release 1.4 |
| `tb/` | testbench, reference model, SRAM model, list of pending items |
| `tests/` | own simulations (four-state, scan shift, netlist figures, SRAM model, missed edges), planted faults, damaged spare layouts |
| `constraints/` | SDC for the functional and scan-shift modes, of 1.0 and of the speed grades |
| `flow/` | floorplan, scan, power grid, placement, spare, clock tree, routing, finishing and hand-off stages, and the ECO and metal-only stages of 1.1 and 1.5 (no longer built) |
| `scripts/` | own checks, the ECO's cone extraction, timing by path class, spare query, the spare flops' step before the proofs, the GDS layer comparison and the step-size model |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis script, versions |
