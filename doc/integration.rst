npa integration notes
=====================

npa is a hard block in the read-channel strip, with one identical instance in each
read channel of the dual-actuator drive. The equalizer abuts the west edge, where the
detector's samples (``det_*``) arrive, and the detector's tap table lies across a
routing channel to the east (``tap_*``). APB comes in from the north, and clocks,
resets and scan from the south. The ports are described in the document "npa
interface", section "Ports".

Unless a row says otherwise, a figure comes from the release run, the ``make signoff``
of release 1.0 (SIGNOFF PASS), on the routed layout that ``make views`` turns into the
hand-off set. Figures marked as estimates rest on the abstract SRAM model.

============================  ========================================================
file                          contents
============================  ========================================================
``npa.gds``                   layout, with the 24 ``fakeregfile_128x64`` macros as
                              empty cells, since the kit has no drawn view of them
``npa.v``                     final netlist, flat, without supply ports or
                              physical-only cells
``npa.spef``                  parasitics of the final layout
``npa_func.sdc``              plain SDC, functional mode (``clk`` 1.25 ns, ``pclk`` 10 ns)
``npa_shift.sdc``             plain SDC, scan shift (both clocks 10 ns)
``npa.lef``                   abstract with the pin order described below
``npa_SS.lib``, TT, FF        timing models at SS, TT and FF, functional mode
``npa_shift_SS.lib``, TT, FF  timing models at SS, TT and FF, scan shift
``npa_scan_chains.txt``       scan chains and the order of their flops
============================  ========================================================

The port delays in both SDC files name the internal register clock pin nearest the
mean clock arrival (``-reference_pin``), so they serve to time the block with its own
netlist and SPEF. Each file opens with its case analysis and exceptions and the reason
for each. ``make check-sdc`` reads them with only the hand-off netlist, SPEF and the
kit's Liberty, and finds every port path's slack within 3 ps of sign-off's.

Outline and pins
----------------

The die (the LEF's ``SIZE``, origin at 0 0) is 232.632 x 104.760 um, and the core
is 228.312 x 100.440 um, 2.16 um in from each edge. The LEF has class ``BLOCK`` and 192
signal pins, listed below in R0 in their order along each edge, bus bits LSB first.

=====  =====  ======================================================  ====================  =====
edge   layer  pins, in order                                          centres (um)          pitch
=====  =====  ======================================================  ====================  =====
west   M4     south to north: ``det_valid``, ``det_noise[0..31]``,    y 42.060 to 61.740    0.480
              ``det_nrz[0..3]``, ``det_set[0..4]``
east   M4     south to north: ``tap_valid``, ``tap_data[0..45]``      y 40.860 to 62.940    0.480
north  M5     west to east: ``apb_psel``, ``apb_penable``,            x 9.708 to 49.068     0.480
              ``apb_pwrite``, ``apb_paddr[0..11]``,
              ``apb_pwdata[0..31]``, ``apb_prdata[0..31]``,
              ``apb_pready``, ``apb_pslverr``, ``pclk``, ``presetn``
south  M5     west to east: ``rst_n``, ``scan_en``, ``test_mode``,    x 112.092 to 119.388  0.384
              ``scan_in[0..7]``, ``clk``, ``scan_out[0..7]``
=====  =====  ======================================================  ====================  =====

``clk`` sits at the centre of the south edge (x = 116.316 um). Every pin shape is
24 x 84 nm and touches the edge, with its centre on the kit's M4 or M5 tracks (48 nm
pitch, 12 nm offset) counted from the block origin. An origin on a multiple of 48 nm
keeps the pins on the top's tracks in every orientation.

Orientation
~~~~~~~~~~~

Every timing and IR figure holds in all four orientations. What changes is which
neighbour each edge faces:

===========  =============  =============  ========================================================
orientation  ``det_*`` at   ``tap_*`` at   other effects
===========  =============  =============  ========================================================
R0           west           east           as in the table above
MX           west           east           APB south, clocks and scan north. West and east orders run
                                           north to south, and both pin bands move up by 0.96 um
                                           (west y 43.020 to 62.700, ``det_valid`` at the top)
MY           east           west           north and south orders run east to west, ``clk`` stays
                                           at the centre
R180         east           west           both of the above
===========  =============  =============  ========================================================

Only R0 and MX keep the detector pins toward the equalizer and the tap pins toward
the tap table in a channel laid out as above. A channel built as the mirror image of
it (equalizer to the east) takes MY or R180, and the abutting equalizer must then follow
the reversed bit order. MY and R180 also shift the supply straps (see below). The LEF
declares ``SYMMETRY X Y``: the block may be mirrored but not turned by 90 degrees,
because its pins sit on the tracks of M4 and M5 in their own directions.

