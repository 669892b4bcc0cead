First sign-off
==============

The whole sign-off ran on the layout of commit f0a8f8a (run ``full1``, 23 minutes on
6 cores). Timing, clocks, electrical, placement, routing, grid, power, IR drop, DRC,
LVS, equivalence, gate simulation and coverage passed. Those groups were reported as
failed only because the open-items list still named them.

::

    OPEN  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
    OPEN  crossings    fail reset/rst_n: rst_n to u_ctrl.cfg_ack: stage 1 of 2 ...
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    OPEN  goals        error bench_rw_distance: this run measured no figure
    SIGNOFF FAIL npa (not signed off)

=======================  ==========
figure                   value
=======================  ==========
setup slack, func, SS    +147 ps
hold slack, FF           +9.2 ps
clock latency            205 ps
clock skew               9.4 ps
port skew                2.5 ps
clock slew (TT)          30.5 ps
power (workload)         82.1 mW, of which macros 61.9 mW
IR drop                  0.86% (6.0 mV)
router violations        0
=======================  ==========

Diagnosis and fixes:

* ``apb_paddr[1:0]`` are unread by design (word addresses), now listed under
  ``[[allow]]`` with that reason.
* The reset crossing failed twice over. First, the reset synchronizers asserted
  asynchronously into synchronously reset registers; they now sample both edges
  (commit f0a8f8a was already built that way). Second, synthesis folded the
  ``test_mode`` bypass into an OA222 with a redundant term in ``rst_n``, which the
  timer cannot block with ``test_mode`` held low, so the raw pin still reached 241
  core registers. The bypass is now an AND2 and an OR2 instance of the kit
  (commit 930b234).
* The mutants and the missing ``rw_distance`` figure came from ``design.json``
  naming only the workload run. It now names all ten runs.

The power and IR figures rest on the abstract SRAM model (Liberty clock-pin energy
plus 2 mW per macro) and are estimates. IR drop was computed with the block fed at
all its M9 supply pins.
