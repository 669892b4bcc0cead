Release 1.3 at 1 GHz
====================

The grade is release 1.1's RTL laid out afresh for ``clk`` at 1.0 ns, in the 1.0 outline
with the 1.0 pins and macro places. ``make g1000`` runs the 1.0 stage scripts a second
time under ``build/g1000``, with ``constraints/npa_1000_func.sdc`` and
``npa_1000_shift.sdc`` on the grades' common file and with 1.0's core size. Run h1 was
built on eight threads on 2026-12-21 from the inputs of commit cb75f12 and signed off by
``signoff run signoff/npa_1000.toml`` without ``--record``. Its hand-off views were written
by ``flow/views.tcl`` of commit 8ab7f02.

Starting point
--------------

Timed at 1.0 ns on its sign-off parasitics, the routed 1.2 layout fails 51 setup
endpoints at SS by up to 18.7 ps (-425.2 ps in all), in five arithmetic classes: the
step-up products, the lattice products, the gradient's num*recip and k*S products, and
one shift-and-saturate endpoint (run record "Release 1.2 at 1.0 ns"). 403 endpoints lie
under +100 ps. The merge loop keeps +23.1 ps and the SRAM read and 8-to-1 mux +148 ps, and
hold and shift mode pass. The failing paths are long logic paths with small loads in a
netlist synthesized for 1.111 ns, so we started with synthesis and repair at 1.0 ns and
left the other levers until a class showed that it needed one.

The design review of the grade's plan (document "Design review", section "Release 1.3:
1 GHz speed grade", SH-1 to SH-5) ran while h1 was being built and used none of its
results. h1 bears out SH-1, since synthesis and repair closed every class. The merge
loop keeps +77.9 ps, so the ``take_own`` fan-out of SH-2 was left as it is, and the
macros and port registers stay where SH-3 and SH-5 left them. The review projected about
101.5 mW and 7.9 to 8.5 mV on ``VSS``, against h1's 102.2 mW and 7.52 mV.

Run h1: synthesis and repair at 1.0 ns
--------------------------------------