Power
-----

``VDD`` and ``VSS`` are pins on M9 alone: eleven vertical straps each, 1.6 um wide,
running the full height of the die (y = 0 to 104.760 um), so that the top's M9 straps
on the same tracks continue them across the north and south edges. In R0 their left edges are at x = 5.36 + 21.6 k um for
``VSS`` and x = 8.56 + 21.6 k um for ``VDD`` (k = 0 to 10). In MY and R180 they become
x = 6.472 + 21.6 k for ``VDD`` and 9.672 + 21.6 k for ``VSS``. The top must feed all 22
straps, because the drop below was computed with ideal supplies at every one of them.

The block's own grid, as the power-grid script builds it:

=====  =========================================  ========  ========
layer  use                                        width um  pitch um
=====  =========================================  ========  ========
M1/M2  rails along the cell rows                  0.018     row
M5     straps over cells, and over each macro     0.120     5.40,
       onto its M4 supply bars                              2.16
M6     straps                                     0.288     5.40
M7     stripes joining M6 to M8 (11.6% of the     0.544     10.80
       M7 tracks)
M8     mesh                                       1.600     21.60
M9     mesh and block pins                        1.600     21.60
=====  =========================================  ========  ========

Static IR drop (estimate, the release run) at the typical 0.70 V with the workload's 81.9 mW,
61.9 mW of it in the macros:

=====  ========  =========  ==================  ===========================
rail   drop      of 0.70 V  share of 3% limit   left for the top's own drop
=====  ========  =========  ==================  ===========================
VDD    5.71 mV   0.82%      27%                 2.18% (15.3 mV)
VSS    6.30 mV   0.90%      30%                 2.10% (14.7 mV)
=====  ========  =========  ==================  ===========================

