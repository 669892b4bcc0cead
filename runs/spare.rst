Release 1.4 spare cells
=======================

Release 1.4 is release 1.3's layout with spare cells designed in. ``make spare`` takes the
1 GHz grade's synthesis and placed database (``build/g1000``), runs ``flow/spares.tcl`` on
it, and then the 1.0 tree, routing and final stages under ``build/spare``. Run s1 was
built on eight threads on 2026-12-21 from the inputs of commit 4f1c0dc and signed off by
``signoff run signoff/npa_spare.toml --record``. Its figures are compared below with 1.3's
run h1 (run record "Release 1.3 at 1 GHz").

Spare stage
-----------

The stage placed 29 islands, which is inside the 20 to 40 that the specification allows.
The 14 channel mouths came first. Four units' places fell within 15 um of a mouth and
gave it their names (input selector, hazard, stage 2, merge), and the tap outputs merged
with the step-up island, so five unit islands stand alone (stage 1, stage 3, step-up with
the tap outputs, control, APB). Ten coverage islands followed, seven of them in the two
north corners, where the band's 30 um rule needs about four islands each. Six islands
hold ``pclk`` flops: APB, three north mouths (9, 10 and 13, the last beside the readback
registers ``u_apb/rb``, which reach x = 182 um) and two corner islands.

From ``spares.rpt`` and ``make check-spares`` on the stage's database and on the final
layout::

    check_spares: 627 spares in 29 islands (6 with pclk flops), 1.57% of 39858 placed cells
    check_spares: farthest cell 27.9 um from an island in the band and corners (limit 30.0), 43.3 um in the channels (limit 45.0)
    check_spares: farthest APB register 21.9 um from an island with pclk flops (limit 30.0)
    check_spares: PASS

The 627 spares are 464 gates, 87 ``clk`` flops, 18 ``pclk`` flops and 58 tie cells, 92.0
um2 of cells, 1.47% of the final cell area. The least margin to the rule is 1.7 um, at a
cell at the bottom of the south channel between banks 2 and 3 (58.1, 2.8 um), 43.3 um from
its mouth island. No spare lies more than 3.43 um from its island's centre, and
legalization moved no cell more than 2 um. The stage takes 5 s.

The check failed as it should on three damaged copies (``make check-spares-faults``): a
spare NAND2x2 with its ``A`` input on ``merge_word[0]``'s net gave one finding, the
hazard island removed gave four (channel cells 48.1 um from every island), and the
equivalence step's netlist query stopped on spare flops whose ``D`` was moved to
``scan_en``.

What the spares cost
--------------------

=============================  ======================  ======================
figure                         1.3, run h1             1.4, run s1
=============================  ======================  ======================
starting utilization           54.91% with taps        the same floorplan
placement, after repair        56.2% (12,890 um2 with  56.6% with the spares
                               macros)                 (+92 um2)
after the tree                 57%, +35.1 / +5.2 ps    57%, +31.3 / +5.3 ps
first global routes            3,398 tracks over       3,200 tracks over
end of global routing          1 track on one edge     none
densest gcell                  120% at (108.3, 86.6)   119% at (108.3, 83.2)
die above 100%                 2.7%                    2.2%
hold repair after routing      3 rounds kept (781,     round 1 (755 buffers)
                               164 and 1 buffers)      taken back, round 2 (195)
                                                       kept
routed, flow's figures         +33.2 / +10.1 ps        +30.4 / +8.1 ps
sign-off setup, SS             +45.6 ps                +43.5 ps
sign-off hold, FF              +10.0 ps                +8.0 ps
placed cells (without fill)    39,766                  39,858
cell area                      6,247.4 um2             6,256.8 um2
SLVT                           831 cells, 2.1%         1,489 cells, 3.7%
wire length                    294,615 um              292,075 um
``clk`` skew, clock-pin slew   10.2 ps, 25.0 ps        7.3 ps, 31.0 ps
power on the workload          102.2 mW                101.3 mW
clock power                    5.31 mW                 4.54 mW
leakage                        3.152 mW                3.158 mW
IR drop, VSS and VDD           1.07%, 1.03%            1.14%, 1.02%
=============================  ======================  ======================

The stage figures are the ``slow`` and ``fast`` lines of ``cts.rpt`` and ``route.rpt``, the
router's global-routing messages and sign-off's report. Power and IR drop are estimates
on the abstract SRAM model.

Most differences come from the repair after the tree, not from the spares themselves.
In 1.3 that repair kept 3,815 resized cells, 1,592 of them threshold swaps back to LVT,
and removed 599 buffers. In 1.4 it tried 3,209 resizes, gained nothing over the
starting +35.6 ps and took them all back. The routed layout therefore keeps the SLVT
share of the placement (3.7%), and its path classes move both ways at SS:

===========================  ==========  ==========
class, setup at SS           1.3 (h1)    1.4 (s1)
===========================  ==========  ==========
step-up products             +45.6 ps    +43.5 ps
gradient shift and saturate  +59.2 ps    +43.9 ps
gradient k*S product         +51.2 ps    +68.0 ps
gradient num*recip product   +52.5 ps    +73.2 ps
gradient squares             +56.5 ps    +68.0 ps
lattice products             +70.2 ps    +75.2 ps
merge loop                   +77.9 ps    +77.6 ps
SRAM read and 8-to-1 mux     +183 ps     +186 ps
===========================  ==========  ==========

These are ``make g1000-classes`` and ``make spare-classes`` on each layout's sign-off
parasitics. The merge loop keeps its +77.6 ps, and only 11 of its endpoints lie under
+100 ps, against 103 in 1.3.

