Runs
====

One row per run that decided something. Slacks are at SS for setup and FF for hold,
in ps. Placement rows use ideal clocks. Area is the standard-cell area with the
placement's buffers, macros excluded.

=========================  =======  ==============  =====  ======  =====  ========  =======  =========
run                        commit   stage reached   WNS    TNS     hold   overflow  DRC      area um2
=========================  =======  ==============  =====  ======  =====  ========  =======  =========
`first synthesis`_         5117a5c  synthesis       -124   -7977   n/a    n/a       n/a      4,862
`first placement`_         5117a5c  placement       +109   0       n/a    0         n/a      6,048
`pin access`_              7a5e19e  detailed route  +88    0       +11.4  0         2,172/0  6,320
`first sign-off`_          f0a8f8a  sign-off        +147   0       +9.2   0         0        6,179
`sign-off pass`_           f031c61  sign-off        +89.6  0       +8.7   0         0        6,186
`second review`_           fe90968  sign-off        +194   0       +8.8   0         0        6,231
`scan order`_ r6           1f38bce  sign-off        +134   0       +7.1   0         0        6,047
`scan order`_ r8           888760d  sign-off        +134   0       +10.9  0         0        6,078
outline goal r9            6041306  sign-off        +134   0       +10.9  0         0        6,078
`power grid`_ no M6/M7     6041306  detailed route  +84    0       +7.0   0         7,666/0  n/a
`power grid`_ r10          7d1cf5a  sign-off        +134   0       +10.9  0         0        6,078
`release`_                 4d97fad  sign-off        +134   0       +10.9  0         0        6,078
`ECO`_ e0                  (draft)  sign-off        +134   0       +10.9  0         0        6,083
`ECO`_ e1                  23ae54e  sign-off        +134   0       +10.9  0         0        6,083
`ECO`_ release 1.1         5f904ad  sign-off        +134   0       +10.9  0         0        6,083
`bench`_ 1.0               d6edff8  sign-off        +134   0       +10.9  0         0        6,078
`bench`_ 1.1               d6edff8  sign-off        +134   0       +10.9  0         0        6,083
`1.1 at 1.111 ns`_         220d1b7  timing only     -4.9   -4.9    +10.9  n/a       n/a      6,083
`900 MHz`_ g1              (draft)  sign-off        +70.3  0       +11.2  1         0        6,135
`900 MHz`_ g2              80254ce  sign-off        +92.3  0       +11.8  1         0        6,136
`900 MHz`_ release 1.2     367bdd9  sign-off        +92.3  0       +11.8  1         0        6,136
`1.2 at 1.0 ns`_           cb75f12  timing only     -18.7  -425.2  +11.8  n/a       n/a      6,136
`1 GHz`_ h1                cb75f12  sign-off        +45.6  0       +10.0  1         0        6,247
`1 GHz`_ release 1.3       3575247  sign-off        +45.6  0       +10.0  1         0        6,247
`spares`_ s1               4f1c0dc  sign-off        +43.5  0       +8.0   0         0        6,257
`spares`_ cut off          4ec9c2e  spare layout    n/a    n/a     n/a    n/a       n/a      n/a
`spares`_ release 1.4      a40ff6d  sign-off        +43.5  0       +8.0   0         0        6,257
`metal fix`_ m1            (draft)  sign-off        +43.5  0       +8.0   0         0        6,257
`metal fix`_ m2            (draft)  sign-off        +43.5  0       +8.0   0         0        6,257
`metal fix`_ m3            0ad423d  sign-off        +43.5  0       +8.0   0         0        6,257
`metal fix`_ release 1.5   adc3be6  sign-off        +43.5  0       +8.0   0         0        6,257
`tap reset`_ t0            d078448  sign-off        +56.9  0       +10.1  0         0        6,259
`tap reset`_ release 1.6   b7428d2  sign-off        +56.9  0       +10.1  0         0        6,259
=========================  =======  ==============  =====  ======  =====  ========  =======  =========

Run r9 is the first whole sign-off against the limits with the outline goal (die
area at most 24,371 um2), on a fresh build of commit 6041306; its verdict was
``SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels``.
The row without the M6/M7 straps gives the flow's own slacks after routing, since
that layout was not signed off; its cell area was not kept. Run r10 is the layout
with the M9 supply pins run to the die edges, written with ``--record``. The release
run is ``make signoff`` in a fresh clone.

The ECO rows are sign-offs of ``npa_eco``, the routed 1.0 layout after the release
1.1 ECO. Run e0 ran on the first version of the stage, before its commit, with the 1.0
bench; it passed every layout, timing, equivalence and frozen check, failed the bench
on the new behaviour as the 1.0 bench should, and failed the electrical check on
nine APB input ports that the new logic met without their buffers, which the
committed stage mends. Run e1, with ``--record``, gave ``SIGNOFF PASS npa_eco``. The
release 1.1 run is ``make signoff`` in a fresh clone, which signs off both layouts.

