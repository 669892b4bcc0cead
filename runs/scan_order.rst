Scan order and hold buffers
===========================

Run ``r5`` signed off with 2,468 hold buffers, 1,472 of them on paths into scan
inputs (``make hold-buffers``). Placement stitches the chains by location before
the clock tree exists, and in ``r5`` a chain changed leaf buffer 1,998 times. A hop
whose capture flop hangs on a later leaf than its launch flop has a few ps less hold
slack than a hop inside one leaf, and a direct QN to SI hop inside a leaf has only
about 11 ps at FF to begin with. The repair's 5 and 8 ps margins therefore caught
most hops between leaves.

The clock tree stage now reorders each chain once the tree exists (commit 1f38bce).
A chain keeps its flops and its ends at the south edge, and visits its leaves west
half northwards and east half southwards, nearest neighbour within a leaf. That left
246 hops between leaves. Runs ``r6`` and ``r8`` are whole sign-off runs on 6 cores::

    r6  SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    r8  SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both used ``--record``. In ``r6`` the worst hold at FF fell to +7.1 ps, at a
macro write-data input, where the flow's own extraction read +8.3 ps. A routed hold
margin of 12 ps everywhere (commit a278c6b, no sign-off run) put 1,062 more buffers
in, 517 of them on scan paths, so it was replaced: the routed repair keeps its 8 ps
margin, and the 48 macro clock pins take 4 ps more hold uncertainty for that repair
alone (commit 888760d). That gave ``r8``.

=============================  ===========  ===========  ===========
figure                         r5           r6           r8
=============================  ===========  ===========  ===========
hold buffers                   2,468        894          1,296
of them toward a scan input    1,472        81           168
placed cells                   40,147       38,065       38,467
cell area                      6,231 um2    6,047 um2    6,078 um2
setup slack, func, SS          +194.5 ps    +134.1 ps    +134.1 ps
hold slack, func, FF           +8.8 ps      +7.1 ps      +10.9 ps
worst hold at a macro input    +8.8 ps      +7.1 ps      over +14.1 ps
power                          82.2 mW      81.9 mW      81.9 mW
=============================  ===========  ===========  ===========

In ``r8`` the ten worst hold paths at FF are all flop to flop (+10.9 to +14.1 ps),
so no macro input is below +14.1 ps. Setup slack moved from +194.5 to +134.1 ps with
the same placement. Its worst path is a gradient unit's product again, and repair and
routing after the tree differ between the runs.

The project's own checks passed on the layout of ``r8``: the scan shift through all
eight chains in the new order (seven of 1,197 flops, one of 371), clock skew 8.8 ps
and insertion 237.6 ps at most, latency 21 and read-to-write distance 13 on the
routed netlist, SLVT 1.8%, the floorplan check and the views.

``make signoff`` then ran on commit 97c2f85, which adds the figures of ``r8`` in
``runs/signoff.csv`` and the documents, on the same layout. It took 17 minutes::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: PASS signoff run
    signoff: PASS four-state
    signoff: PASS scan-shift
    signoff: PASS netlist-figures
    signoff: PASS check-floorplan
    signoff: PASS check-clock
    signoff: PASS slvt-share
    signoff: PASS views

