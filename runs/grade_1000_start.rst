Release 1.2 at 1.0 ns
=====================

Before anything of the 1 GHz grade is built, we timed the routed release 1.2 layout
(``build/g900/pnr/7_final``, laid out for 1.111 ns, whose sign-off gave the release
figures of +92.3 ps setup at SS and +11.8 ps hold at FF) against the grade's constraints
``npa_1000_func.sdc`` and ``npa_1000_shift.sdc``, on sign-off's SS and FF parasitics of
that layout. It ran on 2026-12-21 as ``make -j2 g1000-start``, in ``build/g1000_start/``,
with four threads a timer and about two minutes a run.

How the layout was timed
------------------------

The method is that of run record "Release 1.1 at 1.111 ns": ``scripts/period_classes.tcl``
in OpenSTA on the routed netlist with sign-off's SPEF, clocks propagated, on-chip
variation and the register libraries read without the clock gates' GCLK condition, then
``scripts/path_classes.py`` on the four endpoint tables. Only the inputs differ. The 1 GHz
mode files set ``clk`` to 1,000 ps in ``func`` and every clock to 10 ns in ``shift``, and
source the grades' common file, in which the ``clk``/``pclk`` crossings are bounded to one
core period (now 1,000 ps in both modes). The port budgets are absolute, as in the limits.

Result at 1.0 ns
----------------

Setup fails at SS in functional mode only, on 51 endpoints. Hold does not depend on the
period and is as in 1.2.

=====  ======  ==========  =======  =========  ==========  =======
mode   corner  setup WNS   failing  TNS        hold worst  failing
=====  ======  ==========  =======  =========  ==========  =======
func   SS      -18.7 ps    51       -425.2 ps  +28.5 ps    0
func   FF      +259.1 ps   0        0          +11.8 ps    0
shift  SS      +500.9 ps   0        0          +28.5 ps    0
shift  FF      +733.5 ps   0        0          +11.8 ps    0
=====  ======  ==========  =======  =========  ==========  =======

Shift mode is again bounded by the crossings. At FF in functional mode the ``tap_*``
outputs are worst, because their 625 ps budget does not scale with the clock. Counted by
endpoint in func at SS, 90 endpoints are under +10 ps, 124 under +21 ps, 192 under +37 ps
(one setup uncertainty) and 403 under +100 ps. By class (func, SS, setup):

============================  =======  =========  =======  =============
class                         failing  worst ps   TNS ps   under +100 ps
============================  =======  =========  =======  =============
step-up products              17       -18.7      -176.0   59
lattice products              6        -17.9      -52.3    31
gradient num*recip product    7        -14.8      -58.0    41
gradient k*S product          20       -11.7      -137.9   54
gradient shift and saturate   1        -1.1       -1.1     52
gradient squares              0        +3.6       0        21
configuration fan-out         0        +7.5       0        21
merge loop                    0        +23.1      0        113
gradient power steps          0        +36.7      0        6
step-up taps                  0        +69.1      0        5
============================  =======  =========  =======  =============

The failing endpoints sit in all three gradient stages (k*S: 12 in stage 3, 6 in stage 2,
2 in stage 1) and in the step-up's ``product_32``, ``product_31`` and ``product_12``, where
13 of the 17 are launched from the merge register ``merge_word``. Under +37 ps, the shift
and saturate class has 49 endpoints, the step-up products 45 and the k*S products 41. The
other classes keep more than 100 ps: gradient numerator +115, lattice errors +141, SRAM
read and 8-to-1 mux +148, reciprocal +161, ``tap_*`` outputs +187, ``det_*`` inputs +198,
merge select +226, scan +264, slot issue and control +276, hazard and bank control +294,
stage enables +298, resets +394, pipeline registers +477, input selector +523, SRAM inputs
+525, SRAM clock gates +564, crossings +787 and APB +5,412 ps. No endpoint was left
unclassified. Hold at FF is worst at the SRAM inputs and the scan hops (+11.8 to +12 ps),
then APB (+13 ps) and the pipeline registers (+14 ps).

Worst paths
-----------

The worst endpoint of each class under +40 ps, from ``classes.txt``::

   -18.7  u_store/u_merge/merge_word[61]/QN -> u_step_up/g_order_3.product_32[29]/D
   -17.9  u_datapath/u_lattice/eb2[3]/QN -> u_datapath/u_lattice/q2a[9]/D
   -14.8  u_datapath/g_stage_3.recip_3[13][4]/QN -> u_datapath/g_stage_3.u_gradient_3/product[28]/D
   -11.7  u_datapath/g_stage_3.u_gradient_3/k_2[1]/QN -> u_datapath/g_stage_3.u_gradient_3/ks[11]/D
    -1.1  u_datapath/u_gradient_1/shift_5[0]/QN -> u_datapath/u_gradient_1/dk[14]/D
    +3.6  u_datapath/window_5[10]/QN -> u_datapath/u_gradient_1/cross_1[14]/D
    +7.5  u_ctrl/cfg_step[15]/QN -> u_datapath/u_gradient_2/dpf_3[17]/D
   +23.1  u_store/u_merge/take_own/QN -> u_store/g_stage[1].write_data[38]/D
   +36.7  u_datapath/u_gradient_1/pf_1[0]/QN -> u_datapath/u_gradient_1/diff_f[19]/D

