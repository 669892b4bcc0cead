First placement
===============

The floorplan was sized from the synthesized area (commit 5117a5c). The south macro
row binds the width (223.8 um for 16 macros and nine 10 um channels, against 214.1 um
that 54% at 2:1 gives), so the core was 223.8 x 102.6 um at 53.9% starting
utilization (54.5% with taps).

========================  ============
figure                    value
========================  ============
WNS / TNS, SS, ideal      +109 / 0 ps
utilization after repair  56%
global-route overflow     0
worst congestion          119% at (131.1, 90.1) um
========================  ============

The congestion map showed one hot spot in a north channel beside the macros' data
pins, with 1.9% of the die above 100%. The picture showed the channels empty under
their soft blockages and the logic spread over the band and both north corners, as
planned (BU-2). Routing went ahead.