Both rails are worst at the stage-2 macro ``u_store/g_stage[1].g_bank[2].u_ram/u_macro``
(north row, near 98.5, 85 um). The top's own drop down to the M9 pins adds to these,
so it must stay within the last column.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. The port budgets in the document
"npa interface", section "Ports", count from the mean clock arrival at the block's
registers, so the top balances the clock of its own port registers (the equalizer's
launch flops, the tap table's capture flops and the APB side) to that arrival. The release run
gives the mean arrival, with the SDC's BUFx2 driver on each clock port, and the largest
offset of a port register from it (103 registers on ``clk``, limit 62.5 ps, and 119 on
``pclk``, limit 500 ps):

======  ==========  ==========  ===========  ===========
corner  clk mean    clk port    pclk mean    pclk port
        arrival     offset      arrival      offset
======  ==========  ==========  ===========  ===========
SS      217.1 ps    1.9 ps      134.1 ps     2.1 ps
TT      160.6 ps    2.2 ps      100.8 ps     1.4 ps
FF      128.6 ps    2.6 ps      82.1 ps      1.5 ps
======  ==========  ==========  ===========  ===========

The ``clk`` skew over the block's own registers (macros excluded) is 8.9 ps, and the
worst clock-pin slew is 31.9 ps at TT (release run). For example, at SS the samples must reach
the ``det_*`` pins within 560 ps of the ``clk`` edge reaching the block's registers,
217 ps after the ``clk`` pin. Equalizer flops clocked at that same moment have the
whole 560 ps for clock-to-output and wire. Clocking them later takes the difference
out of the 560 ps, and clocking them earlier costs hold, because the minimum input
delay is 0 ps.

The timing models carry the tree as clock-tree arcs without the port driver and the
derates, so they read lower (``npa_SS.lib``: 169 to 191 ps for a sharp ``clk`` edge).

The bounds below act inside the block. They are in both SDC files, but not in the
timing models:

========================  ========================  =========  ==========  ===========
from                      to                        func       shift       hold
========================  ========================  =========  ==========  ===========
``pclk`` registers        ``clk`` registers         1250 ps    1250 ps     not checked
``clk`` registers         ``pclk`` registers        1250 ps    1250 ps     not checked
``rst_n``, ``presetn``    their synchronizers       1250 ps    5000 ps     not checked
========================  ========================  =========  ==========  ===========

Each is a ``set_max_delay -ignore_clock_latency``. A flat top-level run must keep
them, which ``set_clock_groups`` between ``clk`` and ``pclk`` would not.

Resets and test mode
--------------------

Both resets are active low and asynchronous to both clocks, and each passes a
two-flop synchronizer in each domain for assertion and release alike. The document
"npa interface", sections "Resets" and "Test mode", gives the full behaviour. The
numbers the top needs are:

====================  ====================================================================
item                  value
====================  ====================================================================
minimum pulse         three ``pclk`` cycles (30 ns), for either reset
``rst_n`` asserted    core registers clear two ``clk`` edges after the first edge that
                      samples it low
``rst_n`` released    ``det_*`` discarded until the configuration is loaded again
                      (``STATUS.READY``)
``presetn`` released  ``apb_pready`` low until its synchronizer releases (up to three
                      wait states)
``test_mode`` = 1     synchronizers bypassed, each reset acts at the next edge of each
                      clock (0 in functional mode)
====================  ====================================================================

Scan
----

All 8,750 flops are on eight chains, and no chain crosses a clock domain.

=====  =====  ===============  ================  ======
chain  clock  input            output            length
=====  =====  ===============  ================  ======
0..6   clk    ``scan_in[N]``   ``scan_out[N]``   1197
7      pclk   ``scan_in[7]``   ``scan_out[7]``   371
=====  =====  ===============  ================  ======

In ``npa_scan_chains.txt``, after two comment lines, each chain has a line
``chain N CLOCK scan_in[N] scan_out[N] LENGTH`` followed by its flops in shift order,
``flop N POSITION INSTANCE``. Position 0 is the flop that ``scan_in[N]``
feeds through buffers, and position LENGTH - 1 drives ``scan_out[N]`` with no further
inversion::

    chain 7 pclk scan_in[7] scan_out[7] 371
    flop 7 0 u_apb/rb[0][28]$_SDFFE_PP0P_
    ...
    flop 7 370 u_apb/rb[0][21]$_SDFFE_PP0P_

Every scan flop is an ``SDFHx`` cell, which has only a ``QN`` output, and each flop's
scan input takes the previous flop's ``QN``. The data therefore inverts at every
stage. A bit applied at ``scan_in[N]`` before a shift edge reaches ``scan_out[N]``
after LENGTH shift edges, counting that edge, and comes out inverted when LENGTH is
odd. All eight lengths are odd, so every chain delivers the complement: a bit applied
before the first edge of chain 7 appears inverted after the 371st edge. After a full
load, the flop at position p holds the bit applied before shift edge LENGTH - 1 - p
(counted from 0), inverted p times. The project's scan shift test expects exactly this.

In shift mode ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and ``presetn`` are held
high, and both clocks run at 100 MHz. The scan ports are budgeted at 3.0 ns input and
output delay in shift and 0.5 ns in functional mode, from the mean arrival of their
chain's clock. Note that ``scan_out`` follows the last flop of each chain, so it
toggles in functional mode too.

Timing models
-------------

Each model is written from one mode's SDC at one corner, in a session of its own,
because with several corners loaded every model took the slow clock-to-output. It
holds the port arcs only (setup and hold, clock-to-output, the clock-tree arcs, and
minimum period and pulse width on both clocks). It leaves out:

* the SDC's derates and ``set_driving_cell``, which the top applies itself;
* the bounds between ``clk`` and ``pclk`` and from the resets;
* the shift mode in ``npa_CORNER.lib``: ``scan_en`` and ``test_mode`` carry no arcs.
  ``npa_shift_CORNER.lib`` is written the same way from ``npa_shift.sdc``, with both
  held at 1 and both clocks at 10 ns, so its arcs are those of scan shift;
* ``apb_paddr[1:0]``, which the block does not read.

The functional models have no check on ``rst_n`` or ``presetn`` against either clock,
because in functional mode the synchronizers take either reset at any time. The bound
of the reset wires therefore stays with the top. It is one core period from each pin to
its synchronizers, which is 1250 ps in releases 1.0 and 1.1, 1111 ps in 1.2 and 1000 ps
in 1.3, given as ``set_max_delay -ignore_clock_latency`` in ``npa_func.sdc``. A flat
run takes it from there, and a run on the models must bound the reset wires to the two
pins with its own constraint.

The shift models keep the setup arcs of both resets against ``clk`` and ``pclk``,
because ``test_mode`` bypasses the synchronizers and the resets reach the flops
directly. They have no hold arc on the resets, since the SDC's false hold path from the
reset pins applies in shift mode too.

The macros have a typical timing view only, which the SDC derates by 10%, and their
Liberty gives clock-pin energy alone, to which sign-off adds 2 mW per macro. Every
figure that involves them is an estimate: macro read and write timing, the hold margin at the
macro inputs, power and IR drop. The release run gives setup slack +134.1 ps at SS and hold
slack +10.9 ps at FF in functional mode.

Routing over the block
----------------------

The block routes its signals on M2 to M7 (the release run found no signal wire on M8 or M9), and
its grid uses M1, M2 and M5 to M9. The LEF obstructs M1 to M9 over the whole outline
apart from the pins, so the top routes no signal across the block. The top's M9
supply straps may cross the block only on the tracks of its supply pins, which they
then join, at x = 5.36 + 21.6 k um (``VSS``) and 8.56 + 21.6 k um (``VDD``) in R0. The
top's M8 straps stop at the block's edges.

Release 1.1
-----------

Release 1.1 changes only the command handshake: a ``COMMAND`` write now ends with
OKAY exactly when the command finished, also when a core reset falls during it, and a
core reset ends it within eight ``pclk`` cycles (document "npa interface", section
"Commands"). Software can therefore take PSLVERR after a core reset as "repeat the
command" and OKAY as done, with ``RB*`` valid for a readback.

The 1.1 hand-off set is written from the ECO layout to ``build/eco/views/``, with the
same files as 1.0. Outline, pins, pin order, supply pins, macro places and every cell
of 1.0 but the 19 that the ECO replaced are unchanged, and ``make eco-lef-pins`` finds
the pin sections of the two LEFs equal, so a top floorplanned with the 1.0 abstract
takes the 1.1 views as they are. Scan chain 7 (``pclk``) has 374 flops, the three
flops of the new core-reset wait counter (``u_apb/reset_wait``) at positions 73, 220
and 221; the other chains are as in 1.0. The timing figures above hold for 1.1 as
well: its release run gives the same setup and hold slack, and ``make check-sdc`` on
the 1.1 views finds every port path within 1.6 ps of sign-off's.

Release 1.2, 900 MHz grade
--------------------------

Release 1.2 is the 1.1 function laid out again for ``clk`` at 900 MHz (1.111 ns), for the
3.6 Gb/s channel. It drops into the same slot as 1.0 and 1.1: ``make g900-outline`` finds
its die area, rows and the 24 macros' places equal to 1.0's, and ``make g900-lef-pins``
finds the pin sections of the two LEFs equal, so the pin table, the orientations and the
supply straps above hold unchanged. The cells inside differ throughout, so the grade has a
hand-off set of its own, written to ``build/g900/views/`` with the same file names.
Figures in this section come from the release 1.2 run, ``make signoff`` in a fresh clone
of commit 367bdd9, which gave the same figures as sign-off run g2 of ``npa_900`` (run
record "Release 1.2 at 900 MHz").

What differs for the chip team:

=====================  ===================================================================
item                   release 1.2
=====================  ===================================================================
``clk``                1.111 ns in ``npa_func.sdc``; ``pclk`` 10 ns, and both clocks 10 ns
                       in ``npa_shift.sdc``, as before
port budgets           unchanged in absolute terms (560 ps, 625 ps, 4.0 ns), so the
                       block's own share shrinks by 139 ps on ``det_*`` and ``tap_*``
bounds inside          1111 ps for ``pclk`` to ``clk``, ``clk`` to ``pclk`` and the
                       resets in functional mode (1250 ps in 1.0); ``pclk`` to ``clk`` and
                       back 1111 ps in shift mode too, the resets 5000 ps there
setup, hold            +92.3 ps at SS, +11.8 ps at FF (functional mode)
scan chains            eight chains; 0 to 6 hold 1,197 flops each, chain 7 (``pclk``) 374,
                       in another order than 1.1's: take ``npa_scan_chains.txt`` of the
                       grade
timing models          ``npa_SS.lib``, TT and FF of the grade, written from its functional
                       SDC one corner a session, with the same contents and omissions as
                       above; their arcs are the grade's and not 1.0's
power                  91.6 mW on the workload at 1.111 ns, 69.0 mW of it in the macros
                       (2.25 mW each as the specification scales it, plus their Liberty
                       clock-pin energy), leakage 3.1 mW; estimate
=====================  ===================================================================

Mean clock arrival at the registers and the largest offset of a port register from it,
with the SDC's BUFx2 driver on each clock port (103 registers on ``clk``, limit 55.6 ps at
1.111 ns, and 118 on ``pclk``):