Hold is worst at FF on a scan hop of the stage-1 gradient (``sum[4]`` to the scan input
of ``k_2[8]``, +8.0 ps). The worst hop into or out of a spare flop is the next,
``spare_hazard_SDFHx1_clk_2`` to the scan input of bank 4's ``write_enable``, at +8.1 ps,
and the 105 spare flops' scan inputs all keep at least +9.4 ps. The clock power fell
although 105 flops joined the tree: the tree builder made another tree (skew 7.3 ps where
1.3 had 10.2 ps), so the spares' own share cannot be read from the two totals. The
spares add 6 uW of leakage. The worst ``VSS`` drop stays at the same context-store cell
at (120.2, 35.6 um), 0.48 mV deeper.

Where the spares are
--------------------

``make spare-picture`` draws the final layout from its GDS and DEF with KLayout
(``flow/marked_picture.py``, ``marks=spare``) and marks the spare gates in red, the
``clk`` flops in blue, the ``pclk`` flops in green and the tie cells in black, each
enlarged by 0.6 um so that a lone cell shows. Macros are dark grey. It stops when the DEF
lacks the macros or any kind of spare. The 14 channel-mouth islands sit at the mouths of
the channels between the macros of both rows (nine south, five north), the unit islands
in the band, and seven of the ten coverage islands in the two north corners:

.. image:: layout_spare.png

Sign-off and own checks
-----------------------

``signoff run signoff/npa_spare.toml --record`` on s1::

    PASS  ir           2 of 2 items passed, 1268 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npa_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on s1 all passed: four-state, scan shift through all eight
chains (the ``clk`` chains are 1,209 to 1,212 flops long and the ``pclk`` chain 392,
with the spare flops), netlist figures (latency 21, read-to-write distance 13 on the
routed netlist), both equivalence proofs (105 free spare flops replaced by wires before
the placed and final proofs), the floorplan and clock checks (8.5 ps of skew over the
``clk`` registers), SLVT share, the views check and ``check-sdc`` in both modes at every
corner. ``make spare-outline`` found die area, rows and the 24 macro places equal to
1.0's, and ``make spare-lef-pins`` the 194 pins.

While s1 was being signed off, one stage of the spare build was run by hand with the
core size left out of its settings, and make then rebuilt the layout from the spare
stage on. The rebuilt DEF has the same components, places and number of wire segments
as the one that sign-off read, and the own checks above ran on it.

Release run
-----------

``make signoff`` in a fresh clone of commit a40ff6d, with an empty ``build/``, ran on
2026-12-21 from 12:16 to 15:30 UTC (194 minutes, eight threads a stage) and built and
signed off all five releases. Its summary lines::

    SIGNOFF PASS npa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_spares: 627 spares in 29 islands (6 with pclk flops), 1.57% of 39858 placed cells
    check_spares: farthest cell 27.9 um from an island in the band and corners (limit 30.0), 43.3 um in the channels (limit 45.0)
    check_spares: farthest APB register 21.9 um from an island with pclk flops (limit 30.0)
    check_spares: PASS
    spare_flops: 105 free spare flops replaced by wires
    spare-outline: die area, 1908 rows and 24 macro places equal to 1.0's
    spare-lef-pins: 194 pins equal to 1.0's

All 75 result lines of the run passed: five sign-offs, four layouts and 66 own-check lines.
For ``npa`` and ``npa_eco`` sign-off found no lock folder beside the clone and marked lock
not applicable; ``signoff run CONFIG --only lock`` on both, on the same clone after the
run, passed (3 and 2 items). The three later sign-offs compared the lock and passed it.

The ``--record`` runs of ``npa_900``, ``npa_1000`` and ``npa_spare`` left
``runs/signoff.csv`` unchanged, so ``npa_spare`` repeated s1's 19 recorded figures, and
``make spare-picture`` drew the committed picture again pixel for pixel. The final DEFs
of the grades had these SHA-256 sums, the same as in an earlier release run of commit
4ec9c2e, where they were found byte-identical to those of 1.3's release build:

======================  ====================================================================
layout                  SHA-256 of ``7_final.def``
======================  ====================================================================
1.2, ``build/g900``     dea2ef627f6dc85243f0fb5f7ba45fb99cf2ddc7641f716fdb9f69444033bf69
1.3, ``build/g1000``    03ffade3d8c51f177a3e4d3ac7909f8ba2b1bf79b63840dd7468b144ffe1a341
1.4, ``build/spare``    2569999f6a59563152b771954d682e778f341257dff8cb32a89f24b3ed2a32b2
======================  ====================================================================

After the run, the two picture scripts of 1.1 and 1.4 were merged into
``flow/marked_picture.py``, which drew the ECO's two pictures and this one again with no
pixel changed (ImageMagick ``compare -metric AE`` 0 on each, from the release run's
databases). On that occasion the scripts' own checks were found unable to fail: under
KLayout, ``raise SystemExit`` with a message ends with status 0. The merged script exits
with status 1, and was seen to do so on a DEF without spares (the 1.3 layout), on the
1.4 DEF for the ECO's marks (no added cells) and on an unknown ``marks`` value.

That earlier run, a fresh clone of 4ec9c2e, had passed the sign-offs of the four earlier
releases when the machine restarted during its spare part, and was not resumed. The
commits between 4ec9c2e and a40ff6d change only documents and notes.

Not checked
-----------

No fix has yet been made on this base, so the metal-only procedure of the integration
notes and sign-off's ``[frozen]`` table for it have not been run. The detour figures of
the distance rule are the specification's estimate from 1.3's wires, not a timed fix.