(register suffixes left out). From ``func_SS.setup.rpt``, with the cells counted after the
launching register, the clock arrivals at the two register pins (launch late, capture
early, with the 5% derates) and the common-path credit, all in ps:

============================  ======  ===========  ========================================  ==========  ============  ======
class                         slack   cells, SLVT  slow stages                               worst load  clocks        credit
============================  ======  ===========  ========================================  ==========  ============  ======
step-up products              -18.7   22, 15       4 full adders, 332 ps                     12.1 fF/18  208.3, 178.8  16.2
lattice products              -17.9   23, 2        ``eb2`` on 23 loads (84 ps), ``OA211x2``  18.4 fF/21  211.1, 177.2  9.2
                                                   on 21 (77 ps), 4 full adders, 220 ps
gradient num*recip product    -14.8   26, 6        8 full adders, 330 ps                     14.0 fF/22  209.4, 178.2  23.0
gradient k*S product          -11.7   24, 8        ``k_2`` on 28 loads, 5 full adders,       19.1 fF/28  211.1, 177.8  16.2
                                                   282 ps
gradient shift and saturate   -1.1    26, 7        shift amount on 33 and 29 loads, 15       20.3 fF/33  209.7, 178.4  23.1
                                                   AND and OR gates in a row, 494 ps
gradient squares              +3.6    18, 0        ``INVx1`` on 10 loads (92 ps slew),       18.0 fF/31  209.9, 177.9  23.1
                                                   9 full adders, 436 ps
configuration fan-out         +7.5    27, 0        5 buffers after ``cfg_step`` (162 ps),    27.1 fF/37  212.0, 176.9  15.9
                                                   8 ``AND2x2`` in a row (213 ps)
merge loop                    +23.1   26, 3        ``take_own`` through 7 repeaters          21.7 fF/14  208.9, 176.3  15.4
                                                   (142 ps), select (82 ps), 7 full adders
gradient power steps          +36.7   20, 0        15 full adders in a ripple, 636 ps        2.7 fF/4    212.0, 177.0  16.0
============================  ======  ===========  ========================================  ==========  ============  ======