======  ==========  ==========  ===========  ===========
corner  clk mean    clk port    pclk mean    pclk port
        arrival     offset      arrival      offset
======  ==========  ==========  ===========  ===========
SS      193.9 ps    1.6 ps      136.0 ps     1.5 ps
TT      148.2 ps    3.1 ps      102.6 ps     1.5 ps
FF      122.4 ps    4.3 ps      83.8 ps      1.7 ps
======  ==========  ==========  ===========  ===========

The ``clk`` skew over the block's registers is 10.2 ps (sign-off's figure), and the worst
clock-pin slew 32.8 ps at TT.

Static IR drop (estimate) at 0.70 V with the workload's 91.6 mW:

=====  ========  =========  ==================  ===========================
rail   drop      of 0.70 V  share of 3% limit   left for the top's own drop
=====  ========  =========  ==================  ===========================
VDD    6.46 mV   0.92%      31%                 2.08% (14.5 mV)
VSS    7.12 mV   1.02%      34%                 1.98% (13.9 mV)
=====  ========  =========  ==================  ===========================

Both rails are again worst at ``u_store/g_stage[1].g_bank[2].u_ram/u_macro``. A top that
was planned with 1.0's share (2.10% on ``VSS``) keeps 0.12 points less for its own drop
at the grade.

