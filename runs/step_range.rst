Step sizes with one context in every slot
=========================================

The specification derives the range of ``MU1`` to ``MU3`` and ``LAMBDA`` from the mean
of the coefficient error in its worst case, one context hit in every slot (section
"Step-size ranges"). These runs take that case as built and count how often the merge
clamps k, the event that sets ``STATUS.K_SAT``. Neither the RTL nor a layout changed.

Method
------

``scripts/step_range.py`` holds a bit-exact model of the specification's arithmetic
(lattice evaluator, gradient unit with the ``RECIP`` table, merge with its clamps) and
of the interface's slot views: slot t computes its step from the context after the
writes up to slot t-14 and merges it onto the write of slot t-1. One context is
adapted in every slot from its initialized word (k = 0, Pf = Pb = 0x400, the
``INIT_POWER`` default) for 1,000,000 slots, 1.25 ms at 800 MHz. Deliveries stream
without gaps, delivery d adapts on its sample of phase d mod 4, and the same ``MU``
goes into all three stages. The inputs are the processes and levels of the bench's
three stationary noises, drawn here from a Gaussian generator, rounded and clipped to 8
bits, after 1,000 samples of settling:

=====  =========================================================  ========================
input  process                                                    k1, k2, k3 at optimum
=====  =========================================================  ========================
white  e(n), sigma 10                                             0, 0, 0
ar1    x(n) = 0.6 x(n-1) + e(n), sigma(e) 8                       +0.600, 0, 0
ar2    x(n) = 1.6 x(n-1) - 0.9 x(n-2) + e(n), sigma(e) 10,        +0.842, -0.900, 0
       poles at radius 0.95
=====  =========================================================  ========================

Each row of the results runs four seeds. "Clamped" is the share of adaptations that
clamp k in any stage, the lowest and highest over the seeds, over the whole run (from
the initialized word on) and over its last quarter. "First" and "last" are the slot
numbers (from 0) of the earliest first clamp and the latest last clamp over the seeds.
"Longest gap" is the most consecutive slots without a clamp in the last quarter, the
largest over the seeds (250,000 means a seed had none there). "Mean k" averages the
second half of each run and then the seeds.

Model check
-----------

Before the table, ``make step-range`` runs five bench runs of ``design.json`` on the
1.0 RTL in the project's simulator with ``+debug``, whose reference model prints the
window, read word and latest word of every adaptation slot. ``step_range.py check``
takes the ``STEP`` and ``INIT_POWER`` of each configuration load and the slots of each
initialization from the same trace, recomputes the write of every adaptation slot, and
requires it to be the latest word of the next slot on its context, and the write of
the youngest slot on the context at least 14 slots back to be its read word. The bench
compares the reference model with the RTL's tap port at every update, and every run
ended with ``BENCH PASS``:

==========  ====  ==========  ==========  ==============  ===============
bench run   seed  STEP        adaptation  initialization  words compared,
                              slots       slots           differing
==========  ====  ==========  ==========  ==============  ===============
workload    1     6666        5,499       1,024           10,998, 0
hazards     2     5555        2,463       1,024           4,926, 0
rw_sweep    3     4444        819         2,080           1,638, 0
arithmetic  4     4444, 8666  29,408      1,216           58,816, 0
gaps        9     5555        3,120       1,024           6,240, 0
==========  ====  ==========  ==========  ==============  ===============

Run ``arithmetic`` contains the case itself at ``MU`` = ``LAMBDA`` = 4: context 480
adapted in 5,110 consecutive slots but the ten of its readbacks. The check recomputes
no slot within 30 edges before a configuration load, because which ``STEP`` such a slot
used depends on the synchronizer, compares no word against such a slot's write, and
prints both numbers, which were 0 in all five runs. The other seven runs of
``design.json`` are not used: they load configurations while slots stream, write
registers that are refused or that the traced configuration task does not print, or
cut commands short with a reset, which the check does not follow. On runs ``soak`` and
``test_mode`` it passes with 347 and 87 slots left out, on runs ``commands`` and
``registers`` it differs at initialization words and ``STEP`` values that it did not
see, and runs ``apb_reset``, ``core_reset`` and ``review`` stop it at an initialization
cut short. The check failed, as it should, on three edited traces: one latest word with a bit changed (2
words differ), the ``STEP`` of run ``rw_sweep`` written as 5444 (1,551 differ), and
one initialization command line removed (2 differ). It also fails on a missing trace,
on a slot line it cannot parse and when it compares nothing.

Results
-------

Run of commit a1b0b46, ``make step-range``, 2 min 55 s at eight jobs (commit 74f6175
gave the same table). The table is the output of ``scripts/step_range.py run``, columns
abridged to fit (a share of 0 means that no adaptation clamped, 0.000 that some did):