The bench rows are whole sign-offs of ``npa`` and ``npa_eco`` after the testbench
was made to serve core periods from 1.0 to 1.25 ns, on the layouts of the release
run; they gave ``SIGNOFF PASS npa: 30 passed`` and ``SIGNOFF PASS npa_eco: 31
passed`` with every figure within 2% of the record. The bench's own runs, which
change no layout, are listed apart:

=======================  =======  ========  ================  =============================================
bench run                commit   RTL       core period (ns)  result
=======================  =======  ========  ================  =============================================
`bench`_ before          1f9aeb9  1.0, 1.1  1.111             ``review`` stops at its start on both
`bench`_ periods         5546564  1.1       1.25, 1.111, 1.0  36 of 36 runs pass, figures equal
`bench`_ periods         5546564  1.0       1.25              12 of 12 runs pass
`bench`_ missed edges    f79e963  1.1       1.25              72 runs pass, 381 writes end at P8, 27 ties
`900 MHz`_ missed edges  9ce9e3b  1.1       1.111             72 runs pass, 386 writes end at P8, 1 tie
=======================  =======  ========  ================  =============================================

The 900 MHz rows are the speed grade of release 1.2, the 1.1 RTL laid out afresh for a
1.111 ns core clock in the 1.0 outline. Row "1.1 at 1.111 ns" times the routed 1.1 layout,
unchanged, on its sign-off parasitics against the grade's constraints. Run g1 failed only
the die-area goal (24,433 um2), because its floorplan sized the core by area; g2, with
1.0's core given, gave ``SIGNOFF PASS npa_900`` and wrote the grade's record. The
release 1.2 run is ``make signoff`` in a fresh clone, which signs off all three layouts. Both ended
global routing with one track over on one gcell edge, as 1.0's routing log shows too, and
detailed routing with no marker.

The 1 GHz rows are the speed grade of release 1.3, the 1.1 RTL laid out afresh for a
1.0 ns core clock in the 1.0 outline. Row "1.2 at 1.0 ns" times the routed 1.2 layout,
unchanged, against the grade's constraints. Sign-off run h1 ran without ``--record`` and
failed only the record item, because ``runs/signoff.csv`` had no row of ``npa_1000`` yet.
Every other item passed. Its global routing also ended with one track over on one gcell
edge. The release 1.3 run is ``make signoff`` in a fresh clone, which signs off all four
layouts and wrote the grade's record.

The spare rows are release 1.4, release 1.3's placement with spare cells added and routed
again under ``build/spare``. Run s1 was signed off with ``--record``, which wrote the
first rows of ``npa_spare``, and its global routing ended with no track over. A first
release run, in a fresh clone of 4ec9c2e, passed the sign-offs of the four earlier
releases and was cut off by a machine restart while it built the spare layout. The release
1.4 run is ``make signoff`` in a fresh clone of a40ff6d, which signs off all five layouts
and gave s1's figures again.

The metal fix rows are release 1.5, 1.4's routed layout with a fix wired in from its
spares on M1 to M4. Overflow is 1.4's, since the fix routes only its own nets. Run m1, the
first draft of the stage, and run m2, the revised stage with the 1.1 bench, passed every
layout, timing, equivalence and frozen check and failed the bench and gate simulation
(m1 also at every first ``STATUS`` read, from an idle slot's clamp). Run m3, with the bench
patch and ``--record``, wrote the first rows of ``npa_metal``. The release 1.5 run is
``make signoff`` in a fresh clone of adc3be6, which signs off all six layouts and gave
m3's figures again.

The tap reset rows are release 1.6, the 1.5 RTL with the step-up unit's late reset,
laid out afresh at 1 GHz with its own spares. Run t0, with ``--record`` and still the 1.5
bench, passed every layout, timing, crossing, equivalence, DRC and LVS check and failed
the bench and gate simulation on the new tap behaviour; its rows were taken back. The
release 1.6 run is ``make signoff`` in a fresh clone of b7428d2, which signs off 1.0,
1.2, 1.3, 1.4 and 1.6, wrote the first rows of ``npa_reset`` and gave t0's figures.

The record `step sizes`_ is a run without a layout: a model of the arithmetic, tied to
the bench's reference model, counts the clamps of k with one context adapted in every
slot (commit a1b0b46).

The synthesis slack is the tool's plain report, with ideal clocks and wires by
fan-out, before any repair. Its layout estimate met the clock with 9 ps to spare.

.. _first synthesis: synthesis.rst
.. _first placement: placement.rst
.. _pin access: pin_access.rst
.. _first sign-off: signoff_first.rst
.. _sign-off pass: signoff_pass.rst
.. _second review: signoff_review.rst
.. _scan order: scan_order.rst
.. _power grid: power_grid.rst
.. _release: release.rst
.. _ECO: eco.rst
.. _bench: bench.rst
.. _1.1 at 1.111 ns: grade_900_start.rst
.. _900 MHz: grade_900.rst
.. _1.2 at 1.0 ns: grade_1000_start.rst
.. _1 GHz: grade_1000.rst
.. _spares: spare.rst
.. _metal fix: metal.rst
.. _tap reset: reset.rst
.. _step sizes: step_range.rst
