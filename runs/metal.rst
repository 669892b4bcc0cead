Release 1.5 metal-only fix
==========================

Release 1.5 adds ``K_SAT`` (``STATUS`` bit 3) to release 1.4 on metal and vias only.
``make metal`` runs ``flow/metal.tcl`` on 1.4's routed database (``build/spare``), timed
first on sign-off's parasitics of 1.4, and writes ``build/metal/pnr/8_metal``. The
patched RTL is synthesized for the proofs and the early checks only. The figures below
compare the fix with 1.4's run s1 (run record "Release 1.4 spare cells"), from sign-off
of ``npa_metal`` and the project's timing by path class on sign-off's parasitics
(``make spare-classes``, ``make metal-classes``). All runs were made on eight threads on
2026-12-21.

The stage
---------

The stage finds 11 nets of 1.4's routed netlist by their driver pins and 19 spares by
query, each the nearest free one of its cell to the pin it serves. It clears the
dont-touch marks of those spares and their tie nets, moves 33 spare inputs off their tie
nets and one APB gate input (``u_apb/_1296_/B``) onto the fix's last gate, and routes the
changed nets on M2 to M4. It takes 38 s, of which detailed routing takes 3 s::

    spare  clamp_1        spare_mouth_north_9_NOR2x2_0              10.9 um from u_store\/_15277_
    spare  k_clamped_1    spare_mouth_north_9_SDFHx1_clk_0           9.7 um from u_store\/_15277_
    spare  no_merge_step  spare_mouth_south_5_OR2x2_0               20.3 um from u_store\/valid_q\[15\]$_SDFF_PP0_
    spare  sync_second    spare_apb_SDFHx1_pclk_2                    2.2 um from spare_apb_SDFHx1_pclk_1
    nets rerouted 38
    nets disturbed 0
    router markers 0

Sign-off counts 39 rerouted nets, because it also counts the tie net that lost only a
spare flop's ``D``.

Runs
----

Run m1 was the first draft, in which the clamp flops took ``add_step && !write_init``
alone. Its sign-off passed timing, crossings, equivalence, ``frozen``, DRC, LVS and IR
drop, but gate-level simulation failed in all 13 runs at the first ``STATUS`` read after
reset::

    fail synth/test=workload,seed=1,period_ns=1.0: fails from seed1, seed2, seed3: BENCH FAIL t=77000 edge=77 STATUS reads 0000000a

An idle cycle's kind reads as an adaptation, and its step registers hold whatever the
datapath last computed, so from a random start an idle merge can overflow and set the
flag (design review MF-1). The clamp now takes the merging slot's valid bit
(``valid_q[15]``) through a second OR2x2, and the stage picks 19 spares where it picked
18. The bench was also still the 1.1 bench then, so every real clamp failed its ``STATUS``
checks, and the design description asked for a thirteenth run.

Run m2 is the revised stage with the 1.1 bench. Gate-level simulation then failed only in
the five runs with real clamps, as the bench did, and every layout check passed. Run m3
is the same layout with the bench patch and the revised RTL, signed off with
``--record``.

Figures
-------

=============================  ======================  ======================
figure                         1.4, run s1             1.5, run m3
=============================  ======================  ======================
cells added, removed, moved,   n/a                     0, 0, 0, 0
resized
nets rerouted                  n/a                     39
changed GDS layers             n/a                     M1, V1, M2, V2, M3, V3,
                                                       M4
sign-off setup, SS             +43.5 ps                +43.5 ps
sign-off hold, FF              +8.0 ps                 +8.0 ps
merge loop, worst endpoint     +77.6 ps                +77.6 ps
(``merge_word[96]``)
merge loop behind the taps     +98.3 ps                +88.4 ps
(``merge_word[9]``)
``write_back`` driver pins     +107.6, +99.2, +98.3    +99.6, +92.7, +88.4 ps
clamp flops' ``D``, SS setup   n/a                     +138.0, +137.2, +121.6
                                                       ps
``k_sat`` ``D``, SS / FF       n/a                     +565.6 / +40.3 ps
``sync_second`` ``D``, FF      n/a                     +24.9 ps
hold
clamp flops' ``D``, FF hold    n/a                     +71.8, +68.6, +67.7 ps
``apb_prdata[3]`` ``D``, SS    +5,488 ps               +5,430 ps
power on the workload          101.3 mW                101.3 mW
leakage                        3.158 mW                3.158 mW
IR drop, VSS and VDD           1.14%, 1.02%            1.14%, 1.02%
wire length                    292,075 um              292,785 um
=============================  ======================  ======================

Slacks of single pins come from OpenSTA on each layout's sign-off parasitics with the
1 GHz constraints. Power and IR drop are estimates on the abstract SRAM model.

