npa specification
=================

npa adapts the pattern-dependent noise predictors of one read channel. Every core
clock it takes one noise sample out of the four that the detector delivers, looks up
the predictor context that the sample's set and NRZ pattern select, runs that
context's order-3 lattice over the last four samples, updates the reflection
coefficients and error powers with a normalized stochastic-gradient step, and sends
new whitening taps to the detector. The SoC has two read channels, one per actuator,
and one npa in each.

The context store was planned on a 256-word by 64-bit two-port macro, which the new
memory release withdraws. It now uses the listed 128 x 64 two-port macro
(``fakeregfile_128x64``), eight per lattice stage and 24 in all, with no added cycle.
Each stage's bank therefore needs an 8:1 read mux where the old banking had 4:1.

What is visible at the ports and registers is in the interface document. This
document covers the algorithm, the arithmetic, the pipeline and the physical plan.

Algorithm
---------

The update is the stochastic-gradient lattice of "A Pipelined Adaptive Lattice Filter
Architecture", Section IV-A, equations (4.1) to (4.4), with separate forward and
backward powers. For stage m with inputs ef = ef(n|m-1) and eb = eb(n-1|m-1)::

    dk  = mu * (2*ef*eb - k*(ef^2 + eb^2)) / (Pf + Pb)
    dPf = (ef^2 - Pf) * 2^-lambda
    dPb = (eb^2 - Pb) * 2^-lambda

and the order update::

    ef(n|m) = ef(n|m-1) - k_m * eb(n-1|m-1)
    eb(n|m) = eb(n-1|m-1) - k_m * ef(n|m-1)

All terms use the context as read 13 cycles before the write, and the write adds its
step to the latest value written for the same context. This is the delay relaxation
of "Pipelined Adaptive IIR Filter Architectures Using Scattered and Relaxed Look-Ahead
Transformations", Section II-B and II-C, equation (2.10) with D1 = 13 and D2 = 1.
The interface document states it per slot: a slot reads the context after every
write up to 14 slots back and merges onto the write of the slot before it.

Step-size ranges
~~~~~~~~~~~~~~~~

The bound (2.11) of the IIR paper has no real solution at K = 13 for a single
coefficient, so we derive the range from the recursion as built. Take one context that
is hit in every slot (the worst case) and linearize the coefficient update around its
optimum. With the normalization, the loop gain of the gradient term is
mu * (ef^2 + eb^2) / (Pf + Pb), whose mean is mu once the powers have settled. The
error x(t) = k(t) - k_opt then follows::

    x(t) = x(t-1) - beta * x(t-14)

whose characteristic polynomial is z^14 - z^13 + beta. Its roots stay inside the unit
circle for 0 < beta < 2 sin(pi / 54) = 0.1163 (largest root 0.968 at beta = 0.0625,
1.0038 at beta = 0.125). The power update has the same form with beta = 2^-lambda.
The step register holds shifts, so 2^-4 = 0.0625 is the largest step whose mean error
decays. ``MU1`` to ``MU3`` and ``LAMBDA`` therefore accept 4 to 15, and the APB side
refuses 0 to 3. The upper end is the field width. Contexts that are hit less often see
a longer effective delay only in wall-clock time, not in slots of their own, so the
bound holds for them too.

The bound covers the mean only. The gain of one update spreads around its mean: for
white Gaussian input (ef^2 + eb^2) / (Pf + Pb) is near an exponential of mean 1 and
exceeds 1.86 in about 16% of the updates. The run record "Step sizes with one context in
every slot" (section "Results") takes the worst case above from an initialized context
on, for 10^6 slots, with one value in ``MU1`` to ``MU3`` and ``LAMBDA``. At 4 the
coefficients stay bounded and the stage-1 mean settles at its optimum for white and
AR(1) input (pole 0.6), but k clamps in 2.8 to 2.9% and 4.7 to 4.8% of the adaptations,
so once the run has settled ``K_SAT`` is set again within 1,357 slots of any clear. For
AR(2) input with poles at radius 0.95 (k2 = -0.90), 29% clamp and the mean of k2 settles
at -0.56. Such traffic stays clear of the clamp from 6 for the white and AR(1) input
(after slot 29) and only from 8 for the AR(2) input (after slot 56; 0.25% clamped at 6).
A ``LAMBDA`` below the ``MU`` fields adds clamps.

Arithmetic
----------

All values are two's complement integers. Two helpers are used throughout:

* ``rnd(v, s)`` = floor((v + 2^(s-1)) / 2^s) for s >= 1, which rounds half up (an
  arithmetic right shift after adding half an LSB);
* ``sat_w(v)`` clamps v to [-2^(w-1), 2^(w-1) - 1].

Coefficients k are 18-bit signed fractions (k / 2^17, so -1 <= k < 1). Powers are
20-bit unsigned and never below 1.

Stage formats
~~~~~~~~~~~~~

Each stage has its own binary points, chosen so that the squares of its inputs fit
the 20-bit powers with the most fraction bits that still fit.

=====  ============================  =====  ===============  ==================
stage  inputs ef, eb                 width  fraction bits F  power scale G
=====  ============================  =====  ===============  ==================
1      x(n), x(n-1)                  8      0                5
2      ef(n|1), eb(n-1|1)            10     1                1
3      ef(n|2), eb(n-1|2)            10     1                1
=====  ============================  =====  ===============  ==================

A power P of stage m stands for P / 2^G squared input units, so ef^2 * 2^G is the
power target. Stage 1 squares reach 2^14 and stages 2 and 3 reach 2^18, so every
target is at most 2^19.

Lattice evaluator
~~~~~~~~~~~~~~~~~

From the window x0 = x(n), x1 = x(n-1), x2 = x(n-2), x3 = x(n-3) (signed 8-bit) and
the read coefficients k1 and k2::

    q1a = rnd(k1 * x1, 16)
    q1b = rnd(k1 * x2, 16)
    ef2 = 2*x0 - q1a        ef(n|1)      stage 2 input
    eb2 = 2*x2 - q1a        eb(n-1|1)    stage 2 input
    f1m = 2*x1 - q1b        ef(n-1|1)
    b1m = 2*x3 - q1b        eb(n-2|1)
    q2a = rnd(k2 * eb2, 17)
    q2b = rnd(k2 * f1m, 17)
    ef3 = sat_10(ef2 - q2a) ef(n|2)      stage 3 input
    eb3 = sat_10(b1m - q2b) eb(n-1|2)    stage 3 input

The first-order results lie in [-512, 510] and need no saturation. The second-order
ones can reach about 1,020 in magnitude and are saturated. The stage inputs are
(ef, eb) = (x0, x1) for stage 1, (ef2, eb2) for stage 2 and (ef3, eb3) for stage 3.

Gradient unit
~~~~~~~~~~~~~

For each stage, from its inputs ef and eb, its read word (k, Pf, Pb), its step
shift mu (``MUm``) and ``LAMBDA``::

    sf   = ef * ef
    sb   = eb * eb
    dPf  = rnd((sf << G) - Pf, LAMBDA)
    dPb  = rnd((sb << G) - Pb, LAMBDA)
    kS   = rnd(k * (sf + sb), 17)
    num  = 2 * ef * eb - kS
    Ptot = Pf + Pb
    L    = index of the leading one of Ptot
    i    = the 6 bits of Ptot below its leading one, zero-filled from the right
           (i = floor(Ptot * 2^6 / 2^L) - 64)
    r    = RECIP[i] = floor(32768 / (129 + 2*i))
    p    = num * r
    s    = L + mu - 9 - G
    dk   = sat_18(rnd(p, s))   if s > 0
           sat_18(p * 2^-s)    if s <= 0