Release 1.3, 1 GHz grade
------------------------

Release 1.3 is the 1.1 function laid out again for ``clk`` at 1 GHz (1.0 ns), for the
4.0 Gb/s channel. It drops into the same slot as the earlier releases: ``make
g1000-outline`` finds its die area, rows and the 24 macros' places equal to 1.0's, and
``make g1000-lef-pins`` finds the pin sections of the two LEFs equal, so the pin table,
the orientations and the supply straps above hold unchanged. The cells inside differ
throughout, so the grade has a hand-off set of its own, written to ``build/g1000/views/``
with the same file names. Figures in this section come from sign-off run h1 of
``npa_1000`` (run record "Release 1.3 at 1 GHz"). The release 1.3 run, ``make signoff``
in a fresh clone of commit 3575247, gave the same figures.

What differs for the chip team:

=====================  ===================================================================
item                   release 1.3
=====================  ===================================================================
``clk``                1.0 ns in ``npa_func.sdc``. ``pclk`` stays at 10 ns, and both
                       clocks at 10 ns in ``npa_shift.sdc``
port budgets           unchanged in absolute terms (560 ps, 625 ps, 4.0 ns), so the
                       block's own share shrinks by 250 ps on ``det_*`` and ``tap_*``
                       against 1.0
bounds inside          1000 ps for ``pclk`` to ``clk``, ``clk`` to ``pclk`` and the resets
                       in functional mode. In shift mode the two crossings keep 1000 ps and
                       the resets 5000 ps
setup, hold            +45.6 ps at SS, +10.0 ps at FF (functional mode)
scan chains            eight chains, 0 to 6 with 1,197 flops each and chain 7 (``pclk``)
                       with 374, in another order than 1.1's and 1.2's. Take
                       ``npa_scan_chains.txt`` of the grade
timing models          six models written from the grade's own SDCs, one corner a
                       session. ``npa_SS.lib``, TT and FF (functional) have no check on
                       ``rst_n`` or ``presetn``, and ``npa_shift_SS.lib``, TT and FF keep
                       the setup arcs of both resets against ``clk`` and ``pclk``. Their
                       arcs are the grade's and not 1.0's
power                  102.2 mW on the workload at 1.0 ns, 76.1 mW of it in the macros
                       (2.5 mW each, the specification's 2 mW scaled to 1 GHz, plus their
                       Liberty clock-pin energy), leakage 3.2 mW, an estimate
=====================  ===================================================================

Chains 0 to 6 have an odd length and deliver the complement of the bit applied, as
described above. Chain 7 has an even length, so it delivers the bit as applied. The
project's scan shift test expects exactly this of the grade's final netlist.

Mean clock arrival at the registers and the largest offset of a port register from it,
with the SDC's BUFx2 driver on each clock port (103 registers on ``clk``, limit 50 ps at
1.0 ns, and 119 on ``pclk``):

======  ==========  ==========  ===========  ===========
corner  clk mean    clk port    pclk mean    pclk port
        arrival     offset      arrival      offset
======  ==========  ==========  ===========  ===========
SS      179.2 ps    3.1 ps      132.9 ps     1.7 ps
TT      135.5 ps    2.4 ps      100.2 ps     1.4 ps
FF      111.5 ps    2.1 ps      81.8 ps      1.3 ps
======  ==========  ==========  ===========  ===========

The ``clk`` skew over the block's registers is 10.2 ps (sign-off's figure), and the
project's clock check finds 9.9 ps over the 8,379 ``clk`` registers, with 200.8 ps of
latest insertion. The worst clock-pin slew is 25.0 ps at TT. The grade's ``npa_SS.lib``
gives 147 to 169 ps of clock-tree arc for a sharp ``clk`` edge.

Static IR drop (estimate) at 0.70 V with the workload's 102.2 mW:

=====  ========  =========  ==================  ===========================
rail   drop      of 0.70 V  share of 3% limit   left for the top's own drop
=====  ========  =========  ==================  ===========================
VDD    7.20 mV   1.03%      34%                 1.97% (13.8 mV)
VSS    7.52 mV   1.07%      36%                 1.93% (13.5 mV)
=====  ========  =========  ==================  ===========================