Synthesis at 1.0 ns gave 34,352 cells with 8,753 registers (1.2 at 1.111 ns: 33,968) and
-80.6 ps before any repair (-7,466 ps in all), with ideal clocks and fan-out wire
estimates (1.2: -90 ps). Its own layout estimate met the clock with 3 ps to spare. It put
1,932 cells on SLVT (5.6%, where 1.2's synthesis chose 3.9%). The flow then ran
unchanged, and the starting utilization in 1.0's core came to 54.32% (54.91% with taps).

==============  ==========  ==========  ==========================================
stage           setup, SS   hold, FF    remark
==============  ==========  ==========  ==========================================
placement       +48.8 ps    n/a         ideal clocks, 56% with repair buffers
clock tree      +35.1 ps    +5.2 ps     after repair, 57%
global route    n/a         n/a         3,398 tracks over after the first routes,
                                        one track on one gcell edge at the end
routing         +33.2 ps    +10.1 ps    extracted, no router marker and no
                                        antenna violation
sign-off        +45.6 ps    +10.0 ps    ``SIGNOFF FAIL``, on the record item only
==============  ==========  ==========  ==========================================

The stage figures are the ``slow`` and ``fast`` lines of ``cts.rpt`` and ``route.rpt`` and
the worst slack of ``place.rpt``. Global routing is tighter than in 1.2. Its densest
gcell, at (108.3, 86.6) um in the north row, is at 120% of what detailed routing can fill, and
2.7% of the die lies above 100% (1.2: 111% and 0.4%). Detailed routing started from 8,150
violations and ended with none.

The hold repair on the extracted wires (8 ps in hand, and 4 ps more hold uncertainty at
the macro clock pins) took three rounds. The first inserted 781 buffers at 230
endpoints, but the reroute left 212 violations, so the router put 521 of the changed
cells back and kept 719. Before the second round, and again before the third, the router
warned that the global routes it held in memory ran 227 tracks over their gcell edges,
and that an incremental route would leave most of that overflow in place. That round found 222 endpoints under
its margin and inserted 164 buffers, and the third added one more. The repair's own hold
figure went from -3.8 ps before the second round to +8.3 ps after the third. The
detailed route ended with 0 router markers, and sign-off's routing check found no open,
short or rule violation, so the overflow that the warning counts (227 tracks on 196 gcell
edges, all with free tracks by the router's own count) did not reach the wires. 1.2's
repair needed two rounds and gave no such warning.

Sign-off
--------

The end of the log of ``signoff run signoff/npa_1000.toml`` on h1::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for npa_1000: run once with --record, and commit it
    figures: ... synth_cells=34352 die_area_um2=24371 core_area_um2=22932 cell_area_um2=6247.4
    wire_length_um=2.9462e+05 power_mw=102.21 period_ns=1 setup_slack_ns=0.045574
    hold_slack_ns=0.009988 ... adaptations_per_us=1000
    SIGNOFF FAIL npa_1000 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record item asks for the grade's row in ``runs/signoff.csv``, which only a run with
``--record`` writes. ``make signoff`` makes that run, and it is running now in a fresh
clone. The other 28 items passed, the goals among them: 1,000 adaptations per us, latency
21, read-to-write distance 13 and a die area of 24,371 um2.

=====  ======  ==========  =========  =============================================
mode   corner  setup       hold       worst setup path
=====  ======  ==========  =========  =============================================
func   SS      +45.6 ps    +26.3 ps   step-up, ``k3_18[3]`` to ``product_31[20]``
func   TT      +235.5 ps   +14.5 ps   ``tap_data[11]`` output
func   FF      +262.8 ps   +10.0 ps   ``tap_data[15]`` output
shift  SS      +486.2 ps   +26.3 ps   ``pclk`` to ``clk`` crossing, bound 1,000 ps
shift  TT      +644.5 ps   +14.5 ps   the same crossing
shift  FF      +729.9 ps   +10.0 ps   the same crossing
=====  ======  ==========  =========  =============================================

Hold is worst at every corner on the scan hop from ``merge_word[61]`` to the scan input of
the step-up's ``product_12[4]``.

============================  ======================  ===========================
figure                        h1                      1.2 (run g2) or limit
============================  ======================  ===========================
``clk`` insertion, SS         179.2 ps mean           193.9 ps
``clk`` skew                  10.2 ps                 10.2 ps
port registers from the mean  3.1 ps SS, 2.4 ps TT,   limit 50 ps
                              2.1 ps FF
clock-pin slew, TT            25.0 ps                 limit 60 ps
cells                         34,352 synthesized,     33,968 and 39,422
                              39,766 placed
SLVT                          831 cells, 2.1%         1.5%, limit 32%
cell area                     6,247 um2               6,136 um2
utilization                   57.2%                   56.7%
wire length                   294,615 um              295,110 um
============================  ======================  ===========================

The cell counts leave out the 24 macros. The SLVT figures are those of
``cell_mix_final.txt``, the routed layout's count. The repair at placement and after
the tree changed the threshold voltage of 1,941 and 1,592 cells, so the routed layout
keeps far fewer SLVT cells than synthesis chose.

Power and IR drop
-----------------

Sign-off took the activity from bench run ``workload`` at 1.0 ns (``clk`` at 1.0 ns in
the run and in the functional mode, 100% of 165,745 pins annotated) at the typical corner.
Both figures rest on the abstract SRAM model, whose Liberty gives clock-pin energy only,
and on the limits' 2.5 mW per macro, so they are estimates.

===================  ============  ============  =====================================
figure               1.2, 900 MHz  h1, 1 GHz     remark
===================  ============  ============  =====================================
total                91.6 mW       102.2 mW      +11.5%
macros               69.0 mW       76.1 mW       24 x 2.5 mW = 60 mW, the rest their
                                                 Liberty clock-pin energy
internal             27.0 mW       30.4 mW
switching            7.5 mW        8.6 mW
leakage              3.15 mW       3.15 mW       SLVT 1.5% and 2.1%
IR drop, ``VSS``     1.02%         1.07%         7.52 mV, 1.93 points below the 3% limit
IR drop, ``VDD``     0.92%         1.03%         7.20 mV, 1.97 points below the limit
===================  ============  ============  =====================================

By group, the clock network takes 5.3 mW, the registers 14.2 mW and the combinational
cells 6.6 mW (1.2: 4.0, 12.8 and 5.8 mW).

The drop is static, with ideal supplies at the 33 M9 pin shapes of each rail. In 1.0 and
1.2 both rails were worst at the stage-2 macro ``u_store/g_stage[1].g_bank[2]``. In h1
both are worst in the south-centre gap between banks 1 and 3, where ``clk`` enters:
``VDD`` at the tree's root buffer ``clkbuf_0_clk`` (113.0, 27.8 um) and ``VSS`` at
``u_store/_14478_`` (120.2, 35.6 um). By sign-off's voltage tables, that macro now
sees 6.53 mV on ``VDD`` and 7.21 mV on ``VSS``.

Paths by class, before and after
--------------------------------

Setup at SS in functional mode, from ``make g1000-start`` (the 1.2 layout at 1.0 ns,
``build/g1000_start/classes.txt``) and ``make -j2 g1000-classes`` (h1,
``build/g1000_classes/classes.txt``), both on sign-off's parasitics. Worst slack in ps,
with the failing endpoints on the 1.2 layout and the endpoints under +100 ps on both:

============================  =======  ========  =======  ========  =======
class                         failing  1.2       1.2      h1        h1
                              1.2      worst     < +100   worst     < +100
============================  =======  ========  =======  ========  =======
step-up products              17       -18.7     59       +45.6     39
lattice products              6        -17.9     31       +70.2     11
gradient num*recip product    7        -14.8     41       +52.5     20
gradient k*S product          20       -11.7     54       +51.2     42
gradient shift and saturate   1        -1.1      52       +59.2     52
gradient squares              0        +3.6      21       +56.5     17
configuration fan-out         0        +7.5      21       +76.8     1
merge loop                    0        +23.1     113      +77.9     103
gradient power steps          0        +36.7     6        +102      0
step-up taps                  0        +69.1     5        +124      0
gradient numerator            0        +115      0        +75.4     8
SRAM read and 8-to-1 mux      0        +148      0        +183      0
``tap_*`` outputs             0        +187      0        +186      0
``det_*`` inputs              0        +198      0        +210      0
crossings                     0        +787      0        +844      0
all endpoints                 51       -18.7     403      +45.6     293
============================  =======  ========  =======  ========  =======

No endpoint fails in either mode at either corner, and none is left unclassified. h1 has
no endpoint under +37 ps (one setup uncertainty), one under +50 ps and 21 under +60 ps,
where the 1.2 layout had 192 under +37 ps. The gradient numerator is the one class that
came closer, from +115 to +75.4 ps. Hold at FF is worst at the scan hops (+10.0 ps) and the
SRAM inputs (+11 ps), then APB and the pipeline registers (+14 ps), with ``det_*`` at
+26 ps. On the 1.2 layout the SRAM inputs and scan hops had +11.8 to +12 ps, APB +13 ps,
the pipeline registers +14 ps and ``det_*`` +19 ps.

The worst path, from ``func_SS.setup.rpt`` (excerpt)::

   Fanout    Cap   Slew  Delay   Time   Description
                  25.3    0.4  193.6 ^ u_step_up/g_order_3.k3_18[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
        6    4.8   28.3   63.8  257.4 v u_step_up/g_order_3.k3_18[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
       11    9.8   50.5   60.9  463.6 v u_step_up/_4182_/Y (OA211x2_ASAP7_75t_SL)
        1    1.7   66.7   72.4  606.1 v u_step_up/_4185_/SN (FAx1_ASAP7_75t_L)
        2    1.3   58.1   29.4  782.7 v u_step_up/_4216_/SN (FAx1_ASAP7_75t_L)
                  36.8    0.0 1074.9 ^ u_step_up/g_order_3.product_31[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                  22.1    1.6 1162.2 ^ u_step_up/g_order_3.product_31[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        -37.0 1125.2   clock uncertainty
                         24.0 1149.3   clock reconvergence pessimism
                        -28.8 1120.5   library setup time
                                45.6   slack (MET)

It takes 881 ps from the launching clock pin, and the clocks cost it 31 ps, of which the
common part returns 24 ps. The merge loop's worst path still starts at ``take_own`` and now
runs 828 ps from the clock pin to ``merge_word[0]``, against 899 ps to ``write_data[38]`` on
the 1.2 layout.

Levers
------

Only synthesis and repair at the new clock were used. The rest were judged on these
figures and left alone:

* SLVT on the critical cones: the routed layout has 2.1% SLVT against the specification's
  32%, and the nearest class keeps +45.6 ps, so nothing was added by hand.
* Placement next to the banks, and of the merge logic between the banks that it reads: the
  SRAM read and 8-to-1 mux class keeps +183 ps and the merge loop +77.9 ps.
* Clock tree at the port registers and common-path credit: the port registers lie within
  3.1 ps of the mean arrival, and the port classes keep +186 ps or more at SS.
* Useful skew: nothing to fix, and hold at FF (+10.0 ps) would pay for it.
* Faster adder or select order in the merge loop: not needed at +77.9 ps.
* ECO stage: none, since the route report shows no violation and every sign-off timing,
  routing and electrical item passed.
* RTL: unchanged. Latency 21, read-to-write distance 13 and the merge in one cycle stay as
  in 1.1.

Own checks
----------

All passed on h1:

==========================  =================================================================
check                       result
==========================  =================================================================
``g1000-outline``           die area, 1,908 rows and 24 macro places equal to 1.0's
four-state                  no control output unknown after reset
scan shift                  all eight chains of the final netlist, 2,494 shifts
netlist figures             latency 21 and read-to-write distance 13 on the synthesized and
                            the final netlist
equivalence                 synthesized netlist against the RTL, and final netlist against
                            the synthesized one with ``scan_en`` at 0, both proved
floorplan                   54.91% starting utilization, aspect 2.27, 8,753 scan flops
clock                       9.9 ps of skew over 8,379 ``clk`` registers, 200.8 ps latest
                            insertion (limits 30 ps and 300 ps)
SLVT share                  2.1%
``g1000-lef-pins``          194 pins equal to 1.0's
``g1000-picture``           the picture below
views                       LEF and six timing models, the functional ones with no check on
                            ``rst_n`` or ``presetn``, the shift ones with four setup checks
                            on them
``check-sdc``               every port path of the delivered SDCs within 0.8 ps of sign-off's,
                            in both modes at SS, TT and FF
==========================  =================================================================

The routed layout, drawn by ``make g1000-picture`` (``flow/picture.tcl``, scaled to 640
pixels) and copied here:

.. image:: layout_1000.png

Release run
-----------

``make signoff`` in a fresh clone of commit 3575247, with an empty ``build/``, on eight
threads, rebuilt 1.0, applied the 1.1 ECO, built both grades and signed off all four in
157 minutes (9,394 s)::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: PASS g1000 check-sdc
    signoff: PASS g1000-outline
    signoff: PASS g1000-lef-pins
    signoff: PASS missed-edges-1000

(excerpt; all 59 result lines passed). The grade's figures, and with them the rows that
``--record`` wrote to ``runs/signoff.csv``, equal run h1's to the last digit. The 900 MHz
grade, now built on the grades' common constraint file, wrote the rows of its release run
again unchanged, and ``npa`` and ``npa_eco`` gave their recorded figures. The missed-edge
check at 1.0 ns passed in the same run.

What failed or was not checked
------------------------------

* Sign-off of h1 failed on the record item alone, as above. The ``--record`` run of
  ``make signoff`` signed the grade off.
* Mutant 93 of the 1.1 RTL survives sign-off's mutant check here as well (19 of 20
  control mutants caught, 95%).
* Sign-off's RTL comparison is not a full proof, because 365 of 29,892 compare points
  rest on 20,000 random cycles, as in 1.2. The project's two proofs above are complete.
* The DRC deck ran on 53 of the die's 264 windows, and sign-off's power takes no glitch
  power, because the activity comes from a run without cell delays.
* The path classes were timed at SS and FF only. The TT corner is covered by sign-off
  alone.
* The SRAM's timing, power and IR drop rest on the abstract model and are estimates. Hold
  at FF is again the thinnest margin, +10.0 ps at a scan hop and +11 ps at the SRAM
  inputs, where it rests on the macros' typical view.
