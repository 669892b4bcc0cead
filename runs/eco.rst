Release 1.1 ECO
===============

Release 1.0 answered a ``COMMAND`` write with PSLVERR when a core reset fell between
the command's end and the acknowledge's arrival on the APB side, although the command
had finished. Release 1.1 changes the command handshake (specification, "Release 1.1:
command outcome across a core reset") as a functional ECO on the routed 1.0 database.
The 1.0 RTL, bench and flow scripts are unchanged, and ``make`` still builds the 1.0
layout, which ``make signoff`` signs off first.

Cause and fix
-------------

The core cleared its acknowledge one or two ``clk`` cycles after its own reset, and a
pulse that short can fall between two ``pclk`` edges, while the APB side ended the
write on ``CORE_RESET`` alone. A second case had the same result: the last
initialization word lands at the edge where the core reset acts, but the acknowledge
flop was cleared at that edge instead of set. With the bench's new check (OKAY exactly
when the command finished), the 1.0 RTL gives these wrong responses in the review run's
sweeps::

    INFO rst_n across initialize-set: 76 trials, 14 OKAY (positions 21 to 44), 62 pslverr, 21 finished (positions 15 to 44), 7 responses wrong
    INFO rst_n across initialize-all: 5 trials, 2 OKAY (positions 18 to 24), 3 pslverr, 3 finished (positions 15 to 24), 1 responses wrong
    INFO rst_n across readback: 48 trials, 14 OKAY (positions 22 to 44), 34 pslverr, 21 finished (positions 15 to 44), 7 responses wrong

The 1.0 README counted 5 of 76 with the older one-way check. In 1.1 the core keeps
its acknowledge through its own reset and still raises it at the reset's edge, and the
APB side waits four ``pclk`` edges after ``CORE_RESET`` before it ends the write with
PSLVERR. On the patched RTL every sweep position gives the right response::

    INFO rst_n across initialize-set: 76 trials, 21 OKAY (positions 15 to 44), 55 pslverr, 21 finished (positions 15 to 44), 0 responses wrong
    INFO rst_n across initialize-all: 5 trials, 3 OKAY (positions 15 to 24), 2 pslverr, 3 finished (positions 15 to 24), 0 responses wrong
    INFO rst_n across readback: 48 trials, 21 OKAY (positions 15 to 44), 27 pslverr, 21 finished (positions 15 to 44), 0 responses wrong

The ECO stage
-------------

``make eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies under
``build/eco/``, synthesizes the patched RTL with the 1.0 script, and runs
``flow/eco.tcl`` on the routed 1.0 database at 8 threads. ``scripts/eco_cones.py``
first takes the data-input cones of the five changed registers and the three added
flops from the new netlist. A cone stops at any net that the 1.0 netlist builds alike
from the same flops and ports and whose driver the layout still holds, so 60 cells
are new and 55 nets are taken from the layout.

The stage times the start layout on sign-off's parasitics, redrives the changed
registers, removes the 19 cells that then drive nothing (17 gates and two hold
buffers of the old cones), adds the counter's flops as scan flops, each after its
nearest flop of the ``pclk`` chain, places the new cells at the mean of their pins
with every start cell held (``FIRM``), removes the wires of the touched nets and
routes them again, repairs hold on the touched nets, and fills the rows.

==================================  ======================================
figure                              ECO stage
==================================  ======================================
cells added                         63 (60 cone cells, 3 flops, no hold buffer)
cells removed                       19
cells resized, moved                0, 0
nets rerouted                       133 (stage), 163 (sign-off's count)
router markers                      0
run time                            38 to 47 s
added flops, ``pclk`` chain         positions 73, 220 and 221 of 374
==================================  ======================================

Sign-off counts each net with any changed wire, also those whose only change is a
pin that moved off them, which the stage's list of touched nets leaves out.

The goals of ``signoff/npa_eco.toml`` follow from the synthesized cones: 63 cells
with 25% headroom for hold buffers on the new paths gives at most 80 cells added, and
the nets of those cells, the 55 nets taken from the layout and the clock, scan enable
and chain nets of the three flops, about 160, with 25% headroom give at most 200 nets
rerouted.

Timing of the ECO endpoints, from the stage's report (before: sign-off's parasitics of
the 1.0 layout; after: the stage's own extraction, which gives 1 to 5% more net
capacitance)::

    start   u_ctrl/cmd_ack$_SDFFE_PP0P_/D                 setup   690.0  hold   35.1 ps
    start   u_apb/apb_pslverr$_SDFFE_PP0P_/D              setup  5547.8  hold   23.5 ps
    eco     u_ctrl/cmd_ack$_SDFFE_PP0P_/D                 setup   500.4  hold   44.4 ps
    eco     u_apb/apb_pslverr$_SDFFE_PP0P_/D              setup  5466.6  hold   31.6 ps
    eco     u_apb/reset_wait[1]$_SDFFE_PP0P_/SI           setup  9863.5  hold   18.2 ps