Unlike the earlier releases, both rails are worst in the south-centre gap between banks
1 and 3, where ``clk`` enters: ``VDD`` at the root buffer of the ``clk`` tree (113.0,
27.8 um) and ``VSS`` at a context-store cell next to it (120.2, 35.6 um). The stage-2
macro that was worst before sees 6.5 mV and 7.2 mV. A top that was planned with 1.0's
share (2.10% on ``VSS``) keeps 0.17 points less for its own drop at this grade.

Release 1.4, spare cells
------------------------

Release 1.4 is release 1.3 with 627 spare cells in 29 islands, the base on which later
fixes change only metal and vias. It drops into the same slot: ``make spare-outline``
finds its die area, rows and macro places equal to 1.0's and ``make spare-lef-pins`` its
194 pins, so the pin table, orientations and supply straps above hold. Its hand-off set
is written to ``build/spare/views/`` with the same file names. Figures in this section
come from sign-off run s1 of ``npa_spare`` (run record "Release 1.4 spare cells").

=====================  ===================================================================
item                   release 1.4
=====================  ===================================================================
``clk``                1.0 ns, as in 1.3, with the same port budgets
setup, hold            +43.5 ps at SS, +8.0 ps at FF (functional mode)
scan chains            chains 0 to 6 with 1,209 to 1,212 flops and chain 7 (``pclk``)
                       with 392, spare flops included. Take ``npa_scan_chains.txt`` of
                       this release
timing models          written from the 1 GHz constraints, one corner a session, with the
                       reset arcs as in 1.3
power                  101.3 mW on the workload at 1.0 ns, 76.1 mW of it in the macros,
                       leakage 3.2 mW, an estimate
IR drop                1.14% (8.0 mV) on ``VSS`` and 1.02% on ``VDD``, an estimate, so the
                       top keeps 1.86% for its own drop
=====================  ===================================================================

Chains 0 to 6 now differ in length, so check each chain's parity in the chain file
before a pattern is written.

Spare map
~~~~~~~~~

Every island holds two NAND2x2, two NOR2x2, one AND2x2, one OR2x2, one AO21x2, one
OA21x2, two AO22x2, one XOR2x2, four INVx2, one BUFx4f, three ``clk`` scan flops and a
TIELOx1 and TIEHIx1 (``spare_ISLAND_TIELOx1_0`` and ``spare_ISLAND_TIEHIx1_0``).
Islands marked ``pclk`` also hold three ``pclk`` scan flops. Centres are the mean place
of the island's cells in um, from ``spares.rpt`` of run s1.

=====================  ===============  ====  ======================================
island                 centre           pclk  serves
=====================  ===============  ====  ======================================
input_selector         (9.1, 38.9)            input selector, channel west of bank 0
mouth_south_1          (42.3, 38.9)           stage-1 bank channel
hazard                 (69.5, 38.9)           hazard logic, stage-1 bank channel
mouth_south_3          (96.8, 38.9)           stage-1 bank channel
stage_2                (114.0, 38.9)          stage-2 datapath, centre channel
mouth_south_5          (151.3, 39.0)          stage-3 bank channel
mouth_south_6          (167.5, 38.9)          stage-3 bank channel
mouth_south_7          (189.7, 38.8)          stage-3 bank channel
mouth_south_8          (221.9, 38.9)          channel east of stage-3 bank
mouth_north_9          (53.6, 65.2)     yes   stage-2 bank channel, APB side
mouth_north_10         (96.7, 65.2)     yes   stage-2 bank channel
merge                  (119.0, 65.2)          merge and history
mouth_north_12         (148.3, 65.1)          stage-2 bank channel
mouth_north_13         (162.5, 65.2)    yes   stage-2 bank channel, readback
stage_1                (34.0, 62.6)           stage-1 lattice and gradient
stage_3                (196.2, 52.4)          stage-3 datapath
step_up_tap_outputs    (221.7, 65.5)          step-up conversion and tap outputs
control                (72.9, 60.5)           core control
apb                    (45.6, 82.3)     yes   APB registers
cover_0                (193.8, 95.0)          north-east corner
cover_1                (10.0, 94.5)           north-west corner
cover_2                (13.6, 74.7)           north-west corner
cover_3                (56.8, 44.9)           band, stage 1
cover_4                (203.4, 44.5)          band, stage 3
cover_5                (26.1, 96.5)     yes   north-west corner
cover_6                (183.7, 83.4)    yes   north-east corner
cover_7                (49.0, 91.8)           north-west corner
cover_8                (143.6, 62.2)          band, stage 2 and merge
cover_9                (217.5, 93.2)          north-east corner
=====================  ===============  ====  ======================================

``make find-spare CELL=NAND2x2 AT="110 50"`` lists the free spares of a cell, nearest
first (for a flop, add ``DOMAIN=clk`` or ``DOMAIN=pclk``)::

    find_spare: 58 free NAND2x2 spares, nearest to (110, 50) first
    find_spare: spare_stage_2_NAND2x2_0                  island stage_2              at ( 112.91,  39.55) um,  13.4 um away

