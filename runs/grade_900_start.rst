Release 1.1 at 1.111 ns
=======================

Before anything of the 900 MHz grade is built, we timed the routed release 1.1 layout
(the ECO layout ``build/eco/pnr/8_eco`` of commit 220d1b7, whose RTL is ``rtl/`` with
``eco/rtl.patch``) against the grade's constraints ``npa_900_func.sdc`` and
``npa_900_shift.sdc``, on sign-off's own parasitics of that layout, at SS and FF. It ran
on 2026-12-20 as ``make -j2 g900-start``, which runs ``scripts/period_classes.tcl``
in OpenSTA for each mode and corner (four threads, about two minutes a run) and then
``scripts/path_classes.py`` on the four tables, in ``build/g900_start/``.

How the layout was timed
------------------------

The script reads the layout's netlist ``8_eco.v``, the SS or FF SPEF that sign-off
extracted from it, and the SDC behind the tree (``clock_tree_built`` set, clocks
propagated, on-chip variation), then reads the SPEF again, as sign-off's timing does. It
writes one row per endpoint and path group with slack, startpoint, endpoint and clocks,
the 20 worst full paths of each check and the worst full path of every register pair
under +100 ps of setup slack or failing hold.

Two things had to match sign-off before the classes meant anything:

* The router's timer is not sign-off's. On the same layout, SPEF and 1.0 SDC its worst
  setup slack was +133.4 ps (sign-off +134.1 ps), but single endpoints differed by up to
  26 ps. It takes an output delay against the reference register's early arrival, which
  costs ``tap_data`` 18.6 ps, and on hold it takes a faster conditional arc of multi-input
  cells (``AO32x1`` A2 to Y: 17.5 ps against sign-off's 28.1 ps). Setup paths came out up to
  7.7 ps better than sign-off's, most of them from the reset synchronizers. So the script
  runs in OpenSTA on the netlist.
* Sign-off reads the register libraries without the condition ``(ENA) + (!ENA * SE)`` on
  the clock gates' GCLK arcs. With the kit's files, shift mode loses the gated macro
  clocks and with them 3,552 setup and hold paths at the macros' pins (``wdata_in``,
  ``raddr_in``, ``waddr_in``, ``ren_in``, ``wen_in``). The script reads such copies as well,
  written under ``build/g900_start/liberty_SS`` and ``liberty_FF``.

At 1.25 ns with the 1.0 constraints the script then gives sign-off's figures for 1.1:

===========================  ====================  ====================
figure                       sign-off, 1.1         this script
===========================  ====================  ====================
setup, func, SS              +134.1 ps             +134.13 ps
hold, func, FF               +10.9 ps              +10.89 ps
setup, shift, SS             +774.2 ps             +774.19 ps
setup, func, FF              +507.8 ps             +508.81 ps
paths, func and shift        39,102 and 39,356     the same, same startpoints
largest difference           (every mode, SS, FF)  1.0 ps, port paths only
===========================  ====================  ====================

The only differences are on port paths, whose reference register at the mean clock
arrival each session picks again. The comparison with sign-off's endpoint tables was a
one-off check and is not part of the repository. ``make g900-start-check`` repeats these
runs and prints their worst slacks.

Result at 1.111 ns
------------------

Nothing fails but one setup endpoint at SS. Hold does not depend on the period and is
as in 1.1.

=====  ======  ==========  =======  ========  ==========  =======
mode   corner  setup WNS   failing  TNS       hold worst  failing
=====  ======  ==========  =======  ========  ==========  =======
func   SS      -4.9 ps     1        -4.9 ps   +27.7 ps    0
func   FF      +369.8 ps   0        0         +10.9 ps    0
shift  SS      +635.2 ps   0        0         +27.7 ps    0
shift  FF      +859.5 ps   0        0         +10.9 ps    0
=====  ======  ==========  =======  ========  ==========  =======