Slack by path class at SS in the functional mode (``classes.txt`` of each), with the
endpoints under +100 ps:

==============================  ==================  ==================
class                           1.4, run s1         1.5, run m3
==============================  ==================  ==================
step-up products                +43.5 ps, 33        +43.5 ps, 33
gradient shift and saturate     +43.9 ps, 52        +43.9 ps, 52
gradient squares                +68.0 ps, 14        +67.8 ps, 14
gradient k*S product            +68.0 ps, 33        +67.8 ps, 33
configuration fan-out           +72.9 ps, 7         +72.9 ps, 7
lattice products                +75.2 ps, 11        +75.2 ps, 11
merge loop                      +77.6 ps, 11        +77.6 ps, 56
fix registers                   n/a                 +121.6 ps, 0
crossings                       +794 ps             +794 ps
APB                             +5,430 ps           +5,411 ps
==============================  ==================  ==================

The three taps cost 6.5 to 9.9 ps each: a NOR2x2 input of 1.9 fF and 5 to 10 um of wire.
The merge loop's worst endpoint is behind none of them and keeps +77.6 ps, and the worst
endpoint behind a tap now has +88.4 ps. The other classes stay within 0.2 ps of 1.4's
at SS (APB within 19 ps), and the merge loop has 56 endpoints under +100 ps where 1.4
had 11. The fix's registers have +121.6 ps at SS and +40.3 ps of hold at FF. Power on the workload is 101.3 mW in
both, to the 0.1 mW that sign-off prints.

Layers
------

``make metal-layers`` compares the fix's GDS with 1.4's cell by cell and layer by
layer::

    gds_layers: changed M1 V1 M2 V2 M3 V3 M4
    gds_layers: PASS
    metal-layers: a plan without M4: gds_layers: FAIL expected exactly M1 V1 M2 V2 M3 V3

Sign-off's ``frozen`` check found 0 changes on V4 to M9, the base layers, ports, pins,
pin order, outline, placement and clock tree. A first version of the stage set the
routing layers after its full global route, and the fix's nets then took M5 and M6 as
well and disturbed two other nets. Setting them before it kept the fix to M2 to M4. The
review's trial on M2 and M3 alone is in the design review (MF-4) and was not adopted.

The layout with the fix marked (used gates red, ``clk`` flops blue, ``pclk`` flops
green, the fix's wires orange), as ``make metal-picture`` draws it:

.. image:: layout_metal.png

Checks
------

Besides sign-off, every own check of 1.4 passed on the fixed layout: the four-state run
(which now reads ``STATUS``), scan shift through all 8 chains (2,524 shifts), latency
21 and read-to-write distance 13 on the synthesized and routed netlists, both
equivalence proofs (6 used spare flops renamed to their registers, 99 free ones replaced
by wires), floorplan, clock (``clk`` skew 8.5 ps at the registers), SLVT share 3.7%,
views, ``check-sdc``, outline and the 194 LEF pins against 1.0's. ``make check-spares``
reports the 19 used spares and holds the other 608 to 1.4's rules. The spare check failed
as it should on a list that names a free spare and on one that omits a used spare, and
the proofs' spare step on a list with a misnamed register (``make
metal-spares-faults``).

Not run on 1.5: the missed-edge check, whose synchronizer models and monitor do not know
the new synchronizer. The bench's ``K_SAT`` cases ran with those models in scratch runs
only. Resets in mid-traffic are checked by the bench with real clamps, and by the review
with forced ones.

Release run
-----------

``make signoff`` in a fresh clone of commit adc3be6, with an empty ``build/``, built and
signed off all six releases in 223 minutes on eight threads. Its summary lines::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 93 result lines of the project's own checks passed, the 18 of release 1.5 among them.
The ``--record`` runs of ``npa_900``, ``npa_1000``, ``npa_spare`` and ``npa_metal`` left
``runs/signoff.csv`` unchanged, so each gave its record's figures again, those of
``npa_metal`` being run m3's. The final DEFs of 1.2 to 1.4 kept the SHA-256 sums of the
1.4 record, and 1.5's equals run m3's:

======================  ====================================================================
layout                  SHA-256 of the final DEF
======================  ====================================================================
1.2, ``build/g900``     dea2ef627f6dc85243f0fb5f7ba45fb99cf2ddc7641f716fdb9f69444033bf69
1.3, ``build/g1000``    03ffade3d8c51f177a3e4d3ac7909f8ba2b1bf79b63840dd7468b144ffe1a341
1.4, ``build/spare``    2569999f6a59563152b771954d682e778f341257dff8cb32a89f24b3ed2a32b2
1.5, ``build/metal``    b3d9dcf6c92b84dff4dead6b5c5792c5af07ea5ffd36d169829a717addc4da04
======================  ====================================================================