``RECIP`` has 64 entries from 254 down to 128. It is 256 / (1 + (i + 0.5) / 64)
rounded down, the midpoint of each mantissa interval, so r * 2^-(L+8) approximates
1 / Ptot to within -1.13% and +0.77%. The scaling follows from
dk = mu * num * 2^(G+17) / Ptot in coefficient LSBs. Ptot is at least 2, so L is 1 to
20 and s ranges from -9 to 21 in stage 1 and from -5 to 25 in stages 2 and 3.

Ranges: num fits 22 bits signed, p fits 30 bits signed. dPf and dPb lie within
[-2^16, 2^15] for LAMBDA >= 4 and need no saturation. dk is saturated to 18 bits,
which matters when the powers are small.

Merge
~~~~~

The merge adds each step to the latest word written for the same context::

    k'  = sat_18(k_latest + dk)
    Pf' = min(max(Pf_latest + dPf, 1), 2^20 - 1)
    Pb' = min(max(Pb_latest + dPb, 1), 2^20 - 1)

An adaptation whose context was initialized in one of the 13 slots before it adds no
step (k' = k_latest, Pf' = Pf_latest, Pb' = Pb_latest), because its step was computed
from the context before the initialization. The power step rounds to nearest before
the shift. A truncating shift would bias the powers down by about half an LSB per
update until they sat on their floor of 1, and 1 / (Pf + Pb) would then grow by two
orders of magnitude.

Step-up conversion
~~~~~~~~~~~~~~~~~~

The new coefficients k1', k2', k3' of an adaptation become the direct-form taps of the
prediction-error filter 1 + a1 z^-1 + a2 z^-2 + a3 z^-3 by the Levinson step-up
recursion, in Q.17 until the last rounding::

    u   = 2^17 - k2'
    a1p = -rnd(k1' * u, 17)
    a2p = -k2'
    t1  = rnd(k3' * a2p, 17)
    t2  = rnd(k3' * a1p, 17)
    a1  = a1p - t1
    a2  = a2p - t2
    a3  = -k3'
    tapj = rnd(aj, 8)          j = 1, 2, 3

The taps are 12-bit signed with two integer bits (Q2.9). Every coefficient has a
magnitude of at most 1, so a1 and a2 stay within +/-3 and a3 within +/-1. The rounded
taps therefore stay within [-1536, 1536] and cannot wrap. For example k1 = 0.8, k2 = -0.5, k3 = 0 gives a1 = -1.2 (tap1 = -614),
which a fractional tap could not hold. With ``ORDER`` = 2 the taps come from a1p and
a2p and tap3 is 0. No adaptation then changes the stage-3 word, so ``RB3`` returns what
the last initialization wrote.

Pipeline
--------

Edges are counted from edge t, which captures ``det_*``. Every slot moves one stage
per cycle and nothing stalls.

=======  ======  ======================================================================
edge     stage   work
=======  ======  ======================================================================
t        IN      ``det_*`` registered at the west edge
t+1      SEL     phase select, sample and decision histories, adapt flag
t+2      CTX     condition, context, window, slot arbitration (command or adaptation)
t+3      ADR     hazard flags against the 13 slots before, word address and one-hot
                 enables, one copy beside each bank
t+4      R       macros sample ``raddr_in`` and ``ren_in``
t+5      RD      each bank's 8:1 mux and the collision bypass, registered
t+6      LAT     lattice evaluator, gradient unit and reciprocal (from t+5), with delay
...      GRAD    matching so that the three stages' steps are registered together at
t+15             t+15
t+16     MRG     merge: select the latest word, add the step, saturate; copies beside
                 each bank drive ``wdata_in``, ``waddr_in``, ``wen_in``
t+17     W       macros sample the write; W - R = 13
t+17     STEP    step-up conversion of the merged coefficients
...
t+19
t+20     OUT     ``tap_*`` registered at the east edge
=======  ======  ======================================================================

At ADR each slot compares its context with those of the 13 slots before it (writing
slots only) and keeps three results:

* a collision flag, set when the slot 13 before it wrote the same context. That write
  lands on this slot's read edge, where the macro model returns X, so the macro is not
  read and RD takes the colliding write's own merge source instead (kept two extra
  cycles for this). The read then returns the context before that write.
* the distance d (1 to 13) of the youngest earlier write to the same context, which
  selects the merge source: d = 1 takes the merge register itself, d = 2 to 13 takes
  entry d-2 of the history (preselected one cycle ahead), and no match takes the RD
  word carried to MRG.
* an initialization flag, set when one of those slots initialized the same context.

The history holds the last twelve merged words with their contexts and kinds. It and
the window of slot contexts shift every cycle and are never clock-gated, because their
positions count cycles, not issued slots. A readback slot writes nothing and does not
enter the window as a write. Its merged value (the latest word) is captured for APB.
An initialization slot passes STEP and OUT like an adaptation: its word has k = 0 in
every stage, so it sends a tap update with its context and zero taps, frozen set or
not, and the detector's table never keeps taps that the store no longer holds. From
release 1.6 this holds across a core reset too, because the step-up unit clears four
edges after the rest of the core (section "Release 1.6: tap updates across a core
reset"). A readback slot sends no tap update.

The merge loop (select, 20-bit add, saturate in one cycle) and the fixed read-to-write
distance cannot be pipelined further. Both are set by the algorithm.

Units
-----

======================  =====================================================  =======
module                  function                                               edges
======================  =====================================================  =======
``npa``                 top: instances and port wiring                         
``npa_input_selector``  IN and SEL registers, phase, histories, condition      t..t+1
``npa_core_ctrl``       core half of the handshakes, configuration copy,       t+2
                        command sequencer, CTX arbitration, readback capture   
``npa_apb_regs``        APB registers, APB half of the handshakes              pclk
``npa_context_store``   ADR to MRG: hazard flags, banks, muxes, bypass, merge  t+3..t+16
``npa_hazard``          13-slot context window and flags                       t+3
``npa_merge``           merge register, history and merge-source select        t+16
``npa_sram_2p``         macro wrapper with its read and write clock gates      
``npa_adapt_datapath``  lattice and three gradient stages, fixed latency       t+3..t+15
``npa_lattice``         lattice evaluator                                      
``npa_gradient``        one stage's gradient unit (parameters width and G)     
``npa_reciprocal``      leading-one normalization and mantissa table           
``npa_step_up``         step-up conversion and the tap port registers, the     t+17..t+20
                        core reset four edges late (1.6)                       
``npa_sync``            two-flop synchronizer                                  
``npa_reset_sync``      reset synchronizer with ``test_mode`` bypass           
``npa_clock_gate``      integrated clock gate with ``scan_en`` test enable     
======================  =====================================================  =======

Internal boundaries, each a registered output of the named edge:

==================  ===========================================  ========  =================
from, edge          signals                                      width     to
==================  ===========================================  ========  =================
selector, t+1       sel_adapt, sel_set, sel_condition,           1, 5,     core_ctrl
                    sel_window (x0 in bits 7:0, x3 in 31:24)     5, 32
core_ctrl, t+2      slot_valid, slot_kind (0 adapt, 1 readback,  1, 2,     store, datapath
                    2 init), slot_context, slot_window           10, 32
store, t+5          rd_word[3] (k 17:0, Pf 37:18, Pb 57:38)      3 x 58    datapath
datapath, t+15      step_dk[3], step_dpf[3], step_dpb[3],        3 x 18    store
                    each signed                                  each
store, t+16         mrg_valid, mrg_kind, mrg_context,            1, 2, 10  step_up, core_ctrl
                    mrg_word[3]                                  3 x 58
core_ctrl, static   cfg_mu[3], cfg_lambda, cfg_init_power        3 x 4, 4  datapath, store
                                                                 20
==================  ===========================================  ========  =================

Clocks, resets and test
-----------------------

``clk`` drives every core register and the 48 macro clock pins. Each macro's ``rclk``
and ``wclk`` pass an integrated clock gate enabled by that macro's own registered
read or write enable, so only three reads and three writes are clocked each cycle.
The Liberty gives 1.345 pJ per macro clock edge, so free-running macro clocks would
cost about 106 mW and gated ones about 13 mW. Clock gates take ``scan_en`` as their
test enable. ``pclk`` drives only the APB registers and its half of the handshakes.

The macros' ``wmask_in`` pins are tied high. Words are written whole, with bits 63:58
written as zero.

Handshake synchronizers are two-flop ``npa_sync`` instances. Reset synchronizers are
two plain flops that pass both edges of their reset, and ``test_mode`` selects the raw
reset pin so that scan can control it. No register has an asynchronous pin, because
ASAP7's scan flops have none, so a reset synchronizer that asserted asynchronously
would put an unsynchronized edge on the data pins of every register behind it. The
price is a minimum reset pulse of three ``pclk`` cycles and an assertion two edges
late. The step-up unit takes the core reset four more edges late (release 1.6).
Full scan uses eight chains: seven in ``clk`` and one in ``pclk``, never
crossing domains, stitched by location after the first global placement. Once the
clock tree exists, each chain keeps its flops but visits them leaf buffer by leaf
buffer, because a hop between two leaves whose capture side is clocked later needs
hold buffers. A chain never ends on the first flop of a synchronizer.

Speed grades
~~~~~~~~~~~~

Releases 1.0 and 1.1 run the core at 800 MHz, the quarter-rate clock of a 3.2 Gb/s
channel. Release 1.2 is the 1.1 function implemented again and closed at 900 MHz, for a
3.6 Gb/s channel, in the same outline and with the same pins and macro places. Release
1.3 does the same at 1 GHz, for a 4.0 Gb/s channel. Only the core clock changes.

==============================  ==================  ================  ================
clock                           800 MHz (1.0, 1.1)  900 MHz (1.2)     1 GHz (1.3)
==============================  ==================  ================  ================
``clk``, functional mode        1.25 ns             1.111 ns          1.0 ns
``pclk``, functional mode       10 ns (100 MHz)     10 ns (100 MHz)   10 ns (100 MHz)
``clk`` cycles per ``pclk``     8                   9                 10
both clocks, shift mode         10 ns               10 ns             10 ns
==============================  ==================  ================  ================

The two clocks stay asynchronous at every grade. The ratios are only nominal (9 x
1.111 ns is 9.999 ns), and even where one comes out whole, as 10 does at 1 GHz, the
design assumes no phase between the two clocks.

The pipeline is the same at every grade, so the block still adapts once per ``clk``
cycle, which gives 900 adaptations per us at 900 MHz and 1,000 at 1 GHz (800 at
800 MHz). The latency of 21 cycles from sample to tap update and the read-to-write
distance of 13 are cycle counts and do not change. In time the latency drops from
26.25 ns to 23.3 ns and 21 ns. The testbench at 1.111 ns and at 1.0 ns measured 1,000
adaptations per 1,000 cycles, a latency of 21 cycles and a distance of 13 on the 1.1 RTL
(run record "Bench at other core periods, and missed synchronizer edges", section "Core
periods").

Margins at 900 MHz and 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every grade is timed at the same corner (SS, 0.63 V, 100 C) with the same margins. The
clock uncertainty stays at 37 ps for setup and 8 ps for hold, which is now 3.3% of the
cycle at 900 MHz and 3.7% at 1 GHz instead of 3.0%. The derates stay at 5% early and
late on cells and nets and 10% on the macros. A grade's constraints differ from those of
1.0 only in the ``clk`` period and in the bounds of one core period below.

The port budgets come from the neighbours and are absolute, so they keep their 800 MHz
values. The equalizer's outputs reach the west edge up to 560 ps after the clock, the
detector's tap table across the channel needs the taps 625 ps before the next edge,
and APB keeps its 4.0 ns input and output delays on the 10 ns ``pclk``. What is left for
the block is the period less the outside delay and the 37 ps of setup uncertainty:

=============================  =======  ========  ========  ========  ==============================
path                           outside  1.25 ns   1.111 ns  1.0 ns    the block's share covers
=============================  =======  ========  ========  ========  ==============================
``det_*`` in, ``clk``          560 ps   653 ps    514 ps    403 ps    wire, input buffer and setup
                                                                      of the IN registers
                                                                      (``npa_input_selector``)
``det_*`` in, net of the       560 ps   --        --        370 ps    the same, after what the
insertion loss (below)                                                derates take of the clock
                                                                      insertion
``tap_*`` out, ``clk``         625 ps   588 ps    449 ps    338 ps    clock-to-output of the OUT
                                                                      registers and the wire to the
                                                                      east pins
scan chains 0 to 6, ``clk``    500 ps   713 ps    574 ps    463 ps    the wires to and from the
                                                                      chains' end flops
``apb_*``, ``pclk``            4.0 ns   5.963 ns  5.963 ns  5.963 ns  the APB registers' paths
register to register           none     1213 ps   1074 ps   963 ps    clock-to-output, logic, setup
=============================  =======  ========  ========  ========  ==============================

The 5% late derate also applies to the block's own cells and wires. Before derate the
input path must therefore stay under about 490 ps at 1.111 ns and 384 ps at 1.0 ns
(622 ps at 1.25 ns), and the output path under about 428 ps and 322 ps (560 ps). Every
register-to-register path, the macro read from t+4 to t+5 and the merge loop included,
loses the 139 ps or 250 ps by which the cycle shrinks. The scan budget in functional
mode is the block's own, and in shift mode it stays at 3.0 ns on the 10 ns clocks.

Port budgets count from the mean clock arrival at the registers (the SDC's
``-reference_pin`` after the tree), so the insertion delay itself cancels. The derates
do not. An input's reference register launches at its late arrival and the capture
register takes its early one, with no common-path credit between them, so part of the
insertion is lost. In the 1.2 layout timed at 1.0 ns this cost ``det_nrz[0]`` 32.9 ps
at SS and ``det_noise[29]`` 22.8 ps of hold at FF, which leaves the ``det_*`` inputs
about 370 ps of the 403 ps, the share that the table gives net of the loss. The loss was
measured at 1.0 ns only, so the slower grades' columns give no net figure. A port
register clocked later or earlier than the mean also takes the difference out of the
block's share. Hold does not depend on the period. The minimum input and output delays
of 0 ps and the 8 ps of hold uncertainty are the same at every grade.

The crossings between the two clocks carry words that are held while a four-phase
handshake passes two-flop synchronizers, and the reset pins feed two-flop synchronizers
in each domain. Their paths are bounded to one core period with ``set_max_delay
-ignore_clock_latency`` and have no hold check, so a held word settles well before the
synchronized request or acknowledge that covers it is acted on, two destination edges
or more later:

===================================================  ==========  ==========  ==========
path                                                 1.0, 1.1    1.2         1.3
===================================================  ==========  ==========  ==========
``pclk`` registers to ``clk`` registers, both modes  1250 ps     1111 ps     1000 ps
``clk`` registers to ``pclk`` registers, both modes  1250 ps     1111 ps     1000 ps
``rst_n``, ``presetn`` to synchronizers, functional  1250 ps     1111 ps     1000 ps
``rst_n``, ``presetn`` to synchronizers, shift       5000 ps     5000 ps     5000 ps
===================================================  ==========  ==========  ==========

Floorplan
---------

The macros keep their long edge vertical, because all 210 signal pins of a
``fakeregfile_128x64`` lie on one long edge on M4 (data at one end, addresses, enables
and clocks at the other). Each bank is four back-to-back pairs, so every pin edge
faces a vertical channel of about 10 um that carries its pins' wires to the datapath.
The channels take soft placement blockages, so that the bank-side address and
write-data copies and hold buffers can sit there.

* South row, flush with the core's south edge, R0 and MY pairs: stage-1 bank in the
  west half, stage-3 bank in the east half. Their control and clock pins face the
  central band.
* North row, centred, MX and R180 pairs: stage-2 bank, flipped so that its control and
  clock pins also face the band. The free north corners hold the APB registers
  (north-west) and the output logic (north-east).
* Central band: input selector at the west edge, stage-1 lattice and gradient, stage 2
  under its bank, stage 3, merge and history, step-up and the tap registers at the
  east edge. Data flows west to east, as the ports do.

Signals route on M1 to M7. The power grid has M1/M2 rails, M5/M6 straps over cells
and macros (reaching the macros' M4 pins), and an M8/M9 mesh that carries the current
and holds the block's supply pins. M6 and M8 both run east to west, so M7 stripes
(0.544 um at a 10.8 um pitch) join them. The stripes take 11.6% of the M7 tracks,
and signal routing needs few of them. Without the stripes the only buildable grid
joins M5 straps straight to the mesh and drops the M6 straps, and its static drop
rose from 0.90% to 1.29%.

Sizes
~~~~~

The outline is fixed at RTL freeze from the synthesized area. The plan estimated
about 50,000 cells and 10,200 flops. Synthesis gives about 33,600 cells and 8,750
flops, because the gradient unit's squares and products are narrower than planned and
the reciprocal is a 64-entry table, so ``ORDER`` stays 3. With scan flops the cells
take about 5,640 um2 and the macros 6,740 um2.

The south row needs 16 x 8.36 um of macros and nine channels. A channel is planned at
10.5 um because aligning each pair's pin edge to an M5 track can take up to 0.49 um of
it, so the row needs 228.3 um. At 54% starting utilization and 2:1 the area would give
a width of only 214.1 um, so the row binds. The core is 228.312 x 100.440 um and the die
232.632 x 104.760 um, with 2.16 um between them on each side for the pins.

Margins
~~~~~~~

Timing is signed off at SS, 0.63 V, 100 C with 37 ps setup and 8 ps hold uncertainty
and 5% OCV, plus 10% derate on the macros, which have a typical view only. The read
path (macro clock-to-output of about 218 ps plus derate, the 8:1 mux, bypass and about
100 um of wire) has the cycle from t+4 to t+5. The merge loop has a full cycle for a
3:1 select, a 20-bit add and a clamp. The macros need about 50 ps of hold on every
input at every corner, so their address and data copies sit beside each bank.

Figures that involve the macros (read timing, power, IR drop) rest on the abstract
SRAM model and are estimates.

Release 1.1: command outcome across a core reset
------------------------------------------------

In release 1.0 a ``COMMAND`` write can end with ``apb_pslverr`` although the command
finished. The core acknowledges at the edge that writes the last initialization word
or captures the readback word, but its own reset clears the acknowledge one or two
``clk`` cycles later. A pulse that short can slip between two ``pclk`` edges, and the
APB side decides on ``CORE_RESET`` alone, so in the bench's sweep 5 of 76 reset
positions give PSLVERR for a finished command. A second case has the same result: the
last write lands at the reset edge itself (edge e+2 below), but the acknowledge flop is
cleared at that edge instead of set. Software then repeats a whole initialization, or
throws away a readback word that was captured.

Release 1.1 changes both halves of the command handshake. The configuration
handshake stays as it is.

Core half (``npa_core_ctrl``):

* The acknowledge is cleared only by ``presetn`` (through the core's copy of the APB
  reset) or, as before, once the request is seen low in ``CMD_IDLE``. A core reset
  keeps it.
* A command that finishes at the edge where the core reset acts (a readback captured,
  or the last initialization word written, at edge e+2) still raises the acknowledge.
* As in 1.0, the core reset puts the sequencer into ``CMD_WAIT_LOW``, which it leaves
  only once the request is seen low after the reset is released, so a request that is
  still high from before the reset is never served. The readback word register has
  no reset and keeps a captured word until the next readback captures another.

APB half (``npa_apb_regs``):

* The command request is cleared only by ``presetn`` and by the end of the write. A
  core reset no longer clears it, so the four phases always complete.
* A ``COMMAND`` write waits from the edge that accepts it to the edge that raises
  ``apb_pready``, including the time it waits for a configuration transfer or for the
  previous acknowledge to fall. The first edge at which a waiting write sees
  ``CORE_RESET`` starts a new 3-bit counter (``reset_wait``). The counter then counts
  every edge, whether ``CORE_RESET`` is still high or not, and the edge after it
  reaches 4 ends the write with ``apb_pslverr``. The synchronized acknowledge ends it
  with OKAY at any earlier edge and at that edge too. The request drops and the counter
  clears at the edge that ends the write, and ``presetn`` clears them as well.
* No request is raised while ``CORE_RESET`` is high or the counter runs.

``rst_n`` alone therefore ends a waiting ``COMMAND`` write with OKAY exactly when the
command finished, within eight ``pclk`` cycles of the reset's fall. ``presetn`` still
ends the write with no response and clears both halves, as in 1.0.

Timing argument
~~~~~~~~~~~~~~~

Let ``rst_n`` fall at time t0, and let P1 be the first ``pclk`` edge after t0, P2 the
next, and so on. The clock periods are 1.25 ns and 10 ns. The speed grades are worked
through in the next section.

* Core. The first flop of the core's reset synchronizer samples the low level at edge
  e, the first ``clk`` edge after t0 or, if it misses that one, the next, so e is at
  most t0 + 2.5 ns. The sequencer and the acknowledge flop see the reset at e+2, at
  most t0 + 5.0 ns. The last edge that can raise the acknowledge is e+2, the same edge
  as the last macro write that still lands, so the acknowledge rises before
  t0 + 5.6 ns (clock-to-output and the block's internal delays of under 0.5 ns
  included), or not at all.
* APB side, acknowledge. An acknowledge that rises before P1 is taken by the first
  synchronizer flop at P1, or at P2 if it misses P1. One that rises after P1 still
  leads P2 by more than 4.4 ns, because P2 is more than 10 ns after t0, so it is taken
  at P2. The second flop follows one edge later, and the transfer logic acts at the
  next edge, at P4 at the latest.
* APB side, reset. The APB-side reset synchronizer samples ``rst_n`` low at P1 at
  the earliest, ``CORE_RESET`` is high after P2, and a waiting write first sees it at
  P3. The counter is 4 after P6 and the error is decided at P7 at the earliest, three
  edges after the latest acknowledge.

If the acknowledge and the end of the count meet at one edge, the acknowledge wins.
The margin of three edges means that even an acknowledge rising just before P3 would
still reach the transfer logic by P6, so the argument holds for any ``clk`` period up
to about 4.8 ns (four cycles plus 0.6 ns within 20 ns).

With ``test_mode`` high the synchronizers are bypassed. The core clears at the first
``clk`` edge after t0, so the acknowledge rises before t0 + 1.9 ns and reaches the
transfer logic at P4 at the latest. ``CORE_RESET`` is the pin itself, the counter
starts at P1 and the error falls at P5 at the earliest. In test mode ``rst_n`` must
change away from ``clk`` edges, as a tester drives it, because the pin then reaches
the synchronous resets of every flop directly. An edge inside a flop's setup window
could clear the write enable of the last slot one edge before the acknowledge's
inputs, and the write would end with OKAY although the word was not written.

The longest wait after ``rst_n`` falls is to P8: the reset synchronizer misses P1,
``CORE_RESET`` is seen at P4, and the count reaches 4 after P7.

A synchronizer's first flop can miss only a change that arrives inside its setup and
hold window, a few tens of picoseconds before the edge, and then takes it one edge
later. The argument allows one such edge on every crossing, and two of its results
rest on the miss being that close to the edge:

* The APB-side reset synchronizer misses P1 only when ``rst_n`` fell just before P1.
  A pulse of the minimum three ``pclk`` cycles then ends close to P4, so a request
  that a write accepted at P2 raises at P3 reaches the core's synchronizer about
  10 ns before the core leaves its reset, and the core waits in ``CMD_WAIT_LOW`` for
  it to fall.
* An acknowledge that rises after P1 leads P2 by more than 4.4 ns and is taken at
  P2, so in functional mode it reaches the transfer logic three edges before the
  earliest error. In test mode the margin is one edge (P4 against P5).

The request rule of the APB half (no request while ``CORE_RESET`` is high or the
counter runs) is what keeps a write accepted at the edge where ``CORE_RESET`` first
shows from raising a request after the reset. Without it the request rises at P3
while the core is in reset, and a core that leaves its reset before the request has
passed its synchronizer would run the command although the write ends with
``apb_pslverr``.

Timing argument at 900 MHz and 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 900 MHz nine ``clk`` cycles fit in one ``pclk`` cycle instead of eight, and at 1 GHz
ten. Only the core half of the argument depends on the ``clk`` period, and it ends
sooner. We redo every step with a period of 1.111 ns, with t0 and P1, P2, ... as above,
and the table gives the same steps at 1.0 ns.

* Core. The core's reset synchronizer samples the low level at e, the first ``clk``
  edge after t0 or, after a miss, the next, so e is at most t0 + 2.222 ns. The sequencer and the
  acknowledge flop see the reset at e+2, at most t0 + 4.444 ns. The acknowledge is last
  raised at that edge, so with under 0.5 ns of clock-to-output and internal delay it
  rises before t0 + 5.0 ns, or not at all.
* APB side, acknowledge. When ``rst_n`` falls more than 5.0 ns before P1, an
  acknowledge that rises at all is high before P1, and the first synchronizer flop takes
  it at P1, or at P2 if it misses P1. Otherwise it rises after P1 and leads P2 by more
  than 5.0 ns, because P2 is more than 10 ns after t0, so it is taken at P2. The second
  flop follows one edge later and the transfer logic acts at the next edge, at P4 at the
  latest. An acknowledge that rose before the fall can end the write as early as P1.
* APB side, reset. This part runs on ``pclk`` alone and is unchanged. ``CORE_RESET`` is
  high after P2 (P3 if the APB-side synchronizer misses P1), a waiting write first sees
  it at P3 (P4), the counter is 4 after P6 (P7), and the error is decided at P7 (P8).

==========================================  ====================  ====================  ====================
step                                        800 MHz, ratio 8      900 MHz, ratio 9      1 GHz, ratio 10
==========================================  ====================  ====================  ====================
core synchronizer samples the fall (e)      by t0 + 2.5 ns        by t0 + 2.222 ns      by t0 + 2.0 ns
sequencer and acknowledge flop reset (e+2)  by t0 + 5.0 ns        by t0 + 4.444 ns      by t0 + 4.0 ns
acknowledge rises                           before t0 + 5.6 ns    before t0 + 5.0 ns    before t0 + 4.5 ns
lead of a late acknowledge over P2          more than 4.4 ns      more than 5.0 ns      more than 5.5 ns
first synchronizer flop takes it            P1 or P2              P1 or P2              P1 or P2
acknowledge at the transfer logic           P4 at the latest      P4 at the latest      P4 at the latest
``CORE_RESET`` first seen by a write        P3, or P4 after a     P3, or P4 after a     P3, or P4 after a
                                            missed P1             missed P1             missed P1
``apb_pslverr``                             P7 or P8              P7 or P8              P7 or P8
test mode, acknowledge rises                before t0 + 1.9 ns    before t0 + 1.7 ns    before t0 + 1.5 ns
test mode, acknowledge and earliest error   P4 and P5             P4 and P5             P4 and P5
==========================================  ====================  ====================  ====================

No outcome changes. A ``COMMAND`` write that waits across a fall of ``rst_n`` ends with
OKAY exactly when the command finished, no error comes before P7, every wait ends by
P8, and the acknowledge still leads the earliest error by three edges. The only
difference is in the share of reset positions. Because the acknowledge can rise up to
0.56 ns sooner after the fall at 900 MHz and 1.0 ns sooner at 1 GHz (four ``clk``
periods of 139 ps or 250 ps), a larger share of positions has it taken at P1 rather
than P2.

The argument needs an acknowledge that rises just before P3 to reach the transfer logic
by P6. With the acknowledge at most four ``clk`` periods and 0.6 ns after t0 and P3
more than 20 ns after it, that holds for any ``clk`` period up to about 4.8 ns, as
before. The acknowledge rises at least 15 ns before P3 at 1.111 ns and 15.5 ns before
it at 1.0 ns.

In test mode the core clears at the first ``clk`` edge after t0, so the acknowledge
rises before t0 + 1.7 ns (t0 + 1.5 ns at 1 GHz). One that rises after P1 leads P2 by
more than 8.3 ns (8.5 ns), is taken at P2 and reaches the transfer logic at P4, one edge
before the error at P5, as at 800 MHz.

The 0.5 ns behind the last edge is what the layouts show, not what the constraints
bound. The constraints bound the ``rst_n`` wire to the synchronizers and the
acknowledge's path to the APB synchronizer to one core period each, with clock latency
ignored. Taken at those bounds and with 0.24 ns of insertion, e is at most t0 + 3.33 ns,
the core clears by t0 + 5.56 ns and the acknowledge reaches the APB synchronizer by
t0 + 6.9 ns. It still leads P2 by more than 3.1 ns, so no outcome changes at 1.111 ns;
the bound on the ``clk`` period for which the argument holds falls from about 4.8 ns to
about 3.3 ns. In the 1.2 layout the reset wire takes about 83 ps and the acknowledge
path about 120 ps (sign-off's setup slacks of 1,028 and 989 ps on the two bounds).

At 1 GHz the bounds are 1000 ps. With the same 0.24 ns of insertion, e is at most
t0 + 3.0 ns, the core clears by t0 + 5.0 ns and the acknowledge reaches the APB
synchronizer by t0 + 6.24 ns, more than 3.7 ns ahead of P2, so no outcome changes at
1.0 ns either.

The two results that rest on a miss being close to its edge keep their margins. A late
acknowledge leads P2 by more than 5.0 ns at 900 MHz and 5.5 ns at 1 GHz, where it led
by 4.4 ns. After a pulse of the minimum three ``pclk`` cycles, a request raised at P3
still reaches the core's synchronizer about 10 ns before the core leaves its reset. The
shorter ``clk`` period only lets the core leave its reset up to 0.4 ns sooner after the
release, and 0.75 ns sooner at 1 GHz.

Implementation as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 RTL and layout stay as they are. The change is a patch that make
applies to a copy of the RTL, and the patched RTL is synthesized with the 1.0 script.
The ECO stage then works on the routed 1.0 database:

* Registers whose next state changes: ``u_ctrl/cmd_ack``, ``u_apb/apb_pready``,
  ``u_apb/apb_pslverr``, ``u_apb/cmd_busy`` and ``u_apb/cmd_req``. Each keeps its
  flop, place and clock pin, and its data input is driven by the cone that synthesis
  gave the patched RTL. The sequencer state and the readback word register keep
  their 1.0 logic.
* Added registers: ``u_apb/reset_wait[2:0]``, scan flops like the others, clocked
  from the nearest ``pclk`` leaf and inserted into the ``pclk`` scan chain next to
  their nearest chain neighbour.
* Cells of the old cones that drive nothing after the change are removed. New cells
  are placed next to the pins they connect, in room taken from filler cells, and no
  cell of the 1.0 layout moves. Only nets with a changed pin are rerouted. Hold is
  repaired on the new paths, then the rows are filled again. The three new sinks add
  load to one ``pclk`` leaf, which moves its other flops' clock arrival by a fraction
  of a picosecond, so sign-off times every path of the ECO layout, not only the new
  ones.

Spare cells
-----------

Release 1.4 is the 1 GHz layout of release 1.3 (the 1.1 RTL in the 1.0 outline, with
the 1.0 pins and macro places) with spare cells added, so that a fix found after the
base layers are made changes only metal and vias. A spare is a placed and powered cell
that does nothing until a fix wires it in. Spares are the one exception to the rule
that every cell serves the function: they cost about 1.5% of the cell area, a few uW of
leakage and the clock power of about a hundred flops now, so that a late fix costs a few
metal masks instead of a full mask set. Later fixes of every grade start from this base,
because a block closed at 1 GHz also serves the 800 and 900 MHz channels.

Mix
~~~

The fixes that a block like this meets late are small: a term added to an enable or a
select, an inverted polarity, a 2:1 choice between two values, a few bits of state (for
example a sticky status bit read over APB) and a buffer to mend a long fix wire. Every
island holds the same set of gates and ``clk`` flops, and islands near the APB
registers also hold ``pclk`` flops.

==============  =====  =================================================================
cell            count  typical use
==============  =====  =================================================================
NAND2x2         2      a term added to an enable or select, or an AND with an inverter
NOR2x2          2      the same for an OR
AND2x2, OR2x2   1, 1   a term added without an inverter
AO21x2, OA21x2  1, 1   a term added to an existing AND-OR or OR-AND
AO22x2          2      a 2:1 choice, or the hold multiplexer of a register with an
                       enable (the library has no 2:1 multiplexer)
XOR2x2          1      a polarity set by a signal, or a compare
INVx2           4      an inverted polarity, a select's complement, or the inversion
                       behind a spare flop's ``QN``
BUFx4f          1      a repeater on a long fix wire
SDFHx1, clk     3      state in the core logic
SDFHx1, pclk    3      state in the APB logic, in islands near it only
TIELOx1         1      holds every spare input of the island low
TIEHIx1         1      a constant one for a fix, output open
==============  =====  =================================================================

All spares are LVT, the threshold of the design's own cells. Gates are x2 because an x2
carries the longest nets of the block at 1 GHz: in 1.3 a BUFx2 drove 113 um in 44 ps
of gate and 19 ps of wire delay at SS. The flops are the scan flops of the design's
registers, so a spare flop that a fix uses is tested like the others. They have only
``QN`` and no enable, so a register with an enable takes an AO22x2 and two INVx2 from
its island besides the flop. A sticky bit that APB reads and clears takes a ``clk``
flop to catch the core's one-cycle event and a ``pclk`` flop behind the usual two-flop
synchronizer, so it uses both kinds.

Distance rule
~~~~~~~~~~~~~

A fix that wires in a spare at a distance d from the fixed net adds two legs of wire
of up to d each: the fixed net's own driver drives the first to the spare's input, and
the spare drives the second back to the loads. We take the figures from 1.3's layout
at SS. Extracted signal wire takes about 0.165 fF/um (the median of 1.3's two-pin nets
over 80 um). Three quarters of the logic cells are x1, which take about 5.1 ps per fF at
SS, and the x2 spare takes 2.6 ps per fF. The wire's own delay grows with the square of its length, about
0.0021 ps/um2 for each leg. A detour then costs about 1.27 d + 0.0042 d2 ps.

=======  ===========  ====================================
d        detour, SS   fix with one spare gate (about 50 ps)
=======  ===========  ====================================
20 um    27 ps        77 ps
35 um    50 ps        100 ps
50 um    74 ps        124 ps
=======  ===========  ====================================

In 1.3, 98.5% of the setup endpoints at SS have 100 ps of slack or more. The rule
therefore keeps a fix in the band and the corners within 35 um of any spare type:

* every standard cell in the central band and the two north corners lies within 30 um
  (Manhattan) of the centre of an island;
* every standard cell in a macro channel lies within 45 um of the centre of an island.
  The channels hold only the bank-side copies and the macros' hold buffers, and a fix
  rewires these but puts no logic beside them;
* every spare lies within 5 um of its island's centre;
* every APB register lies within 30 um of the centre of an island with ``pclk`` flops.

The remaining 1.5% of endpoints, the merge loop among them (+77.9 ps in 1.3), cannot
take a gate and its detour at 1 GHz. A fix there must also shorten the path it changes.

Islands
~~~~~~~

The spare stage finds the islands by query on the placed 1.3 database. Islands may lie
in the central band and the two north corners, at least 3 um from the macros, the
channel blockages and the core's edge, so never in a macro row or halo.

1. One island at the centre of the registers of each unit on the data flow: the input
   selector at the west edge, the stage-1 lattice and gradient, stage 2, stage 3, the
   merge, the hazard logic, the step-up conversion, the tap outputs at the east edge,
   and the control and APB logic near the north edge.
2. One at the band-side mouth of every macro channel (nine in the south row, five in
   the north row), at the band's edge. These cover the channels.
3. Each place moves to the nearest allowed point and then, within 8 um, to the point
   with the most free room. Mouths move only along the band's edge, so that their
   channels stay in reach. A unit whose place ends within 15 um of an island merges with
   it, and the island takes the unit's name. Mouth islands are never dropped.
4. While any standard cell breaks its distance, one more island goes at the allowed
   point nearest to the farthest such cell, moved as in step 3 but only as far as that
   cell stays in reach. A cell that this cannot cover stops the stage. Islands are
   planned 2 um inside the rule, which leaves room for the spares' spread around the
   centre.
5. While any APB register is more than 30 um from every island with ``pclk`` flops, the
   island nearest to it gets them.

The stage stops unless it ends with 20 to 40 islands and a spare count of 1 to 3% of
the placed cells. Spares are legalized with the rest and then fixed, so that the
later stages' legalization moves other cells around them.

1.3's global routing overflowed only over the north macro row (x from 80 to 160 um, y
from 80 to 90 um, with the densest gcell at (108.3, 86.6) um, 120%) and at a few
gcells of the south row near y = 10 um. The macro rows take no island, so none lies
in those hot spots. An island needs about 3.4 um2 of cells, against at least 14 um2
of free room within 5 um of each place in 1.3's band.

Connection
~~~~~~~~~~

* Every input of a spare gate and the ``D`` input of every spare flop are tied to the
  island's TIELOx1. Gate outputs and the TIEHIx1's output are left open.
* Spare gates, tie cells and the tie nets are marked dont-touch, so that the repairs
  of the later stages neither resize, buffer nor remove them.
* Spare flops are added before the clock tree is built, with ``CLK`` on their domain's
  clock net, so that the tree builder gives them leaf clocks like every other
  register. ``SE`` joins the scan enable leaf of the nearest chain flop of the same
  domain, and each spare flop is inserted into that flop's chain just ahead of it. The
  clock tree stage then orders the chains leaf by leaf, spare flops included. A fix
  that uses a spare flop moves only its ``D`` from the tie net to the new logic, and
  needs no new clock or chain wiring. The spare flops are not dont-touch, because the
  tree builder refuses a dont-touch sink, so hold repair may buffer their scan hops as
  it does every other hop.
* A spare flop's ``QN`` drives only the next flop's ``SI`` (or its chain's
  ``scan_out`` buffer), which ``scan_en`` deselects in functional mode. That is the
  one output connection that a spare has.

Verification
~~~~~~~~~~~~

The equivalence proofs of the placed and final netlists against the synthesized one
pair registers one to one, and a spare flop has no partner. Before each of these proofs
a netlist query checks that every spare flop is free (``D`` on its island's tie net,
``QN`` reaching only ``SI`` pins or a ``scan_out`` buffer) and replaces it by a wire
from its ``SI`` to its ``QN`` net, which is what it is with ``scan_en`` low. The query
fails on a spare flop that is not free. Spare gates stay in the netlists, where nothing
reads them. The proof of the synthesized netlist against the RTL, the four-state run
and the testbench on the RTL do not see spares at all. The scan shift test reads the
final chain file, so it shifts through every spare flop, and the netlist simulations
run with the spares in place. The placed-design check counts the spares by type and
island and checks their ties, open outputs and the distance rule, on the spare stage's
database and again on the final layout.

Metal-only fix
~~~~~~~~~~~~~~

The base layers are the cells as placed: their devices, contacts and own shapes,
including the M1 pins and rails inside them, and the filler and tap cells. A
metal-only fix changes the signal wiring on M1 to M7 and the vias V1 to V6, the layers
on which the router reaches every cell pin, and nothing else. No cell is added, moved or
resized. The supply grid stays: the M1/M2 rails, M5/M6 straps and M7 stripes share
layers with the signal wiring, so the fix's sign-off holds them through its grid, IR
and LVS checks, and the M8/M9 mesh and vias V7 and V8 carry no signal at all. A fix's
sign-off configuration therefore freezes ``base_layers``, ``ports``, ``pins`` and
``outline`` against this release's final layout, and lists M8, M9, V7 and V8 under
``layers``, the layers whose wiring must stay equal.

A spare is free when every input is on its island's tie net and its output drives
nothing, or for a flop, when ``D`` is on the tie net. Gates are named
``spare_ISLAND_CELL_N`` and flops ``spare_ISLAND_SDFHx1_DOMAIN_N``. The query
``make find-spare CELL=NAND2x2 AT="X Y"`` lists the free spares of that cell by their
Manhattan distance from the point (X, Y) in um, with their island and place. For a flop
it also takes the clock, as in ``CELL=SDFHx1 DOMAIN=pclk``. A fix takes the nearest,
moves the pins it uses from the tie net to the new logic, and routes them.

Release 1.5: saturation flag
----------------------------

Release 1.5 is the first metal-only revision of release 1.4. It adds ``K_SAT``, bit 3
of ``STATUS``, which is set when an adaptation drives a reflection coefficient to its
clamp and cleared by either reset and by every configuration load (see the interface
document, section "APB registers"). Ports and the rest of the function stay as they
are. The fix uses only 1.4's spares and wires, on 1.4's routed database.

Function
~~~~~~~~

The RTL of 1.5 is the 1.1 RTL with three additions, written so that each register
has exactly one spare flop to hold it:

* ``npa_merge`` registers, for each stage s, ``k_clamped[s] = merge_valid && add_step
  && !write_init && k_sum[18] != k_sum[17]`` at the merge edge t+16, so the clamp of
  slot t is in ``k_clamped`` during cycle t+16. ``merge_valid`` is the store's
  ``valid_q[15]``, the valid bit of the slot that merges. Without it an idle cycle,
  whose kind reads as an adaptation and whose step is whatever the datapath holds,
  can raise the flag;
* ``npa_core_ctrl`` keeps ``k_sat``. At each edge it clears when ``handshake_rst_n`` is
  low (either reset, through the core's synchronizers) or ``cfg_load`` is high, and
  otherwise sets when any ``k_clamped`` bit is high. The clear wins, so a clamp whose
  edge t+17 is the load edge is lost;
* ``npa_apb_regs`` passes ``k_sat`` through an ``npa_sync`` into ``pclk`` and reads it as
  ``STATUS`` bit 3.

The clamp is registered beside each stage, not combined at once, because the three
stages' merge adders lie far apart in 1.4. The net that selects the unclamped sum of
stage 1 is driven at (47, 71) um, that of stage 2 at (179, 87) and that of stage 3 at
(212, 49). At SS these nets settle 757 ps after the clock edge (956 ps with the tree's
199 ps), about 100 ps before the merge register needs them. A gate and a flop within
15 um take that, while an OR of the three stages at one place would add a detour of
80 to 110 um, about 150 ps by the distance rule, and miss by 50.

Nets the fix reads
~~~~~~~~~~~~~~~~~~

Synthesis did not keep a net for the clamp itself. Each stage's merge has a select net
that is high when the slot adds a step, does not initialize and the k sum fits, so the
clamp is that net low while a step is added. The netlist names below are those of
1.4's routed netlist, and the fix finds each net by its driver pin.

===================  =========================================  =============================
net                  meaning in the RTL                         driver pin, loads
===================  =========================================  =============================
``write_back_1``     ``add_step && !write_init`` and stage 1's  ``u_store/_15277_/Y``
                     k sum fits                                 (OA331x2, 17 loads)
``write_back_2``     the same for stage 2                       ``u_store/_17735_/Y``
                                                                (OA21x2, 16 loads)
``write_back_3``     the same for stage 3                       ``u_store/_19973_/Y``
                                                                (OA211x2, 17 loads)
``add_step_n``       ``!add_step``                              ``u_store/u_merge/add_step``
                                                                flop, ``QN``
``write_init``       ``write_init``                             ``rebuffer2570/Y``
``merge_valid_n``    ``!valid_q[15]``                           ``u_store/valid_q[15]``
                                                                flop, ``QN``
``handshake_rst_n``  ``handshake_rst_n`` of ``npa_core_ctrl``   ``u_ctrl/_1046_/Y``
``cfg_load_n``       ``!cfg_load``                              ``u_ctrl/_0915_/Y``
``status_read_n``    the word address is not ``STATUS``         ``u_apb/_1262_/Y``
``read_load_n``      no read data is registered at this edge    ``u_apb/_1274_/Y``
``prdata_3_term``    ``!(read_data[3] && read load)``, into     ``u_apb/_1295_/Y``
                     the next state of ``apb_prdata[3]``        (into ``u_apb/_1296_/B``)
===================  =========================================  =============================

Spares and logic
~~~~~~~~~~~~~~~~

Each spare is the nearest free one of its cell to the driver it serves, or to the spare
it works with, as the query returns it. ``QN`` of a spare flop already drives the next
scan input, and the fix adds its loads to that net.

===================  =======  ==================  =======================================
name                 cell     island              function
===================  =======  ==================  =======================================
``no_step``          OR2x2    stage_2             ``add_step_n | write_init``
``no_merge_step``    OR2x2    mouth_south_5       ``no_step | merge_valid_n``, low
                                                  while a valid slot adds a step
``clamp_s``          NOR2x2   mouth_north_9,      ``!(write_back_s | no_merge_step)``,
                              cover_6, cover_4    the clamp of stage s = 1, 2, 3
``k_clamped_s``      SDFHx1   the same            ``D = clamp_s``, ``clk``
                     (clk)
``clamped_23``       NAND2x2  cover_6             ``k_clamped_2 | k_clamped_3``
``k_sat_keep``       AND2x2   apb                 ``handshake_rst_n & cfg_load_n``
``k_sat_set``        NAND2x2  apb                 ``k_sat | k_clamped_1``
``k_sat_next``       OA21x2   apb                 ``(k_sat_set | clamped_23) &
                                                  k_sat_keep``
``k_sat``            SDFHx1   apb                 ``D = k_sat_next``, ``clk``
                     (clk)
``k_sat_out``        INVx2    apb                 ``k_sat`` from its ``QN``, the crossing
``sync_first``       SDFHx1   apb                 ``D = k_sat_out``, ``pclk``
                     (pclk)
``sync_link``        INVx2    apb                 ``sync_first`` from its ``QN``
``sync_second``      SDFHx1   apb                 ``D = sync_link``, ``pclk``, on the
                     (pclk)                       same leaf as ``sync_first``
``status_term``      OR2x2    cover_7             ``status_read_n | read_load_n``
``prdata_3_next``    OA21x2   cover_5             ``(status_term | !k_sat_sync) &
                                                  prdata_3_term``, into
                                                  ``u_apb/_1296_/B``
===================  =======  ==================  =======================================

The last gate puts ``k_sat_sync`` into ``read_data[3]`` for the ``STATUS`` address:
``prdata_3_term`` becomes low also when a read of ``STATUS`` is registered while
``sync_second`` holds a 1. The synchronizer has the same form as the design's own,
two flops with an inverter between them, and ``sync_first`` does not end a chain. In
all, 13 gates and 6 flops of 1.4's 627 spares are used.

Layers
~~~~~~

Every new pin connection needs a V1 via, whose landing is drawn on M1, so M1 and V1
change with any fix. The fix's nets are routed on M2 to M4 only, so M1, V1, M2, V2, M3,
V3 and M4 are new masks, and V4, M5 and everything above stay as in 1.4.

M3 would be the lowest top layer that the pins allow, and it would save two masks, but
the stage reroutes every net whose pins change as a whole. The tie nets of the apb and
mouth_north_9 islands, the net of ``sync_first``'s ``QN`` and ``write_init`` already
run partly on M4, so rerouting them on M2 and M3 alone still changes M4 and V3, by
pieces of 0.5 to 3 um that they lose. Keeping those masks needs the router to trim the
old wires in place and to join ``write_init`` below M4, which the stage does not do.
The longest nets (``no_merge_step``, 222 um routed to islands 57 to 126 um away, and
``clamped_23``, 168 um) end at flops with room to spare on M2 to M4.

Timing
~~~~~~

At SS, on sign-off's parasitics of 1.4, the three ``write_back`` pins have 108, 99
and 98 ps of slack. Each gains one NOR2x2 input (1.9 fF) 5 to 10 um away, 2.5 to 3.1
fF in all, which costs 6.5 to 9.9 ps, and the merge loop's worst endpoint
(``merge_word[96]``, +77.6 ps) is behind none of them. The ``clamp_s`` flops then have about 120 ps: the net settles at 956 ps, the
NOR2x2 and 10 um take about 30 ps, and the flop needs its ``D`` about 1,110 ps after
the launching edge (the tree's 165 ps, less 37 ps of uncertainty and 20 ps of setup).
The flag's own path starts at a flop and has a whole cycle for up to 170 um, and the
crossing into ``pclk`` is bounded by the 1 ns maximum delay of the constraints. The
``STATUS`` term adds two gates to the APB ports' path into ``apb_prdata[3]``, which
has over 5 ns to spare at 100 MHz. At FF every new path passes at least one gate. The closest is
``sync_first`` to ``sync_second`` through one INVx2 on a common leaf, which is a scan
hop with an inverter added; 1.4's tightest scan hop had 8.0 ps of hold.

Release 1.6: tap updates across a core reset
--------------------------------------------

Release 1.6 sends the tap update of every slot whose write lands in the store, also
across a core reset. In 1.0 to 1.5 the step-up unit cleared its valid pipeline and the
tap port registers with the rest of the core. With edge e the first ``clk`` edge that
samples ``rst_n`` low, the core clears at edge e+2, where the store also drops its
write enables. Enables registered up to e+1 still reach the macros, so slots e-18 to
e-15 write at macro edges e-1 to e+2, but their tap updates were due at edges e+2 to
e+5 and were lost. The detector then kept older taps for a context that those slots
adapted, until the context adapted again, and for good if its set was frozen after the
reset.

Function
~~~~~~~~

``npa_step_up`` takes the core reset through four flops of its own, so its valid
pipeline, ``tap_valid`` and the tap port registers clear four edges after the rest of
the core. Let c be the edge where the core clears (e+2 in functional mode, e in test
mode, where the synchronizers are bypassed). The last write lands at macro edge c from
the slot that merged at c-1, and that slot's update is registered at c+3. The merge
stage's own valid register clears at c, so no later slot reaches the unit, and the late
clear at c+4 finds an empty pipeline and only sets ``tap_data`` to 0. After release the
unit stays in reset four edges longer than the core, which costs nothing, because the
first slot after a reset waits for the configuration transfer and needs 16 more edges
to reach the unit.

The four flops have no reset of their own and take the reset's level, as a synchronizer
does. They sit behind the core's reset synchronizer in ``clk``, so they add no crossing,
and they are scan flops like every other register. No other unit holds a slot between
its write and its output. A readback writes nothing, and ``K_SAT`` is set at the write
edge itself, so a clamp at edge c is lost to the reset as defined for 1.5.

Implementation
~~~~~~~~~~~~~~

A metal-only fix on 1.5 was possible: four ``clk`` spares from the step_up and
tap_outputs islands in a chain, and the few gate inputs that take the core reset inside
``npa_step_up`` moved to its end. We lay 1.6 out afresh instead. Its netlist then
matches its RTL with ``K_SAT`` in registers of its own rather than in spares, the next
metal-only fix gets a full set of spares, and the build no longer needs the ECO and
metal-only stages. The 1.5 RTL with the change is synthesized and laid out at 1 GHz with
the constraints of 1.3 to 1.5 in 1.0's outline, and 1.4's spare stage runs on 1.6's own
placement. The stages of 1.1 and 1.5 stay in the repository and run at commit adc3be6.

Verification
~~~~~~~~~~~~

The reference model resolves the slots that land before a core reset from the tap port
at edges c+1 to c+4, like any other slot, and expects ``tap_valid`` and ``tap_data`` at
0 from c+4, so the bench checks the port at every edge across each reset. A case in
runs ``core_reset`` and ``test_mode`` adapts context 864 (set 27, condition 0) in every
slot, drops ``rst_n`` at six phases against ``clk`` for 31 to 50 ns, and after the
configuration has been sent again reads the context back. The last update of the
context must come from the slot that merged at c-1, and its taps must equal the
step-up of the read-back coefficients. On the 1.5 RTL the case fails all three checks.