The load column gives the largest capacitance on the path with its fan-out. Every path
takes 891 to 947 ps from the launching clock pin to the data pin. The loads stay small and
the start and end registers lie 7 to 32 um apart, so wire plays a small part on all but the
merge loop. The
clocks cost each path 29 to 35 ps (launch at 208 to 212 ps, capture at 176 to 178 ps), of
which the common part returns 9 to 23 ps. The credit depends on where the two clocks part:
about 23 ps below a third-level buffer (num*recip, shift and saturate, squares), 16 ps
below a second-level one, and 9.2 ps on the lattice path, whose registers lie 17 um apart
but hang on different halves of ``clkbuf_1_0_0`` (``clkbuf_2_1`` and ``clkbuf_2_2``).
The worst path overall (excerpt)::

   Fanout    Cap   Slew  Delay   Time   Description
                   35.6    1.1  208.3 ^ u_store/u_merge/merge_word[61]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        8   10.7   43.8   76.3  284.6 v u_store/u_merge/merge_word[61]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        1    1.5   59.1   68.2  615.5 v u_step_up/_5979_/SN (FAx1_ASAP7_75t_L)
        4    3.3  100.4   95.9  879.0 v u_step_up/_5982_/SN (FAx1_ASAP7_75t_SL)
                   17.9    0.0 1153.7 ^ u_step_up/g_order_3.product_32[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                   34.5    2.2 1178.8 ^ u_step_up/g_order_3.product_32[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -37.0 1141.8   clock uncertainty
                          16.2 1158.0   clock reconvergence pessimism
                         -23.0 1135.0   library setup time
                                -18.7   slack (VIOLATED)

The merge loop is the only class whose worst path crosses the die. ``take_own`` sits at
x = 152 um under stage 1's bank 6. Its select is repeated 100 um west to the select gate
at x = 79 um under bank 1, whose output runs 53 um back east to the adder and the saturation
at x = 132 um under bank 5, next to ``write_data``. The places are from ``7_final.def``,
the lines from ``func_SS.setup.rpt`` (excerpt)::

   Fanout    Cap   Slew  Delay   Time   Description
        3    3.8   22.7   52.0  260.9 ^ u_store/u_merge/take_own$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       14   21.7   41.2   31.8  402.7 v rebuffer4962/Y (BUFx6f_ASAP7_75t_L)
        3   14.8   80.4   82.2  485.0 v u_store/_18001_/Y (AO32x2_ASAP7_75t_L)
        1    1.2   67.6   51.7  536.6 ^ u_store/_18003_/CON (FAx1_ASAP7_75t_L)
       18   19.5   67.6   64.7  954.8 ^ u_store/_18028_/Y (OR2x4_ASAP7_75t_L)
                   22.5    0.1 1107.5 ^ u_store/g_stage[1].write_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 23.1   slack (MET)

Of its 899 ps from the clock pin, 52 ps are the register's, 142 ps go to the select's
repeaters, 82 ps to the select gate, 405 ps to the add and 217 ps to the saturation and
the write-data select.

Levers by class
---------------

The 51 failing endpoints need at most 18.7 ps each. The 1.2 netlist was synthesized for
1.111 ns and has 1.5% SLVT against the 32% limit, so resynthesis at 1.0 ns and SLVT on
the cones come first for every datapath class.

==============================  ==========================================================
class                           levers
==============================  ==========================================================
step-up products                Resynthesis at 1.0 ns, for the product's final adder.
                                SLVT is largely spent here (15 of 22 cells). Placement
                                gains little, because ``merge_word`` lies 11 um from the
                                first gate. A common branch one level lower would return
                                about 7 ps.
lattice products                SLVT (2 of 23 cells), repair of the ``eb2`` and
                                ``OA211x2`` fan-outs, and common-path credit. Hanging both
                                register groups on one second- or third-level branch is
                                worth about 7 to 14 ps.
gradient num*recip product      Resynthesis (8 full adders) and SLVT (6 of 26). The credit
                                is already 23 ps. ``recip_*`` are delay-line copies of the
                                reciprocal, so an earlier clock at the last copy has room
                                on its input (+332 ps or more at SS), with hold of what it
                                launches checked at FF.
gradient k*S product            Resynthesis, repair of the ``k_2`` fan-out (28 loads, then
                                ``OR2x6`` on 23), SLVT (8 of 24), and common-path credit
                                as for the step-up.
gradient shift and saturate     Repair of the shift amount's fan-out and resynthesis of
                                the 15-gate chain. With 49 endpoints under +37 ps, the fix
                                must act on the whole class.
gradient squares                SLVT (none yet), sizing of the ``INVx1`` on 10 loads,
                                resynthesis.
configuration fan-out           Repair and placement of the tree that takes ``cfg_step``
                                to the stages, resynthesis of the ``AND2x2`` chain, SLVT.
                                No exception, as in 1.0.
merge loop                      Placement of the select gate and the adder next to each
                                other (now 53 um apart) between the banks that they
                                read, the order of select and add (the select comes
                                first, 224 ps of it behind ``take_own``), and a faster
                                adder, by synthesis constraints. The merge stays in one
                                cycle. Its 113 endpoints under +100 ps are the most of
                                any class.
gradient power steps            Resynthesis with a faster adder than the ripple carry,
                                SLVT (none yet).
step-up taps                    Resynthesis alone.
SRAM read and 8-to-1 mux        None for setup on these figures (+148 ps, an estimate on
                                the abstract SRAM model). Placement next to the banks is
                                not needed for this class yet.
ports, crossings, APB, scan,    None. ``tap_*`` keep +187 ps at SS and +259 ps at FF,
others                          ``det_*`` +198 ps, so the tree at the port registers is not
                                needed for setup.
hold at FF                      None failing. A later clock at the failing registers is
                                limited by their scan hops (+12.9 to +14.2 ps at FF) and
                                data pins (+25.7 ps and more).
==============================  ==========================================================

No class needs an RTL change on these figures. The useful-skew figures above are each
register group's worst hold. The paths that the failing registers launch are not in the
tables, which hold each endpoint's worst path only, so their setup room is unknown.

Against 1.2 at 1.111 ns
-----------------------

Every functional setup endpoint on ``clk`` lost exactly 111.0 ps (to 0.1 ps) against the
1.111 ns tables of ``make g900-classes`` on the same layout and parasitics. The 605
endpoints on ``pclk`` alone and every hold figure are unchanged, and in shift mode only
the 271 crossing endpoints moved. The classes therefore keep 1.2's order (run record
"Release 1.2 at 900 MHz"):

=======================  ==================  ==============
figure                   1.2 at 1.111 ns     1.2 at 1.0 ns
=======================  ==================  ==============
setup, func, SS          +92.3 ps            -18.7 ps
endpoints under +100 ps  14                  403
setup, func, FF          +370.1 ps           +259.1 ps
setup, shift, SS         +611.9 ps           +500.9 ps
hold, FF                 +11.8 ps            +11.8 ps
merge loop, SS           +134 ps             +23.1 ps
SRAM read and mux, SS    +260 ps             +148 ps
=======================  ==================  ==============

The routed 1.1 layout at 1.111 ns (run record "Release 1.1 at 1.111 ns") had 335 endpoints
under +100 ps and one failing. The 1.2 netlist took its four nearest classes from there to
+92 to +99 ps, and at 1.0 ns those same four fail by 11.7 to 18.7 ps.

Not checked
-----------

The TT corner was not timed, and sign-off itself was not run on the grade's constraints.
These are figures of the 1.2 layout at the new clock. A layout built for 1.0 ns will have
other paths near its limit. OpenSTA counts 251 drivers without parasitics, as at 1.111 ns
on this layout, and they were not examined here. The full path reports hold the 20 worst
paths and the worst path of each register pair, so cells, loads and clocks are given for
the worst path of each class only. The SRAM's timing rests on its abstract model, so the
SRAM classes' figures are estimates.