Where the ECO's cells are
-------------------------

``make eco-picture`` draws the ECO layout from its GDS and DEF with KLayout
(``flow/marked_picture.py``) and marks the 60 added cone cells in red, the three
counter flops in blue and the five redriven registers in yellow. Macros are dark
grey. Most of the new logic sits at the north-west, beside the registers of
``u_apb`` and ``u_ctrl/cmd_ack``. The cells further east belong to the acknowledge's
cone too: they decode the merge stage's slot kind and context (the last
initialization write and the readback capture), and each is placed at the mean of
the pins it joins, since no start cell moved.

.. image:: eco_layout.png

.. image:: eco_layout_zoom.png

Sign-off of release 1.1
-----------------------

``make signoff`` in a fresh clone of commit 5f904ad, with an empty ``build/``, on this
machine's 15 cores (8 threads a tool), rebuilt release 1.0 to GDS and signed it off,
ran the ECO stage on its routed database, signed off the ECO layout and ran every own
check on both layouts, in 78 minutes 40 seconds. The lock check of the 1.0 sign-off
was not applicable in the clone, since the locked files it compares with were not set
up yet when that run began; they were for the ECO's sign-off, and a lock-only run of
the 1.0 configuration in the same clone afterwards passed (2 of 2 items)::

    SIGNOFF PASS npa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: PASS eco stage
    signoff: PASS eco four-state
    signoff: PASS eco scan-shift
    signoff: PASS eco netlist-figures
    signoff: PASS eco equiv
    signoff: PASS eco equiv-final
    signoff: PASS eco check-floorplan
    signoff: PASS eco check-clock
    signoff: PASS eco slvt-share
    signoff: PASS eco views
    signoff: PASS eco check-sdc
    signoff: PASS eco-lef-pins

The eleven own checks of the 1.0 layout passed as well. The frozen check and the goals
of ``npa_eco``::

    frozen | placement pass 0 changes       (note: frozen.except allows 19 changes)
    frozen | clock_tree pass 0 changes      (note: frozen.except allows 3 changes)
    frozen | ports, pins, pin_order, outline pass 0 changes
    frozen | listed pass 0 frozen.except names that match no change
    goals | cells_added pass 63 (at most 80)
    goals | nets_rerouted pass 163 (at most 200)

Some lines of the own checks on the ECO layout::

    chain 7 pclk length  374 output true PASS
    SCAN-SHIFT PASS: 8 chains, 2494 shifts
    FIGURE latency_cycles 21
    FIGURE rw_distance 13
    equiv-final: 6 s
    check_clock: pclk  registers     374    143.5    148.3      4.8
    check_sdc: func SS 494 port paths of 179 ports compared, largest difference 1.6 ps
    eco-lef-pins: 194 pins equal to 1.0's

==============================  ===================  ===================
figure (sign-off)               1.0 layout           1.1 ECO layout
==============================  ===================  ===================
setup slack, func, SS           +134.1 ps            +134.1 ps
setup slack, shift, SS          +774.2 ps            +774.2 ps
hold slack, FF                  +10.9 ps             +10.9 ps
port registers from the mean    2.6 ps at most       2.6 ps at most
clock pins                      8,774                8,777
static IR drop, worst rail      0.90% (6.3 mV)       0.90% (6.3 mV)
power on the workload           81.93 mW             81.93 mW
cell area                       6,078 um2            6,083 um2
synthesized cells               33,652               33,668
wire length                     289,860 um           291,048 um
mutants, all and control        100%, 100%           100%, 95%
coverage, lines and branches    100%, 99.6%          100%, 100%
==============================  ===================  ===================

The worst paths of both layouts are the same 1.0 paths; the ECO's own endpoints keep
at least 18 ps of hold and several nanoseconds of setup. The one surviving control
mutant of 1.1 (number 93, ``!reset_waiting`` stuck at 1 in the term that raises the
command request) changes nothing at the ports: a core reset also marks the
configuration pending, so the request can then rise only at the edge where
``CORE_RESET`` is first seen, when the core is already in reset and waits for the
request to fall. Power, IR drop and the macros' timing rest on the abstract SRAM model
and are estimates.

Not checked: the bench runs without cell delays, so no synchronizer misses an edge and
the eighth ``pclk`` edge of the reset wait, or a tie between the acknowledge and the
end of the wait, never occurs; those rest on the timing argument. The ECO layout was
not drawn as a picture.
