Bench at other core periods, and missed synchronizer edges
==========================================================

Release 1.1 is signed off at the 1.25 ns core period of ``design.json``, and the block
is to be closed later at a faster clock. These runs make the testbench serve any core
period from 1.0 to 1.25 ns and test the release 1.1 handshake with synchronizers that
miss an edge, which no zero-delay simulation does. Neither the RTL nor a layout
changed, so the release numbers stay.

Core periods
------------

The bench was written for the 1.25 ns of ``design.json``. Its reset-edge offsets were
fixed in ns (``clk_offsets`` up to 1.2 ns), so at 1.111 ns the wait
``clk_period - clk_offsets[i]`` went negative and run ``review`` stopped at its start
(the simulator that sign-off uses reports "Missed a time slot?", the project's
simulator hits the watchdog). The other runs passed but aimed some resets one edge
off, because a half period of 0.5555 ns was rounded to 0.556 ns and the clock drifted.

The offsets are now fractions of the period that give the old values at 1.25 ns
(0.0016, 0.004, 0.08, 0.36, 0.64 and 0.96 of ``clk``, and 0.0002 to 0.99 of the
``pclk`` period that the run draws), the start-up delay is 0.16 of a period, the
clock generator puts every rising edge at an exact multiple of the period, and the
edge logs hold 512 edges. A period outside 1.0 to 1.25 ns stops the bench at time 0.
Below 1.0 ns the SRAM model, which keeps its times in whole ns, sees two ``clk`` edges
as one; above 1.25 ns run ``review`` nears the 400 us watchdog. On a bad value::

    BENCH FAIL clk period 0.900 ns is outside the 1.000 to 1.250 ns that this bench serves
    BENCH FAIL clk period 1.300 ns is outside the 1.000 to 1.250 ns that this bench serves

At 1.25 ns the 1.0 bench prints exactly what it printed before, its ``+debug`` trace of
runs ``review``, ``core_reset``, ``test_mode`` and ``apb_reset`` included.

``make bench-periods`` runs the twelve runs of ``design.json`` on the 1.1 RTL at 1.25,
1.111 and 1.0 ns and on the 1.0 RTL at 1.25 ns, in the project's simulator, four at a
time (48 runs in 25 s). On commit 5546564 all 48 passed. The sign-off command's bench
check, which runs the same bench in its own simulator at 1.25 ns, passed on both
configurations in the whole runs below.

========================================  =========  =========  =========  ==========
figure (release 1.1)                       1.25 ns    1.111 ns   1.0 ns     1.0, 1.25 ns
========================================  =========  =========  =========  ==========
runs passed                                12 of 12   12 of 12   12 of 12   12 of 12
adaptations per 1,000 cycles               1,000      1,000      1,000      1,000
adaptations per us                         800        900        1,000      800
latency, sample in to tap out (cycles)     21         21         21         21
read-to-write distance (edges)             13         13         13         13
========================================  =========  =========  =========  ==========

The sweeps of run ``review`` give the same counts at all three periods on 1.1 (trials,
OKAY, PSLVERR, finished, wrong)::

    rst_n across initialize-set: 76 trials, 21 OKAY (positions 15 to 44), 55 pslverr, 21 finished (positions 15 to 44), 0 responses wrong
    rst_n across initialize-all: 5 trials, 3 OKAY (positions 15 to 24), 2 pslverr, 3 finished (positions 15 to 24), 0 responses wrong
    rst_n across readback: 48 trials, 21 OKAY (positions 15 to 44), 27 pslverr, 21 finished (positions 15 to 44), 0 responses wrong
    initialize-set across a minimum rst_n pulse: 6 trials, 6 pslverr, up to 7 pclk edges

and on 1.0 at 1.25 ns, as before, 14 OKAY of 76, 2 of 5 and 14 of 48. The longest
``COMMAND`` wait after ``rst_n`` fell is 7 ``pclk`` edges at every period. CI repeats
run ``review`` at 1.111 ns on both releases (``make bench-review``).

One case is period-bound. Of the six "second command after OKAY" trials, 4 end the
first write while the reset count runs at 1.25 ns, and none at 1.111 or 1.0 ns,
where the acknowledge of every aim the bench can make passes its synchronizer before
the count starts. The check requires one such write at 1.25 ns and in test mode (6 of
6 at every period), and only prints its count at the shorter periods.

Short resets in more runs
-------------------------

The short-reset cases of release 1.1 (30 ns resets around a readback or an
initialize-set, then a readback of another context, and a second command after one
that ended OKAY across a reset) ran only in run ``review``. They now also run in
``core_reset`` (seed 7) and in ``test_mode`` (seed 11). In test mode ``rst_n`` falls
and rises in the middle of a ``clk`` cycle and at least 0.15 of a ``clk`` period away
from a ``pclk`` edge, as the specification asks of a tester, so the first finishing
position there is 17 rather than 15. The test-mode sweep of release 1.1 had put
``rst_n`` 2 ps before a ``clk`` edge, which that rule excludes; it now keeps to it, with
the same counts (17 trials, 10 OKAY, 7 PSLVERR, none wrong).

Missed synchronizer edges
-------------------------

``make missed-edges`` runs the 1.1 bench with models in place of ``npa_sync`` and
``npa_reset_sync`` (``tests/missed_edge/``) in runs ``review``, ``commands``,
``registers``, ``core_reset``, ``apb_reset`` and ``test_mode``, seeds 1 to 12, with
``+missed_edges``. After its input changes, a model's first flop keeps the old value
at the first edge about half the time and takes the change at the next. The
handshake models miss at any phase, which is harsher than a real flop. The reset
models miss only a change in the half period before the edge, because a reset
synchronizer that missed a fall far ahead of P1 would raise ``CORE_RESET`` a whole
cycle late, and the core would then see a request raised at P3 only after a minimum
pulse ended, which no real flop allows and the specification's argument excludes. A
monitor bound into the design counts each synchronizer's latency and records how
every ``COMMAND`` write across a core reset ended. With ``+missed_edges`` the bench
takes the core's reset edge from the monitor and checks the interface's bounds where
its zero-delay checks name a fixed edge.

