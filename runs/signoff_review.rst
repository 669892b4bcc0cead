Sign-off after the second review
================================

The second review's cases changed the RTL at commit 91f0b5f: an initialization now
sends zero-tap updates and is acknowledged after its last write (SR-3 and SR-4 in the
design review). The layout was built again from synthesis with the same scripts, and
the whole run ``r5`` on commit fe90968 took 30 minutes on 6 cores::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 111 (control): rtl/npa_context_store.sv:125: 'slot_valid && !collision_next' stuck at 1, ...
    PASS  faults       4 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run used ``--record``, so the record check wrote the figures instead of comparing
them. The four faults are the review's cases planted in copies of the RTL, and the
bench run ``review`` failed on each.

=======================  ===========  ===========
figure                   full3        r5
=======================  ===========  ===========
setup slack, func, SS    +89.6 ps     +194.5 ps
hold slack, FF           +8.7 ps      +8.8 ps
clock skew               9.2 ps       9.4 ps
port skew                4.4 ps       3.1 ps
clock slew (TT)          32.4 ps      31.6 ps
placed cells             40,164       40,147
cell area                6,186 um2    6,231 um2
power                    82.1 mW      82.2 mW
IR drop                  0.95%        0.90%
mutants (all, control)   100%, 95%    100%, 95%
coverage, lines          100%         100%
coverage, branches       99.6%        99.6%
=======================  ===========  ===========

Setup slack rose by 105 ps although the RTL change added only a comparator and a
state to the command sequencer and one term to the step-up's load enable. The worst
path now runs from the merge register into the step-up's k1 * k2 product (+194.5 ps),
with the gradient units' products within 6 ps of it. In ``full3`` a gradient product
was 105 ps worse, so placement of those units varies by that much from run to run.
The flow's own report after finishing gives +182.1 ps at SS and +10.2 ps hold at FF.

The project's own checks ran on the same layout and all passed::

    check_clock: clk   registers    8379    228.6    237.5      8.9
    check_clock: clk   macros         48    224.9    230.6      5.7
    check_clock: pclk  registers     371    142.0    148.1      6.0
    FIGURE latency_cycles 21        (synthesized and routed netlists)
    FIGURE rw_distance 13           (synthesized and routed netlists)
    PASS: SLVT share 3.8% is within 32%
    views: npa_SS.lib 192 of 192 ports, largest clock-to-output pclk 291.1 ps, clk 359.9 ps
    views: npa_FF.lib 192 of 192 ports, largest clock-to-output pclk 162.7 ps, clk 204.8 ps

``make signoff`` then ran on commit 69f3cab, which adds the figures of ``r5`` in
``runs/signoff.csv`` and the documents. The stages were up to date, so it reused the
same layout. It took 20 minutes::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: PASS signoff run
    signoff: PASS four-state
    signoff: PASS scan-shift
    signoff: PASS netlist-figures
    signoff: PASS check-floorplan
    signoff: PASS check-clock
    signoff: PASS slvt-share
    signoff: PASS views

The reset synchronizers' paths to their registers (``reset_paths.rpt`` of the
finishing stage) are timed without exception. Their worst setup slack is +627 ps
and their worst hold slack +15.2 ps, both on ``clk``.