Metal-only fix on this base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix is a stage script on the routed 1.4 database, like the 1.1 ECO, with its RTL change
as a patch in a folder of its own. Release 1.5 (below) was made this way, and the steps
here are the ones it used:

1. Write the RTL patch so that each new register has exactly one spare flop to hold it,
   with its own value (a spare flop has ``QN`` only, so an inverter follows where the
   true value is needed). Qualify every new event with the slot's valid bit: an idle
   cycle carries whatever the datapath holds, and sign-off's gate-level simulation from
   random starts shows such a flag at once.
2. Find the nets that the fix reads in the routed netlist. Synthesis keeps registers by
   name, but a signal of the RTL such as a clamp may have no net of its own. Simulate the
   candidate cones with random values and compare them with the RTL's meaning, and name
   each net by its driver pin. The register-by-register proof confirms the choice later.
3. Map the added logic onto spare types only, since no cell may be added, moved or
   resized. Where the tapped nets lie far apart, register beside each tap first, because
   the distance rule's detour (about 150 ps at 100 um) does not fit at 1 GHz.
4. Pick the spares by query, nearest to the pin they serve (``make find-spare``, or the
   same query in the stage).
5. In the stage, clear the dont-touch marks of the spares used and of their island's tie
   net, since the database refuses to disconnect a dont-touch pin, and set them again
   afterwards. Move each used input from the tie net to its new net, connect the outputs,
   and for a spare flop move only ``D``. Clock, scan enable and chain stay as they are.
6. Set the routing layers before the first global route, to the lowest top layer that
   the macro pins allow (M4). Layers set after it let the incremental route take the
   fix's nets up to M6 and disturb two other nets. Then ``global_route
   -start_incremental``, the edits, ``global_route -end_incremental``,
   ``odb::dbWire_destroy`` on every net whose pins changed (tie nets and tapped nets
   included) and ``detailed_route``. For 39 nets this took 3 s and touched no other net.
   Every new pin needs a V1 via, so M1 and V1 change with any fix.
7. Sign off with a configuration that includes the 1 GHz limits, freezes ``base_layers``,
   ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``
   against ``build/spare/pnr/7_final.def``, and lists every layer the fix leaves alone
   under ``layers``. Name the synchronizer's first flop, a spare, in its ``[[crossing]]``.
   Prove the fixed netlist against the patched RTL with the list of used spares, run the
   spare check with that list, and compare the GDS with 1.4's layer by layer
   (``make metal-layers``).

Release 1.5, saturation flag
----------------------------

Release 1.5 is release 1.4 with ``STATUS`` bit 3 (``K_SAT``, see the interface document)
wired in from 19 of its spares, on metal and vias only. Cells, fill, ports, pins, the
outline, the clock tree and the scan chains are those of 1.4, so the pin table,
orientations, supply straps and chain file of 1.4 hold. Its hand-off set is written to
``build/metal/views/``. Figures in this section come from sign-off run m3 of
``npa_metal`` (run record "Release 1.5 metal-only fix").

=====================  ===================================================================
item                   release 1.5
=====================  ===================================================================
changed masks          M1, V1, M2, V2, M3, V3 and M4; V4, M5 and all above are 1.4's
                       (``make metal-layers`` on the two GDS files)
base layers            unchanged: no cell added, removed, moved or resized (sign-off's
                       ``frozen`` check)
setup, hold            +43.5 ps at SS, +8.0 ps at FF (functional mode), as in 1.4
scan chains            1.4's chains and chain file, the six used spare flops included
power, IR drop         101.3 mW on the workload, 1.14% on ``VSS``, as in 1.4, estimates
=====================  ===================================================================

The used spares, by island:

=====================  ===============================================================
island                 spares used by the fix
=====================  ===============================================================
apb                    AND2x2_0, NAND2x2_1, OA21x2_0, INVx2_0, INVx2_1, SDFHx1_clk_2,
                       SDFHx1_pclk_1, SDFHx1_pclk_2
cover_4                NOR2x2_0, SDFHx1_clk_1
cover_5                OA21x2_0
cover_6                NOR2x2_0, NAND2x2_1, SDFHx1_clk_0
cover_7                OR2x2_0
mouth_north_9          NOR2x2_0, SDFHx1_clk_0
mouth_south_5          OR2x2_0
stage_2                OR2x2_0
=====================  ===============================================================