Shift mode is bounded by the pclk to clk crossings, which now take 1,111 ps there too.
Counted by endpoint in func at SS, 9 endpoints are under +10 ps, 56 under +21 ps, 132
under +37 ps (one setup uncertainty) and 335 under +100 ps. By class (func, SS, setup):

============================  =======  =========  =======  =============
class                         failing  worst ps   TNS ps   under +100 ps
============================  =======  =========  =======  =============
gradient num*recip product    1        -4.9       -4.9     31
gradient k*S product          0        +0.2       0        39
lattice products              0        +0.7       0        20
step-up products              0        +1.8       0        45
gradient shift and saturate   0        +9.7       0        52
merge loop                    0        +14.9      0        110
gradient squares              0        +17.1      0        11
reciprocal                    0        +49.1      0        9
gradient numerator            0        +50.2      0        6
step-up taps                  0        +50.9      0        2
configuration fan-out         0        +58.2      0        6
gradient power steps          0        +80.8      0        4
============================  =======  =========  =======  =============

The other classes keep more than 100 ps: lattice errors +168, ``tap_*`` outputs +290,
SRAM read and 8-to-1 mux +308, ``det_*`` inputs +316, scan +330 (its ports take 500 ps
in func), slot issue and control +384, merge select +394, stage enables +397, resets
+477, hazard and bank control +481, pipeline registers +558, SRAM inputs +633, SRAM
clock gates +665, input selector +669, crossings +919 and APB +5,404 ps. No endpoint was
left unclassified. Hold at FF is worst on the scan hops (+10.9 ps), then at the macro
pins (SRAM inputs, +13.7 ps on ``raddr_in``), the merge history (+13.7 ps), ``apb_*``
inputs (+15.4 ps) and ``det_*`` inputs (+23.5 ps).

Worst paths
-----------

The worst endpoint of each class under +100 ps, from ``classes.txt``::

    -4.9  u_datapath/recip_9[2]/QN -> u_datapath/u_gradient_1/product[28]/D
    +0.2  u_datapath/u_gradient_2/k_2[1]/QN -> u_datapath/u_gradient_2/ks[16]/D
    +0.7  u_datapath/u_lattice/f1m[1]/QN -> u_datapath/u_lattice/q2b[9]/D
    +1.8  u_store/u_merge/merge_word[59]/QN -> u_step_up/g_order_3.product_32[24]/D
    +9.7  u_datapath/u_gradient_2/shift_5[3]/QN -> u_datapath/u_gradient_2/dk[3]/D
   +14.9  u_store/u_merge/take_own/QN -> u_store/u_merge/merge_word[0]/D
   +17.1  u_datapath/u_lattice/eb3[3]/QN -> u_datapath/g_stage_3.u_gradient_3/cross_1[18]/D
   +49.1  u_store/rd_word[134]/QN -> u_datapath/u_recip_1/total[19]/D
   +50.2  u_datapath/u_gradient_2/ks[0]/QN -> u_datapath/u_gradient_2/num[20]/D
   +50.9  u_step_up/product_12[17]/QN -> u_step_up/a1p[18]/D
   +58.2  u_ctrl/cfg_step[15]/QN -> u_datapath/g_stage_3.u_gradient_3/dpf_3[17]/D
   +80.8  u_datapath/u_gradient_2/square_b[0]/QN -> u_datapath/u_gradient_2/diff_b[19]/D

