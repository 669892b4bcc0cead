Sign-off with every check passing
=================================

Three changes separate this run from the first one: the reset bypass built from kit
cells (commit 930b234), placement connecting the supplies of its own cells (commit
c24e957), and an eleventh bench run for test mode (commit f031c61). The run ``full3``
took 29 minutes on 6 cores and passed every check that applies::

    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       fail pending/*: nothing fails under the pending row npa:record
    SIGNOFF FAIL npa (not signed off): 28 passed; failed: record

The record check itself passed, since the run wrote ``runs/signoff.csv``. Only the
open-items row for it was left, and it was removed.

=======================  ===========  ===========
figure                   full1        full3
=======================  ===========  ===========
setup slack, func, SS    +147 ps      +89.6 ps
hold slack, FF           +9.2 ps      +8.7 ps
clock skew               9.4 ps       9.2 ps
port skew                2.5 ps       4.4 ps
clock slew (TT)          30.5 ps      32.4 ps
power                    82.1 mW      82.1 mW
IR drop                  0.86%        0.95%
mutants (all, control)   80%, 70%     100%, 95%
coverage, lines          95.5%        100%
coverage, branches       93.4%        99.6%
=======================  ===========  ===========

Setup slack fell by 57 ps with the rebuilt placement. The worst path lies in the
gradient unit's products in both runs (stage 3's k*S before, stage 1's now), and the
flow's own figure after routing (+69.6 ps) shows the same loss. Both runs leave the
power, IR and macro timing figures as estimates on the abstract SRAM model.

make signoff
------------

``make signoff`` then ran on commit 8836831 with the open-items list empty. The
stages were up to date, so it reused the layout of ``full3``. It took 20 minutes and
gave the same figures::

    SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: PASS signoff run
    signoff: PASS four-state
    signoff: PASS scan-shift
    signoff: PASS netlist-figures
    signoff: PASS check-floorplan
    signoff: PASS check-clock
    signoff: PASS slvt-share
    signoff: PASS views

The own checks printed::

    FIGURE latency_cycles 21        (synthesized and routed netlists)
    FIGURE rw_distance 13           (synthesized and routed netlists)
    check_clock: clk   registers    8379    224.2    234.0      9.8
    check_clock: clk   macros         48    223.4    230.6      7.2
    check_clock: pclk  registers     371    147.4    154.6      7.2
    PASS: SLVT share 0.5% is within 32%

The columns of ``check_clock`` are sinks, least and greatest insertion delay at SS,
and skew, in ps. Not applicable: the configuration freezes nothing, the kit has no
antenna rules, no view is listed for rebuilding, the block has no hardened level
below it, and no fault is planted.
