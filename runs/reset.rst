Release 1.6 tap updates across a core reset
============================================

Release 1.6 is the 1.5 RTL with the step-up unit's late reset, laid out afresh at 1 GHz.
``make reset`` applies the patches of ``eco/``, ``metal/`` and ``reset/`` to a copy of
the RTL and bench under ``build/reset``, synthesizes the copy and runs the 1.0 stage
scripts with the 1 GHz constraints in 1.0's outline, with 1.4's spare stage between
placement and the clock tree. The figures below compare it with 1.4's run s1 (run record
"Release 1.4 spare cells"), whose layout 1.5 keeps. All runs were made on eight threads
on 2026-12-22.

Runs
----

Run t0 signed off the first layout of the patched RTL (that of commit d078448), built
before the bench patch existed, with ``--record``. It came from ``make -n
signoff``, which runs every recipe line that names ``$(MAKE)`` and so ran the sign-off
line as well; its rows in ``runs/signoff.csv`` were taken back. Every layout, timing,
crossing, equivalence, DRC and LVS check passed. The bench was still 1.5's, which expects
the tap port to clear at edge e+2, so the bench and gate-level simulation failed in the
six runs that reset the core amid traffic, and coverage and mutants could not run.

Run t1 is the bench part of sign-off on the same RTL with the bench patch (``make
reset-bench`` and ``gatesim``): lock, design, bench (12 runs), coverage (100% of lines
and branches), mutants (30 of 30, and 19 of 20 in control, mutant 93 surviving as in 1.1
to 1.5) and gate-level simulation (24 runs) passed.

The bench patch's new case fails on the 1.5 RTL, at the first edge whose update 1.5
drops::

    BENCH FAIL t=1837000 edge=1837 edge 1837 (slot 1816): tap_valid 0 tap_data 000000000000, model 1 3ecc02bb3f60

and passes on 1.6, with the last taps of context 864 registered at edge c+3 after each of
the six resets::

    INFO rst_n 0.002 ns before edge 1834 for 31.3 ns amid one-context traffic: last taps f6f020f02 at edge 1839
    INFO rst_n 0.960 ns before edge 3914 for 47.1 ns amid one-context traffic: last taps fe30b0e45 at edge 3919

In scratch copies the bench also caught a late reset of three edges and one of five (the
latter only by the port check at every edge, since the read-back taps still match), a
tap port cleared with the core, and ``tap3_port`` alone cleared with the core. The same
case at ``ORDER`` = 2 passed on 1.6 and failed on 1.5 in a scratch copy; the bench itself
instantiates the default order only.

Layout
------

Synthesis gave 34,203 cells, 29 fewer than for the 1.5 RTL although four flops were
added. ``K_SAT``, its clamp flops and its synchronizer are six registers of the design
here, where 1.5 used six spare flops for them, and the last late-reset flop's ``QN``
drives one inverter and three NOR2 gates in the synthesized netlist.
The spare stage placed 666 spares in 31 islands (496 gates, 93 ``clk`` flops, 15 ``pclk``
flops in five islands, 62 tie cells), 1.65% of the 40,280 placed cells. Global routing
ended without overflow, detailed routing with no marker, and the router's own slacks
were +46.7 ps at SS and +10.2 ps of hold at FF.

Two pairs of coverage islands stand close together: cover_4 and cover_10 at (118, 44) um,
1.2 um apart, and cover_7 and cover_8 at (173, 46) um, 3.6 um apart. The stage places each
coverage island at the roomiest point within reach of the cell that is worst covered, so
two cells on either side of one open area can each pull an island into it. The layout
meets the spare rules with them, and the 42 spares of one island in each pair are more
than the rules need. ``flow/spares.tcl`` is also a stage of 1.4 and stays as it is.

The check of the placed design lists ``u_step_up/rst_n_late[0]`` in shift mode among the
endpoints that only the reset ports' ``set_max_delay`` times, beside the four
synchronizers' first flops. With ``test_mode`` held high the core reset is the raw pin
through the bypass, and that flop's ``D`` takes nothing else.

Figures
-------

=============================  ======================  ======================
figure                         1.4, run s1             1.6, release run
=============================  ======================  ======================
synthesized cells              34,352 (1.1 RTL)        34,203
placed cells                   39,858                  40,280
spares, islands                627, 29                 666, 31
sign-off setup, SS             +43.5 ps                +56.9 ps
shift setup, SS                +479.1 ps               +499.5 ps
sign-off hold, FF              +8.0 ps                 +10.1 ps
least output slack, SS         +190.9 ps               +178.1 ps
                               (``tap_data[23]``)      (``tap_data[15]``)