(register suffixes such as ``$_DFFE_PP_`` left out). All twelve are logic paths of 22 to
32 cells with 951 to 1,054 ps from the launching clock pin to the data pin. The largest
load on any of them is 25 fF, on the fan-out of the launching register (``cfg_step``,
``take_own``), so wire plays a small part. The failing one, from ``func_SS.setup.rpt``::

    Fanout    Cap   Slew  Delay   Time   Description
                    34.6    1.8  233.0 ^ u_datapath/recip_9[2]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
        12    7.7   35.3   71.5  304.6 v u_datapath/recip_9[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
        20   12.9   73.2   64.6  369.1 ^ remap4756/Y (XOR2x2_ASAP7_75t_SL)
         3    3.1  112.5  112.0  753.3 v u_datapath/_27124_/SN (FAx1_ASAP7_75t_L)
                    16.3    0.0 1287.4 v u_datapath/u_gradient_1/product[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                    30.3    1.9 1310.3 ^ u_datapath/u_gradient_1/product[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -37.0 1273.3   clock uncertainty
                           25.2 1298.5   clock reconvergence pessimism
                          -15.9 1282.6   library setup time
                                  -4.9   slack (VIOLATED)

Ten of its 26 cells are SLVT. Among the paths under +20 ps, the stage-2 k*S path gets the
least common-path credit (8.8 ps against 16 to 27 ps on the others), because ``k_2``
hangs on one half of the tree (``clkbuf_1_0``) and ``ks`` on the other (``clkbuf_1_1``).
In the shift-and-saturate path the shift amount ``shift_5[3]`` drives 28 loads and its
inverter 21, and these two cells take 192 ps. The merge loop's worst path is a ripple
carry of 16 ``FAx1`` cells after the ``take_own`` select, with two SLVT cells in 27, and
the reciprocal's and the numerator's adders are chains of 20 and 21 full adders.

Levers by class
---------------

==============================  ==========================================================
class                           levers
==============================  ==========================================================
gradient num*recip product      Synthesis and repair at 1.111 ns, SLVT on the product
                                cone. ``recip_9`` is a plain copy of the reciprocal, so
                                an earlier clock there is possible, with hold at the
                                product registers (+26.9 ps at FF) checked.
gradient k*S product            Synthesis and repair, then a tree that hangs each
                                gradient stage's registers on one branch, worth about
                                16 ps of common-path credit on stage 2. Stage 2 already
                                has 18 SLVT cells in 27.
lattice products                SLVT (one SLVT cell in 31) and synthesis.
step-up products                Synthesis and SLVT. The product is launched from the
                                merge register, so the step-up's first stage is best
                                placed next to it.
gradient shift and saturate     Repair of the shift amount's fan-out, synthesis, SLVT.
merge loop                      Synthesis at 1.111 ns with a faster adder than the ripple
                                carry, and SLVT. The RTL must keep the merge in one cycle.
gradient squares                SLVT and synthesis.
reciprocal, numerator           Synthesis (faster adders). No SLVT in these paths yet.
step-up taps, power steps       Synthesis and repair at the new clock alone.
configuration fan-out           Synthesis and repair (``cfg_step`` drives the three
                                stages' power-step shifters). No exception.
ports, SRAM read and inputs,    None. The 1.1 layout keeps 290 ps and more, so neither
crossings, APB, scan, others    the placement next to the banks nor the tree at the port
                                registers is needed for setup.
hold at FF                      None failing. Useful skew and any change to the port
                                registers must keep the scan hops (+10.9 ps), the macro
                                pins (+13.7 ps) and ``det_*`` (+23.5 ps).
==============================  ==========================================================

No class needs an RTL change on these figures. The 1.1 netlist was synthesized for
1.25 ns, with 1.8% SLVT against the 32% limit, so the first two levers have room.

Not checked
-----------

The TT corner was not timed, and sign-off itself was not run on the grade's
constraints. The figures are those of the 1.1 layout at the new clock, and a layout built
for 1.111 ns will have other paths near its limit. The class rules were written from the
1.1 names and RTL. They sort every one of its endpoints at 1.25 and 1.111 ns, and a new
netlist's registers that they do not know are counted and listed as unclassified.
``path_classes.py`` was seen to stop with an error on an empty, missing or cut-short
table, a slack that is no number, a table without setup rows and one whose least slack
is not the timer's worst. The SRAM's timing rests
on its abstract model, so the SRAM classes' figures are estimates. OpenSTA counts 223
drivers without parasitics, and none of them has a load (144 are the macros'
``rdata_out[63:58]``, most others unused full-adder carries, two are ``apb_paddr`` bits).
