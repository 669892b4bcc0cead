Release 1.0
===========

Release 1.0 was built and signed off by ``make signoff`` in a fresh clone of commit
4d97fad, with an empty ``build/``, on this machine's 15 cores (8 threads a tool, six
sign-off jobs). It synthesized, laid out the block to GDS, wrote the hand-off set,
ran the whole sign-off and then every own check, in 34 minutes 44 seconds. The layout
is the one of run r10, and every figure that both runs report agrees
(``record``: 21 of 21 items within 2% of ``runs/signoff.csv``).

The verdict and the summary of ``make signoff``::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: PASS signoff run
    signoff: PASS four-state
    signoff: PASS scan-shift
    signoff: PASS netlist-figures
    signoff: PASS equiv
    signoff: PASS equiv-final
    signoff: PASS check-floorplan
    signoff: PASS check-clock
    signoff: PASS slvt-share
    signoff: PASS views
    signoff: PASS check-sdc

Some lines of the own checks::

    SCAN-SHIFT PASS: 8 chains, 2494 shifts
    FIGURE latency_cycles 21
    FIGURE rw_distance 13
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... scan_en=0
    equiv-final: 4 s
    check_clock: clk   registers    8379    228.8    237.6      8.8
    check_clock: pclk  registers     371    143.4    148.2      4.8
    views: npa.lef 232.632 x 104.76 um, pins 42 west, 83 north, 47 east, 20 south in floorplan and interface order
    check_sdc: func SS 495 port paths of 179 ports compared, largest difference 1.1 ps
    check_sdc: shift FF 743 port paths of 179 ports compared, largest difference 0.6 ps

The hand-off set in ``build/views/``: ``npa.gds``, ``npa.v``, ``npa.spef``,
``npa_func.sdc``, ``npa_shift.sdc``, ``npa.lef``, ``npa_SS.lib``, ``npa_TT.lib``,
``npa_FF.lib`` and ``npa_scan_chains.txt``.

=============================  ===================
figure                         release run
=============================  ===================
setup slack, func, SS          +134.1 ps
setup slack, shift, SS         +774.2 ps
hold slack, FF                 +10.9 ps
port registers from the mean   2.6 ps at most
clock skew, clk registers      8.8 ps (own check)
clock insertion, clk           237.6 ps at most
clock slew                     31.9 ps
static IR drop, worst rail     0.90% (6.3 mV)
power on the workload          81.9 mW, macros 61.9
placed cells (without fill)    38,466
cell area                      6,078 um2
mutants, all and control       100%, 100%
=============================  ===================

Power, IR drop and the macros' timing rest on the abstract SRAM model and are
estimates. Not run here: ``make hold-buffers`` (1,295 on the layout of r10, 168 of
them toward scan inputs) and the picture, which ``make signoff`` does not build.