=====  ==  ======  ================  ================  ======  =======  =======  ======================
input  MU  LAMBDA  clamped, all %    last quarter %    first   last     longest  mean k1, k2, k3
                                                                        gap
=====  ==  ======  ================  ================  ======  =======  =======  ======================
white  4   4       2.825 to 2.950    2.742 to 2.867    10      999,948  1,357    +0.000, +0.111, +0.001
white  5   4       0.063 to 0.083    0.064 to 0.073    4,426   999,920  29,778   +0.000, +0.037, +0.001
white  5   5       0.000 to 0.002    0.000 to 0.002    57,613  938,251  250,000  +0.000, +0.028, +0.001
white  6   4       0.004 to 0.008    0.002 to 0.005    4,494   992,652  168,779  +0.001, +0.014, +0.001
white  6   6       0                 0                 none    none     250,000  +0.000, +0.010, +0.000
white  7   7       0                 0                 none    none     250,000  +0.000, +0.004, +0.000
white  8   8       0                 0                 none    none     250,000  +0.000, +0.002, +0.000
ar1    4   4       4.656 to 4.797    4.641 to 4.726    7       999,967  926      +0.606, +0.077, -0.017
ar1    5   4       0.406 to 0.423    0.373 to 0.414    14      999,759  6,224    +0.613, +0.034, -0.002
ar1    5   5       0.050 to 0.059    0.048 to 0.070    14      999,285  33,471   +0.612, +0.023, -0.002
ar1    6   4       0.043 to 0.058    0.032 to 0.046    1,547   995,996  50,888   +0.606, +0.015, +0.000
ar1    6   6       0.000             0                 26      29       250,000  +0.605, +0.009, -0.001
ar1    7   7       0                 0                 none    none     250,000  +0.602, +0.004, -0.000
ar1    8   8       0                 0                 none    none     250,000  +0.601, +0.003, +0.000
ar2    4   4       28.917 to 29.021  28.863 to 29.155  1       999,999  178      +0.773, -0.562, +0.128
ar2    5   4       17.384 to 17.604  17.180 to 17.847  1       999,998  405      +0.785, -0.629, +0.162
ar2    5   5       4.730 to 4.782    4.732 to 4.978    1       999,999  809      +0.848, -0.855, +0.302
ar2    6   4       10.794 to 11.030  10.714 to 11.130  1       999,998  973      +0.765, -0.616, +0.087
ar2    6   6       0.251 to 0.271    0.259 to 0.291    1       998,879  12,527   +0.849, -0.885, +0.160
ar2    7   7       0.001 to 0.002    0                 1       628,364  250,000  +0.845, -0.893, +0.068
ar2    8   8       0.001             0                 1       56       250,000  +0.843, -0.896, +0.031
=====  ==  ======  ================  ================  ======  =======  =======  ======================

Reading
-------

* ``MU`` = ``LAMBDA`` = 4 keeps every run bounded, and the stage-1 mean settles at its
  optimum for white and AR(1) input, but 2.8 to 2.9% (white) and 4.7 to 4.8% (AR(1)) of
  the adaptations clamp k, and no stretch of more than 1,357 slots (1.7 us) is free of
  a clamp, so ``K_SAT`` is set again within microseconds of every clear. For the AR(2)
  input, whose k2 of -0.90 lies close to the rail, 29% clamp and the means stay away
  from the optimum (k2 at -0.56).
* With ``LAMBDA`` = ``MU`` the clamp share falls by a factor of 6 to over 1,000 per step
  of ``MU``, and a ``LAMBDA`` below ``MU`` raises it: ``MU`` = 6 clamps 0.04 to 0.06% of
  the AR(1) adaptations with ``LAMBDA`` = 4 and none after slot 29 with ``LAMBDA`` = 6.
* Traffic stays clear of the clamp from ``MU`` = ``LAMBDA`` = 6 for white and AR(1)
  input, after slot 29 of the run. For the AR(2) input ``MU`` = ``LAMBDA`` = 6 still
  clamps 0.25 to 0.27%, 7 clamps a few times in the run (last at slot 628,364), and only
  ``MU`` = ``LAMBDA`` = 8 stays clear, after slot 56.
* The clamps in the first slots come from the initial powers: 0x400 is far below the
  powers of these inputs, so the first steps are large until the powers settle.
* Stage 2 and, for AR(2), stage 3 keep a bias that shrinks with ``MU`` (k2 +0.111 at 4
  and +0.002 at 8 for white input, k3 +0.16 at 6 for AR(2)). It does not come from the
  clamp alone, since it remains in runs without any (white, ``MU`` = ``LAMBDA`` = 6: k2
  +0.010). Its cause was not investigated.

The runs cover one context in every slot, the specification's worst case. A context hit
less often has fewer of its own updates between its read and its write, and was not
run, nor were gaps, configuration changes, other noises or other initial powers.