port registers, spread from    2.7 ps                  3.3 ps (7.8 ps at FF)
the mean arrival, SS
clock slew                     31.0 ps                 33.7 ps
``clk`` skew at the registers  8.5 ps                  9.3 ps
SLVT share of the cells        3.7%                    7.1%
power on the workload          101.3 mW                101.4 mW
leakage                        3.158 mW                3.170 mW
IR drop, VSS and VDD           1.14%, 1.02%            1.03%, 0.93%
wire length                    292,075 um              300,013 um
=============================  ======================  ======================

Power and IR drop are estimates on the abstract SRAM model and the limits' 2.5 mW per
macro. The worst drop moved from a cell in the south channel (1.4) to the stage-2 bank at
(98.5, 85.1) um.

Slack by path class at SS in the functional mode (``make spare-classes``, ``make
reset-classes``), with the endpoints under +100 ps:

==============================  ==================  ==================
class                           1.4, run s1         1.6, release run
==============================  ==================  ==================
step-up products                +43.5 ps, 33        +57.0 ps, 28
gradient shift and saturate     +43.9 ps, 52        +76.3 ps, 10
gradient squares                +68.0 ps, 14        +57.3 ps, 15
gradient k*S product            +68.0 ps, 33        +74.4 ps, 29
configuration fan-out           +72.9 ps, 7         +115 ps, 0
lattice products                +75.2 ps, 11        +80.9 ps, 10
merge loop                      +77.6 ps, 11        +103 ps, 0
resets                          +408 ps             +446 ps
crossings                       +794 ps             +806 ps
APB                             +5,430 ps           +5,429 ps
==============================  ==================  ==================

The late-reset flops and the unit's clear fall in the class ``resets``. The worst path is
still a step-up product from the merge register, and hold at FF is worst at a scan hop
into the merge stage's word registers (``merge_word[17]`` to ``word_q[8][2][11]``, +10.1
ps), with the SRAM inputs at +10 ps.

The layout with its spares marked (gates red, ``clk`` flops blue, ``pclk`` flops green,
tie cells black), as ``make reset-picture`` draws it:

.. image:: layout_reset.png

Checks
------

Besides sign-off, every own check passed on the 1.6 layout: the four-state run, scan
shift through all 8 chains (2,544 shifts), latency 21 and read-to-write distance 13 on
the synthesized and routed netlists, the proof of the synthesized netlist against the
RTL and the register-by-register proof of the final netlist, floorplan, clock, SLVT
share, views, ``check-sdc``, the spare checks on the placed and final layouts, the
outline (1,908 rows and 24 macro places equal to 1.0's) and the 194 LEF pins. The spare
checks failed as they should on the damaged copies of ``make check-spares-faults``: a
spare input on a register's net (1 finding), island mouth_south_1 removed (10 findings,
channel cells up to 58.9 um from every island) and spare flops with ``D`` off the tie
net (31 findings). The hazard island, which the 1.4 case removes, is covered by its
neighbours in 1.6.

Not run on 1.6: the missed-edge check, whose synchronizer models and monitor know
neither the ``K_SAT`` synchronizer nor the late clear, and the bench at other periods,
which repeats the 1.1 bench.

Release run
-----------

``make signoff`` in a fresh clone of commit b7428d2, with an empty ``build/``, built and
signed off 1.0, 1.2, 1.3, 1.4 and 1.6 in 91 minutes (5,477 s) on eight threads. Its
summary lines::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_reset: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 78 result lines of the project's own checks passed, the 17 of release 1.6 among them.
The ``--record`` runs of ``npa_900``, ``npa_1000`` and ``npa_spare`` left their rows in
``runs/signoff.csv`` unchanged, and ``npa_reset`` wrote its first rows, equal to run
t0's. The final DEFs of 1.2 to 1.4 kept the SHA-256 sums of the 1.4 record:

======================  ====================================================================
layout                  SHA-256 of the final DEF
======================  ====================================================================
1.2, ``build/g900``     dea2ef627f6dc85243f0fb5f7ba45fb99cf2ddc7641f716fdb9f69444033bf69
1.3, ``build/g1000``    03ffade3d8c51f177a3e4d3ac7909f8ba2b1bf79b63840dd7468b144ffe1a341
1.4, ``build/spare``    2569999f6a59563152b771954d682e778f341257dff8cb32a89f24b3ed2a32b2
1.6, ``build/reset``    030f33f89f5ab0dae9534ee1c6418da868bfff42c5d3efdb0b852d07d8c0be76
======================  ====================================================================

The ECO stage of 1.1 and the metal-only stage of 1.5 no longer run in ``make signoff``;
the release run of 1.5 (run record "Release 1.5 metal-only fix") built and signed off
them at commit adc3be6.