The other 608 spares stay free. Every island keeps at least one spare of each type,
except for the AND2x2 and OA21x2 of apb, the OA21x2 of cover_5 and the OR2x2 of cover_7,
mouth_south_5 and stage_2. A neighbouring island holds each of these within 20 um.
``make find-spare`` at commit adc3be6 queries 1.4's database, so a fix on 1.5 skips the
spares listed above.

Release 1.6, tap updates across a core reset
--------------------------------------------

Release 1.6 is the 1.5 RTL with the tap updates of every landed write kept across a
core reset, laid out afresh at 1 GHz with its own spares. It drops into the same slot:
``make reset-outline`` finds its die area, rows and macro places equal to 1.0's and
``make reset-lef-pins`` its 194 pins, so the pin table, orientations and supply straps
above hold. Its hand-off set is written to ``build/reset/views/``. Figures in this section
come from ``npa_reset`` in the release run of commit b7428d2 (run record "Release 1.6
tap updates across a core reset").

=====================  ===================================================================
item                   release 1.6
=====================  ===================================================================
``clk``                1.0 ns, as in 1.3 to 1.5, with the same port budgets
setup, hold            +56.9 ps at SS, +10.1 ps at FF (functional mode)
tap port after         updates of the slots that wrote before the reset leave up to edge
``rst_n``              e+5, and the port is 0 from e+6 (e+3 and e+4 in test mode)
scan chains            chains 0 to 6 with 1,204 to 1,222 flops and chain 7 (``pclk``)
                       with 391, spare flops included. Take ``npa_scan_chains.txt`` of
                       this release, since the layout is new
power                  101.4 mW on the workload at 1.0 ns, 76.1 mW of it in the macros,
                       leakage 3.2 mW, an estimate
IR drop                1.03% (7.2 mV) on ``VSS`` and 0.93% on ``VDD``, an estimate, so the
                       top keeps 1.97% for its own drop
=====================  ===================================================================

The detector must keep taking ``tap_*`` while ``rst_n`` is low, up to edge e+5 after its
fall, or it drops the updates that 1.6 now sends.

Spare map of 1.6
~~~~~~~~~~~~~~~~

Every island holds the mix of 1.4, and the five islands marked ``pclk`` also hold three
``pclk`` scan flops, 666 spares in all. Centres are the mean place of the island's cells
in um, from ``spares.rpt`` of the release run. No spare is used yet, and ``make
find-spare`` queries this layout.

=====================  ===============  ====  ======================================
island                 centre           pclk  serves
=====================  ===============  ====  ======================================
input_selector         (9.1, 38.9)            input selector, channel west of bank 0
mouth_south_1          (41.3, 38.9)           stage-1 bank channel
mouth_south_2          (69.5, 39.0)     yes   stage-1 bank channel
hazard                 (80.8, 38.9)           hazard logic, stage-1 bank channel
stage_2                (109.1, 38.9)          stage-2 datapath, centre channel
mouth_south_5          (151.3, 38.9)          stage-3 bank channel
mouth_south_6          (162.5, 38.9)          stage-3 bank channel
mouth_south_7          (193.8, 39.0)          stage-3 bank channel
mouth_south_8          (221.9, 38.9)          channel east of stage-3 bank
control_apb            (53.5, 65.1)     yes   core control and APB registers
mouth_north_10         (96.8, 65.2)     yes   stage-2 bank channel
merge                  (121.1, 65.0)          merge and history
mouth_north_12         (150.3, 65.1)          stage-2 bank channel
mouth_north_13         (162.5, 65.1)          stage-2 bank channel
stage_1                (29.5, 55.6)           stage-1 lattice and gradient
stage_3                (194.4, 62.6)          stage-3 datapath
step_up                (224.4, 79.4)          step-up conversion
tap_outputs            (221.8, 54.3)          tap outputs
cover_0                (10.4, 94.5)           north-west corner
cover_1                (182.9, 95.7)          north-east corner
cover_2                (40.6, 92.3)     yes   north-west corner, APB side
cover_3                (7.0, 73.4)            west edge
cover_4                (118.9, 44.2)          band, stage 2
cover_5                (140.4, 59.3)    yes   band, stage 2 and readback
cover_6                (62.8, 41.9)           band, stage 1
cover_7                (174.4, 47.7)          band, stage 3
cover_8                (172.0, 45.1)          band, stage 3
cover_9                (218.0, 96.2)          north-east corner
cover_10               (117.8, 44.7)          band, stage 2
cover_11               (199.8, 93.0)          north-east corner
cover_12               (144.1, 58.6)          band, stage 2 and merge
=====================  ===============  ====  ======================================

The steps under "Metal-only fix on this base" hold for 1.6, with 1.6's routed database
(``build/reset/pnr/7_final``) and sign-off parasitics as the start. Those steps ran for
1.5 through ``flow/metal.tcl``, which works on 1.4's database and is no longer built.
