Release 1.2 at 900 MHz
======================

The grade is release 1.1's RTL laid out afresh for ``clk`` at 1.111 ns, in the 1.0
outline with the 1.0 pins and macro places (``make g900``, a second make of the 1.0
stage scripts under ``build/g900`` with ``constraints/npa_900_*.sdc``). Runs g1 and g2
were built on eight threads and signed off by ``signoff run signoff/npa_900.toml
--record`` on 2026-12-20.

Starting point
--------------

Timed at 1.111 ns on its sign-off parasitics, the routed 1.1 layout fails one setup
endpoint at SS by 4.9 ps (``recip_9`` to the stage-1 gradient's num*recip product), with
four classes within 2 ps of failing and 335 endpoints under +100 ps; hold and shift mode
pass (run record "Release 1.1 at 1.111 ns"). Every near-critical class is a logic path of
22 to 32 cells with small wire loads, so the first levers were synthesis and repair at the
new clock, with SLVT on the cones as the synthesis chose it. Placement next to the banks
and the tree at the port registers were not needed for setup: the SRAM, port and
crossing classes kept 290 ps or more.

Run g1: synthesis and repair at 1.111 ns
----------------------------------------

Synthesis at 1.111 ns gave 33,968 cells (1.1 at 1.25 ns: 33,668) and -90 ps before any
repair, with ideal clocks and fan-out wire estimates (1.0 at 1.25 ns: -112 ps). The flow
then ran unchanged.

==============  ==========  ==========  ======================================
stage           setup, SS   hold, FF    remark
==============  ==========  ==========  ======================================
placement       +65.4 ps    n/a         ideal clocks, 56% with repair buffers
clock tree      +57.4 ps    +5.0 ps     after repair
routing         +58.5 ps    +11.6 ps    extracted; no router marker
sign-off        +70.3 ps    +11.2 ps    ``SIGNOFF FAIL``: goals
==============  ==========  ==========  ======================================

Every check passed but one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 24433 (at most 24371)

The floorplan sizes the core from the synthesized cell area at 54% utilization, with the
flops counted at their scan twins' area. The grade's netlist has 5,674 um2 of it where 1.0
has 5,641 um2, and the core took one row more: 228.312 x 100.710 um against 1.0's
228.312 x 100.440 um. Fix: the floorplan takes a given core size (``CORE_SIZE``), and the
grade gives it 1.0's. With the variable unset, 1.0's floorplan database came out
byte-identical, so no later 1.0 stage ran again. ``make g900-outline`` now compares die
area, rows and the macros' places and orientations of the grade's floorplan with 1.0's;
on g1's floorplan it failed with the die area and five rows of the extra row.
``make g900-lef-pins`` compares the pin sections of the grade's and 1.0's LEFs; with
``det_noise[3]`` moved up one M4 track in a copy of the grade's LEF it failed and named
the changed rectangle.

Run g2: the 1.0 outline
-----------------------

Same synthesis. The starting utilization rose to 54.14% (54.73% with taps), within the
floorplan check's 54 +/- 1.

==============  ==========  ==========  ======================================
stage           setup, SS   hold, FF    remark
==============  ==========  ==========  ======================================
placement       +82.5 ps    n/a         ideal clocks
clock tree      +69.5 ps    +5.7 ps     after repair
global route    n/a         n/a         one track over on one gcell edge at the
                                        end (2,735 after the first routes), as
                                        in 1.0's routing
routing         +80.7 ps    +12.1 ps    extracted; no router marker
sign-off        +92.3 ps    +11.8 ps    ``SIGNOFF PASS npa_900: 28 passed``
==============  ==========  ==========  ======================================

The verdict line, and the figures it recorded in ``runs/signoff.csv``::

    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=33968 die_area_um2=24371 core_area_um2=22932 cell_area_um2=6136.2
    wire_length_um=2.9511e+05 power_mw=91.628 period_ns=1.111 setup_slack_ns=0.092308
    hold_slack_ns=0.011819 ... adaptations_per_us=900.09

Other figures of the same run: setup +611.9 ps in shift mode (the ``pclk`` to ``clk``
crossings, now bounded at 1111 ps there too), 39,422 placed cells, 1.5% SLVT (1.1: 1.8%),
``clk`` insertion 193.9 ps mean at SS with 10.2 ps of skew, port registers within 4.3 ps
of the mean at every corner (limit 55.6 ps), clock slew 32.8 ps at TT, power 91.6 mW and
IR drop 1.02% on ``VSS`` (below). The project's own checks on g2 passed: four-state, scan
shift of all eight chains, latency 21 and read-to-write distance 13 on the synthesized and
final netlists, both proofs, floorplan, clock (8.3 ps of skew over 8,379 ``clk``
registers, 213.6 ps latest insertion), SLVT share, views, LEF pins equal to 1.0's, the
outline, and the missed-edge check at 1.111 ns.

Power and IR drop
-----------------

Sign-off g2 took the activity from bench run ``workload`` at 1.111 ns (``clk`` in the run
and in the functional mode both at 1.111 ns, 100% of 164,631 pins annotated) at the
typical corner. Both figures rest on the abstract SRAM model, whose Liberty gives
clock-pin energy only, and on the limits' 2.25 mW per macro, and are estimates.

===================  ============  ============  =====================================
figure               1.1, 800 MHz  g2, 900 MHz   remark
===================  ============  ============  =====================================
total                81.9 mW       91.6 mW       +11.8%
macros               61.9 mW       69.0 mW       24 x 2.25 mW = 54 mW, the rest their
                                                 Liberty clock-pin energy
internal             24.1 mW       27.0 mW
switching            6.7 mW        7.5 mW
leakage              3.15 mW       3.15 mW       SLVT 1.8% and 1.5%
IR drop, ``VSS``     0.90%         1.02%         7.12 mV; 1.98 points below the 3% limit
IR drop, ``VDD``     0.82%         0.92%         6.46 mV; 2.08 points below the limit
===================  ============  ============  =====================================

The design review's estimate before the layout was 91.8 mW and about 1.01% (SG-5, SG-6).

Paths by class, before and after
--------------------------------

Setup at SS, functional mode, from ``make g900-start`` (1.1 at 1.111 ns) and ``make
g900-classes`` (g2), both on sign-off's parasitics; worst slack in ps, and endpoints under
+100 ps:

============================  ==============  ==============
class                         1.1 layout      g2
============================  ==============  ==============
gradient num*recip product    -4.9 (31)       +96.2 (3)
gradient k*S product          +0.2 (39)       +99.3 (1)
lattice products              +0.7 (20)       +93.1 (2)
step-up products              +1.8 (45)       +92.3 (8)
gradient shift and saturate   +9.7 (52)       +110
merge loop                    +14.9 (110)     +134
gradient squares              +17.1 (11)      +115
reciprocal                    +49.1 (9)       +272
gradient numerator            +50.2 (6)       +226
step-up taps                  +50.9 (2)       +180
configuration fan-out         +58.2 (6)       +118
gradient power steps          +80.8 (4)       +148
``tap_*`` outputs             +290            +298
SRAM read and 8-to-1 mux      +308            +260
``det_*`` inputs              +316            +309
crossings                     +919            +898
============================  ==============  ==============

No endpoint fails in either mode at either corner, and no endpoint is left unclassified.
At g2, 14 endpoints lie under +100 ps, against 335 on the 1.1 layout. Hold at FF is worst
at the SRAM inputs and the scan hops (+11.8 to +12 ps), then APB (+13 ps) and the pipeline
registers (+14 ps), with ``det_*`` at +19 ps; on the 1.1 layout the scan hops had +10.9 ps.

Levers
------

Only synthesis and repair at the new clock were used. The rest were judged on these
figures and left alone:

* SLVT: the share stayed at 1.5% of the routed cells, far inside the specification's 32%;
  the four classes nearest the limit keep more than 90 ps.
* Placement next to the banks: the SRAM read and 8-to-1 mux class keeps +260 ps.
* Clock tree at the port registers: they lie within 4.3 ps of the mean arrival, and the
  port classes keep about 300 ps of setup. Moving them would only cost hold (``det_*``
  +19 ps at FF).
* Useful skew: nothing to fix, and the thinnest hold margins (+11.8 ps) would pay for it.
* ECO stage: none. The routed database passed every sign-off and own check, so there was
  no violation to fix after routing.
* RTL: unchanged. Latency 21, read-to-write distance 13 and the merge in one cycle stay as
  in 1.1.

Hold at FF (+11.8 ps) is the thinnest margin, as in 1.0 and 1.1 (+10.9 ps), and rests on
the macros' typical view at the SRAM inputs.

Release run
-----------

``make signoff`` in a fresh clone of commit 367bdd9, with an empty ``build/``, on eight
threads, rebuilt 1.0, applied the 1.1 ECO, built the grade and signed off all three in
108 minutes::

    SIGNOFF PASS npa: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS npa_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS npa_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: PASS g900 layout
    signoff: PASS g900 check-sdc
    signoff: PASS g900-outline
    signoff: PASS g900-lef-pins
    signoff: PASS missed-edges-900

(excerpt; all 43 result lines passed). The grade's figures, and with them the rows that
``--record`` wrote to ``runs/signoff.csv``, equal run g2's to the last digit, and those of
``npa`` and ``npa_eco`` equal their records.
