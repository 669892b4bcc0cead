Power grid layers
=================

The grid carries the current from the block's M9 pins down an M8/M9 mesh to straps
on M5 and M6 and the M1/M2 rails. M6 and M8 both run horizontally, so they meet only
through a vertical layer between them, and the grid used M7 stripes (0.544 um at a
10.8 um pitch) for that. The requirements give M1 to M7 to signals, and the question
was whether the M7 stripes should go.

The only grid without M7 stripes that the grid generator would build drops the M6
straps too and joins each M5 strap to the M8 mesh by a via stack where they cross,
which leaves small M6 and M7 landing pads. A stack from M6 to M8 cannot be built,
because the two layers are parallel. Both layouts were built from the same
synthesized netlist (commit 6041306, router and placement settings unchanged) and
routed to the end. The layout with stripes is that of sign-off run r9. The drop is
sign-off's, at the workload's power, fed at all M9 pins.

=====================================  ================  =================
figure                                 M6 and M7 straps  M5-to-M8 stacks
=====================================  ================  =================
M7 tracks left to signals (router)     580,150           656,462
M6 tracks left to signals (router)     565,973           645,446
overflow after the first global route  3,677 tracks      615 tracks
overflow after global routing          0                 0
router markers after detailed routing  0                 0
signal wire on M7                      11.3 mm           10.6 mm
setup WNS at SS after routing (flow)   +124.1 ps         +84.2 ps
hold WNS at FF after routing (flow)    +11.1 ps          +7.0 ps
static IR drop, worst rail             0.90% (6.3 mV)    1.29% (9.0 mV)
=====================================  ================  =================

The stripes take 11.6% of the M7 tracks, and the M6 straps 12.3% of M6. The freed
tracks relieve the first global route, but both layouts end with no overflow and no
router markers, and signal routing hardly uses M7 (11 mm of 290 mm). The timing
difference is within what repair after the tree varies by on this block. The stripes
keep the drop at 0.90%, against 1.29% without them, which leaves the top 2.1% of the
3% budget instead of 1.7%.

We keep the M7 stripes and the M6 straps. The specification's Floorplan section and
the comments of the grid script now name them, with the share of M7 that they take.

Not checked: a grid with narrower or sparser M7 stripes, which would land between
the two.

Supply pins at the edges
------------------------

The M9 straps, which are the block's supply pins, ended 2.151 um short of the north
and south edges, and the abstract obstructs M9 everywhere else, so a top-level M9
strap could not run onto them from outside. They now reach both edges. On the same
netlist the placement, the routing and the flow's timing came out unchanged (only
the fill differs), and the abstract holds three shapes per strap, two of them on
the edges.