On commit f79e963 (72 runs, 31 s)::

    Synchronizer latency (changes taken after n destination edges)
      instance                                        crossing      2      3  bypass
      u_core_reset                                rst_n to clk   3413   2527     948
      u_core_reset_pclk                          rst_n to pclk   4417   1523     948
      u_ctrl.u_cmd_req_sync             command request to clk  20274  20028       0
      u_apb.u_cmd_ack_sync         command acknowledge to pclk  18021  18427       0

    COMMAND writes across a fall of rst_n, by the pclk edge that ended them
      mode  response  P1   P2   P3   P4   P5  P6    P7   P8
      func      OKAY  86  123  226  241   81   .     .    .
      func   pslverr   .    .    .    .    .   .  1117  381
      test      OKAY   1    9   98   90   27   .     .    .
      test   pslverr   .    .    .    .  165   .     .    .

    Tie (acknowledge and end of the count at one edge, won by the acknowledge): 27 writes
    COMMAND writes without a core reset: 17210 OKAY, 339 pslverr, 0 with a response that does not match the command's end
    MISSED-EDGE CHECK PASS

The eighth ``pclk`` edge now occurs (381 writes ended with PSLVERR at P8, where
``CORE_RESET`` was first seen at P4), and every response matches whether the command
finished. The check fails if a latency that the specification allows never occurred:
two and three edges at every synchronizer and the test-mode bypass of each reset
synchronizer, ``CORE_RESET`` first seen at P3 and P4 (P1 in test mode), PSLVERR at
P7 and P8 (P5 in test mode), OKAY at P4, an OKAY while the count ran, and at 1.25 ns a
tie. Ties occur only in test mode, through a case of run
``test_mode`` that ends a command just after the ``pclk`` edge P1 at which the
count starts. In functional mode the acknowledge reaches the transfer logic at least
two edges before the end of the count even under the harsher models. At 1.0 and
1.111 ns that case can seldom aim (one tie at 1.111 ns, three at 1.0 ns, in 12
seeds), so the tie is required at 1.25 ns only.

Two faults are planted by sign-off's fault check of ``npa_eco`` and must fail this
check: a count that ends after three edges (PSLVERR at P6, and at P4 in test mode,
and never at P8) and mutant 93 below.

Mutant 93
---------

Control mutant 93 of the 1.1 draw sets ``!reset_waiting`` to 1 in the term that
raises the command request. A write accepted at the edge where ``CORE_RESET`` first
shows then raises its request at the next edge, while the core is in reset. With
zero-delay synchronizers and a reset of at least three ``pclk`` cycles the request
always reaches the core before the core leaves its reset, the core waits for it to
fall, and the ports show nothing. The specification now states why the rule matters
(Timing argument): a core that leaves its reset before the request has passed its
synchronizer would run the command although the write ends with PSLVERR.

Run ``review`` has a case for it: an initialize-set whose setup edge is aimed at P2,
with a reset of exactly three ``pclk`` cycles that falls just after a ``pclk`` edge,
over six sub-cycle offsets. ``tb/npa_request_rule.sv``, which ``eco/tb.patch``
creates, checks the rule itself inside the APB half and is bound in the missed-edge
run. With the mutant in a copy of the 1.1 RTL, the missed-edge check fails at the
ports in all 12 ``review`` runs (the initialize-set ran after its write ended with
PSLVERR, so slots and taps differ from the model, and the monitor reports the command
finished after its write ended with PSLVERR), and the rule checker fires in 20 runs.
On the true RTL neither fires.

Sign-off's own mutant check cannot kill it. It simulates a flattened netlist of the
mutated RTL with anonymous internal names, so no checker can reach the request, and
its synchronizers never miss, so the ports never show the mutant. It stays the one
control survivor there (19 of 20, 95%). The fault check of ``npa_eco`` plants the
same change and requires the missed-edge check to fail.

Sign-off
--------

Whole sign-offs of both configurations on commit d6edff8, with the period changes,
passed with every figure within 2% of the record. ``make signoff`` on commit f79e963,
in a build whose layout stages were up to date, then ran both sign-offs with the
missed-edge faults, every own check on both layouts, the missed-edge check and the
bench at the three periods, in 67 minutes::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 31 passed; not applicable: antenna, rebuilt, levels
    faults | eco_request_during_reset_wait pass the command exited with 2 and printed 'MISSED-EDGE CHECK FAIL'
    faults | eco_reset_wait_three pass the command exited with 2 and printed 'MISSED-EDGE CHECK FAIL'
    mutants | control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    coverage | lines pass 100 % (at least 90), 468 of 468 covered
    coverage | branches pass 100 % (at least 90), 227 of 227 covered
    signoff: PASS missed-edges
    signoff: PASS bench-periods

Sign-off's own bench runs at 1.25 ns only; the other periods rest on ``make
bench-periods``.

Not checked
-----------

* Ties and the mutant's effect at the ports rest on the handshake models missing
  changes that a real flop would take, as described above.
* The minimum-pulse case starts its write after the fall, so the monitor counts it
  among the writes without a reset; the bench and the monitor's finished check judge
  it.
* The bench serves no period below 1.0 ns, where its SRAM model's whole-ns times
  merge two ``clk`` edges, and none above 1.25 ns, where run ``review`` nears the
  watchdog.
