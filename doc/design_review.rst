Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in it and
who were given only the requirements and the plan. Each worked concrete cases through
it: ordinary operation (OP), limits, errors and mode changes (LM), and budgets (BU).
Every finding below was checked against the plan and the kit files, and the plan was
changed as stated. No requirement was eased.

The last column names the bench run (``+test=NAME``) or flow run that covers the
finding, and whether it has run.

====  ========  =====================================  ================================  =====================================
id    severity  failing case                           fix                               covered by
====  ========  =====================================  ================================  =====================================
OP-1  high      History gated on slot valid: set 3     History and slot window shift     bench ``hazards``: alternate sets
                frozen, slots 0 and 2 hit context C    every cycle and are never         frozen, hits 2, 12, 13 and 14 apart,
                (d = 2), the history does not shift    gated.                            bit-exact against the model
                in the empty slot 1, so slot 2 merges
                onto another context's word
OP-2  high      Truncating power step: at lambda = 8   Stated binary points per stage,   bench ``arithmetic``: low-noise input
                and a residual of 8 LSB the mean step  rounding before the shift,        for 20,000 slots, saturation corners
                is about -0.65, the powers sink to     powers floored at 1, steps
                their floor and dk overflows           saturated to their fields
OP-3  medium    Bound (2.11) has no real value at      Read returns the context before   specification, "Step-size ranges";
                K = 13; lambda had no range; the read  any write at its own edge         bench ``registers``: refused STEP writes
                saw the write at its own edge          (D1 = 13); MU and LAMBDA 4 to 15
                (D1 = 12)                              from the delayed recursion;
                                                       other values refused
OP-4  medium    Direct-form taps reach about +/-3:     Taps Q2.9; the range argument     bench ``arithmetic``: taps at the rails
                k1 = 0.8, k2 = -0.5, k3 = 0 gives      shows they cannot wrap
                a1 = -1.2, which wraps a fractional
                tap
OP-5  medium    Latency at the ports is already 21;    Latency defined at the ports;     bench ``workload`` (latency) and
                read-to-write distance invisible at    rw distance by a bench sweep and  ``rw_sweep``; routed-netlist probe
                the ports                              a probe of one macro's pins       ``make netlist-figures`` on the routed netlist: 21 and 13
OP-6  low       Kit model of the macro is single-port  Own two-port model: collision     ``make -C tests/sram_model``, seen to
                and ORs writes                         returns X, read data holds        fail on a model that ORs writes
LM-1  high      Toggle handshakes with one-sided       Four-phase level handshakes;      bench ``core_reset``, ``apb_reset`` and ``test_mode``
                reset replay or complete a transfer    each reset clears both halves
LM-2  high      After rst_n the core adapts with a     No slot until the configuration   bench ``core_reset``: frozen set 7
                cleared freeze mask                    is loaded; det_* discarded        across an rst_n pulse
LM-3  medium    Command write completing just after    PREADY low until acknowledged;    bench ``core_reset``: command with
                rst_n returns OKAY                     PSLVERR on core reset             0 to 3 pclk cycles before completion
LM-4  med-high  Adaptation within 12 slots of an       Init flag at ADR; that slot adds  bench ``commands``: init then
                init adds a pre-init step              no step                           adaptation at every d from 1 to 14
LM-5  medium    First delivery after reset or a gap    Valid flags on the histories      bench ``gaps`` and ``core_reset``;
                adapts on a broken window                                                four-state run after reset
BU-1  high      Free-running macro clocks cost about   Each macro clock gated by its     sign-off power: 82.1 mW, macros 61.9 mW (run ``full3``)
                106 mW                                 own enable
BU-2  medium    Hard-blocked channels leave the band   Soft blockages in the channels    first placement record in runs/
                at 58% before repair
BU-3  medium    Upright north row puts bank 2's clock  North row MX and R180             floorplan check script
                pins 32 um from any cell
BU-4  low       Early macro clock charged to the read  Merge register in the merge       sign-off slack at SS and FF (run
                path; merge register in two places     block, copies beside each bank    ``full3``): setup +89.6, hold +8.7 ps
BU-5  low       South row 224 um of a 228 um core      Floorplan takes the larger width  floorplan check script, README
====  ========  =====================================  ================================  =====================================

Second review
-------------

A second reading of the plan against the requirements, after the first layout, worked
four more cases through it (SR). Each held for the plan as written. The design already
handled two of them, and the other two changed the RTL, the reference model and the
interface specification.

====  ========  =====================================  ================================  =====================================
id    severity  failing case                           fix                               covered by
====  ========  =====================================  ================================  =====================================
SR-1  high      Reset synchronizers with asynchronous  Already handled: the              bench ``review``: rst_n and presetn
                assertion drive synchronous-reset      synchronizers sample assertion    at offsets 2 ps to 9.9 ns before an
                logic, so a reset edge near a clock    and release alike, no flop has    edge act at one fixed edge in each
                edge can write one stage's bank and    an asynchronous clear, and the    domain; rst_n while slots merge
                not another, or glitch a macro clock   paths from the synchronizers are  leaves each context whole; sign-off
                gate                                   timed                             fault ``async_reset_assert``; reset
                                                                                         paths timed (reset_paths.rpt)
SR-2  high      A command overtakes the configuration  Already handled: a command waits  bench ``review``: STEP, FREEZE and a
                writes before it, so a readback of a   until no configuration transfer   readback back to back, then a second
                set frozen by the write just before    is pending or in flight           readback, equal; INIT_POWER then
                returns a value that is still moving                                     initialize; fault
                                                                                         ``command_overtakes_config``
SR-3  medium    An initialization is acknowledged at   Acknowledge at the macro edge     bench ``review``: rst_n swept over 76
                its last issued slot, so a core reset  that writes the last context:     edges around an initialize-set, over
                after that clears up to 16 writes in   OKAY means finished, and a reset  initialize-all and readback; OKAY
                flight while the APB write ends with   before then gives PSLVERR         always finished; fault
                OKAY                                                                     ``init_ack_at_issue``
SR-4  medium    An initialization sends no tap         Every initialization slot sends   bench ``review``: frozen set 3
                update, so the detector keeps old      its context with zero taps at     initialized sends 32 zero-tap
                taps for a frozen, initialized set     the normal latency, readback      updates, detector table equals
                while readback shows k = 0             slots send none                   readback; fault ``init_without_taps``
====  ========  =====================================  ================================  =====================================

Release 1.1 command handshake
-----------------------------

The change to the command handshake (specification, "Release 1.1: command outcome
across a core reset") was reviewed before its patch was written, by a reviewer who had
no part in it and was given only the requirements, the specification's handshake and
reset sections, the interface's command and reset sections and the plan. The cases
worked were a core reset just before, at and after the last write and the readback
capture, a long core reset, ``presetn`` during the wait, both resets, a second command
right after the first, a pending configuration transfer, test mode and a minimum-length
reset pulse. Two findings name behaviour that the 1.0 RTL already has and the plan did
not state, so the plan now states it.

======  ========  =====================================  ================================  =====================================
id      severity  failing case                           fix                               covered by
======  ========  =====================================  ================================  =====================================
ECO-1   high      Readback captured at e+1: if the core  Already so: the readback word     bench ``review``: rst_n swept over
                  reset cleared the word register at     register has no reset and holds   every edge around the capture, RB
                  e+2, RB would load the reset value     until the next capture; the plan  equal to the context's word exactly
                  under OKAY                             now says so                       when the write ends with OKAY
ECO-2   high      30 ns reset pulse: a sequencer reset   Already so: the reset puts the    bench ``review``: minimum-length
                  to ``CMD_IDLE`` serves the request     sequencer into ``CMD_WAIT_LOW``,  rst_n pulse during an initialize-set
                  still held high, re-runs the command   left only on a low request seen   and a readback, then a readback of
                  after PSLVERR, and its acknowledge     after release; the plan now says  another context, whose RB must be
                  completes the next write with a        so                                that context's word
                  stale RB
ECO-3   medium    Interface says a reset seen before     Interface rewritten (Commands,    bench ``review`` checks the new
                  the acknowledge gives PSLVERR, which   Where requests meet, Resets)      outcome, seen failing on 1.0
                  1.1 answers with OKAY
ECO-4   low       Acknowledge bound loose (P5, is P4)    Timing argument restated with P4  specification, timing argument
                  and clock condition miscomputed        and P7, condition clk period up
                  (2.4 ns)                               to about 4.8 ns
ECO-5   low       Test mode: rst_n, unsynchronized,      Interface requires the resets to  no bench case; the bench's
                  can clear the last write's enable one  change away from clock edges in   ``test_mode`` run drives resets away
                  edge before the acknowledge's inputs,  test mode, as a tester drives     from clock edges
                  giving OKAY with no write              them
ECO-6   medium    Ambiguous counter: one that counts     Plan states that the first edge   bench ``review``: minimum-length
                  only while CORE_RESET is high hangs    that sees CORE_RESET starts it,   pulse; eight-cycle bound asserted in
                  on a short pulse; one that holds at    it then counts every edge, and    every reset trial
                  4 fails later writes                   it clears at the write's end
ECO-7   medium    Ambiguous "waits": counting only       Plan states that the wait runs    bench ``review``: resets during a
                  while the request is high lets a       from the accepting edge, also     command that waits for a
                  write that waits for a configuration   while the write waits for a       configuration transfer
                  transfer outlast the eight-cycle       configuration transfer or the
                  bound                                  previous acknowledge
ECO-8   low       A duplicated reset synchronizer for    Already so: one synchronizer      sign-off crossings (reset scheme)
                  the acknowledge and the write enables  (``u_core_reset``) drives both
                  could split the outcome rule
ECO-9   low       New sinks load an existing ``pclk``    Sign-off times every path of the  sign-off ``npa_eco``: setup and hold
                  leaf, which hold repair on the new     ECO layout; the ECO stage         in both modes
                  paths alone misses                     reports whole-design slack
======  ========  =====================================  ================================  =====================================

The new bench cases were seen failing on deliberately wrong copies of the 1.1 RTL: a
sequencer reset to ``CMD_IDLE`` (re-issued slots and a stale RB, also caught by older
checks), a reset wait that counts only while ``CORE_RESET`` is high (the write never
ends), one that counts only while the request is high (OKAY 17 ``pclk`` edges after
the reset for a command that waited for the configuration), one not cleared on OKAY,
and an acknowledge cleared by the core reset. Dropping the guard that keeps the
request low during the wait changes nothing at the ports, because the configuration
transfer that a core reset asks for always outlasts the wait, so no test catches it
(sign-off's mutant 93 survives for this reason).

Release 1.2: 900 MHz speed grade
--------------------------------

The plan of release 1.2, the 1.1 function implemented afresh with ``clk`` at 1.111 ns,
was reviewed by a reviewer who had no part in it and was given the requirements, the
grade's limits and the plan, while the grade's first layout was being built. The measured 1.1 layout served as data:
sign-off's timing reports and figures of 1.1 at 1.25 ns, and the run record of the bench
at other core periods. Setup slacks were projected by taking the 139 ps shorter period
off each one. That is exact for paths launched and captured on ``clk`` and for the
``set_max_delay`` bounds, which shrink by the same amount. Hold does not depend on the
period. No flow, bench or sign-off was run, so every figure below projects the 1.1
layout and none is a result of the new one.

======  ========  =====================================  ================================  =====================================
id      severity  failing case                           fix                               covered by
======  ========  =====================================  ================================  =====================================
SG-1    medium    Port registers moved by the tree. The  Port registers take no useful     sign-off items hold/func/FF and
                  plan names skew at the port registers  skew and stay within 10 ps of     port_skew at every corner, and a flow
                  as a lever, but the port paths are     the mean at every corner (1.1:    report of the port registers' offsets
                  not critical (+317 ps on ``det_*``,    2.6 ps at most). Skew is spent    after the tree (needed)
                  +289 ps on ``tap_*`` at SS,            inside the core only, with hold
                  projected), while hold at FF, with 0   at FF checked after each change
                  ps minimum delays, has 24.5 ps on
                  ``det_*``, 15.4 ps on ``apb_*``, 17.2
                  ps on ``scan_in`` and 51.5 ps on
                  ``tap_*``. Sign-off lets a port
                  register sit 55.6 ps (5% of 1.111 ns)
                  from the mean, so a ``det_*`` capture
                  register clocked 30 ps late or a
                  ``tap_*`` register clocked 55 ps
                  early passes that check and fails
                  hold at FF by about 5.5 ps or 3.5 ps
SG-2    low       The plan says insertion does not eat   Input budgets count about 16% of  sign-off setup at SS and hold at FF
                  the port budget. On inputs it does:    the insertion as lost (514 ps is  on ``det_*``, ``apb_*`` and
                  the reference register launches with   about 479 ps at SS). A tree       ``scan_in``
                  its late arrival and the capture       deeper than 1.1's (217 ps mean
                  register takes its early one, with no  at SS, 129 ps at FF) gets input
                  common-path credit. Sign-off's setup   hold at FF checked again
                  report of 1.1 at SS shows 144.6 ps
                  against 122.7 ps on the 134 ps
                  ``pclk`` tree (about 16%), and its FF
                  setup report puts the ``clk``
                  reference register 9.6 ps after its
                  128.6 ps mean. By the same share
                  ``det_*`` loses about 35 ps of setup
                  at SS and about 18 ps of its 24.5 ps
                  hold at FF
SG-3    medium    At ratio 9 the bench no longer         The bench aims by ``pclk``        bench ``review`` and ``core_reset``
                  reaches an acknowledge that passes     phase. Before each trial it       at 1.111 ns, after the aim and the
                  its synchronizer after the reset       stretches one ``pclk`` low phase  requirement are changed, and ``make
                  count has started. The run record of   by a swept fraction, so that P1   missed-edges`` at 1.111 ns
                  the bench at other core periods gives  falls between the fall of
                  4 of 6 "second command after OKAY"     ``rst_n`` and the acknowledge (a
                  trials ending while the count runs at  window of up to about 4.9 ns at
                  1.25 ns and none at 1.111 ns, and the  1.111 ns). The bench then
                  bench requires such a write in         requires the case at the
                  functional mode at 1.25 ns only. At    signed-off period
                  1.111 ns the case then rests on the
                  missed-edge models alone, whose
                  handshake synchronizers miss at any
                  phase, and no run with true
                  synchronizer timing shows that OKAY
                  still comes while the count runs
SG-4    medium    The plan names no design description   A design description with         sign-off power item period/clk, and
                  or sign-off configuration for the      ``clk`` period and target at      the bench's first INFO line, which
                  grade. Sign-off adds the first         1.111 ns, a configuration with    prints the clk period
                  clock's period of the design           the ``npa_900`` constraints, the
                  description to every bench run, and    scan port budgets, the crossings
                  both existing descriptions say 1.25    and the 1.1 faults, and the
                  ns. The bench and the power workload   missed-edge check at 1.111 ns.
                  then run at 1.25 ns while the grade's  The bound table of the
                  constraints sign off 1.111 ns. The     integration notes (1250 ps) and
                  power check compares the two periods   the interface's 800 MHz follow
                  (1.1's item reads "runs clk at 1.25
                  ns, and the mode func signs it off at
                  1.25 ns"), and ``make missed-edges``
                  also runs at 1.25 ns unless told
                  otherwise
SG-5    low       Macro power compared on two bases: 54  The plan states about 92 mW plus  sign-off power on the workload at
                  mW (24 x 2.25 mW) against 1.0's 61.9   the leakage of whatever SLVT is   1.111 ns (power_mw, macro_power_mw,
                  mW, which also holds the macros'       added, and each run records the   leakage_power_mw)
                  Liberty clock-pin energy (13.9 mW at   SLVT share and the leakage,
                  1.25 ns, sign-off's power figures of   because the cap exists for the
                  1.1). On sign-off's basis the grade    drive's idle budget
                  gives about 69.6 mW for the macros
                  and about 91.8 mW in all (30.8 mW of
                  Liberty dynamic power x 1.125, 3.15
                  mW leakage, 54 mW). SLVT cells leak
                  about 10.1 times their LVT
                  equivalents at TT in the kit's
                  Liberty, so going from 1.8% to the
                  32% cap would take leakage from 3.15
                  mW to about 10.6 mW (estimate, same
                  cell mix in each class)
SG-6    low       Scaled with power, 1.1's 0.90% drop    The integration notes restate     sign-off ir on the workload at 1.111
                  (6.3 mV, sign-off's IR figure)         the top's share from the grade's  ns
                  becomes about 1.01% (7.1 mV) at 91.8   own IR figure
                  mW and about 1.09% (7.6 mV) at 99.2
                  mW with 32% SLVT. That passes 3%, but
                  the integration notes give the top
                  2.10% on VSS from 1.1's figure, and
                  the plan does not restate the share
                  (about 1.99% or 1.91%) although the
                  levels' drops add
SG-7    low       The restated argument keeps "under     Argue from the constrained        specification, Timing argument, and
                  0.5 ns" of internal delay, which no    bounds and give the measured      sign-off's bounded reset and crossing
                  constraint bounds. The constraints     delays beside them (1.1: 83 ps    paths
                  bound the ``rst_n`` wire and the       on the reset wire, 122 ps on the
                  acknowledge crossing to one core       acknowledge path)
                  period each, latency ignored. With
                  those bounds and the plan's 238 ps of
                  insertion, e is at most t0 + 3.33 ns,
                  the core clears by t0 + 5.56 ns and
                  the acknowledge reaches the APB
                  synchronizer by t0 + 6.9 ns, not 5.0
                  ns. It still leads P2 (after t0 + 10
                  ns) by 3.1 ns, so the outcome holds
                  at 1.111 ns. The period bound of
                  about 4.8 ns becomes about 3.3 ns
                  (six periods and 0.24 ns within 20
                  ns)
SG-8    low       The grade's new pending list           One row for each open item with   verdict line of each sign-off
                  (``tb/pending``) holds one row with    its check and figure, added when  configuration (not run here)
                  the key ``*`` and no check, item or    the item is found
                  figure. Sign-off takes a key without
                  a colon as the project's own, so it
                  waives nothing there, but it names no
                  miss either. Read as a name pattern
                  it would turn every failure of
                  ``npa``, ``npa_eco`` and the grade
                  into OPEN
======  ========  =====================================  ================================  =====================================

What followed each finding, with the run that now covers it (runs g2 and the missed-edge
check at 1.111 ns, run record "Release 1.2 at 900 MHz"):

======  ===============================================  ===================================
id      outcome                                          run
======  ===============================================  ===================================
SG-1    No port register took skew; the tree lever was   sign-off g2: port registers within
        not used. Port hold at FF: ``apb_pwdata`` +13.0  4.3 ps of the mean at every corner
        ps, ``det_*`` +19 ps, ``tap_*`` above +40 ps     (limit 55.6 ps), hold +11.8 ps at
                                                         FF; ``make check-sdc`` on the views
SG-2    Taken as stated; ``det_*`` keeps +309 ps of      ``make g900-classes`` on g2, sign-off
        setup at SS with 193.9 ps of mean insertion      g2
SG-3    The bench is locked for this release, so the     ``make missed-edges-900``: OKAY at P4
        proposed change to its aim was not made. The     in 200 writes and at P5 in 25,
        missed-edge check at 1.111 ns requires OKAY at   PSLVERR at P7 and P8; listed open in
        P4 and while the count runs, and the weakness    the README
        stays listed
SG-4    ``grade_900/design.json`` runs every bench run   sign-off g2: power item "runs clk at
        at 1.111 ns and ``signoff/npa_900.toml`` takes   1.111 ns, and the mode func signs it
        the workload at that period; the missed-edge     off at 1.111 ns"; bench 16 of 16
        check has a 1.111 ns target; the interface and
        the integration notes give the grade's values
SG-5    Power reported on sign-off's basis               sign-off g2: 91.6 mW, macros 69.0
                                                         mW, leakage 3.1 mW, SLVT 1.5%
SG-6    Integration notes restate the top's share from   sign-off g2: IR 1.02% on ``VSS``
        the grade's own drop: 1.98% on ``VSS``           (7.12 mV), 0.92% on ``VDD``
SG-7    Specification, "Timing argument at 900 MHz       sign-off g2: slack 1,028 ps on the
        and 1 GHz", now argues from the constrained      reset bound, 989 ps on the
        bounds and gives the measured delays beside      acknowledge's
        them
SG-8    ``tb/pending`` holds no row: nothing is open     verdict lines of the three
                                                         configurations
======  ===============================================  ===================================

Cases worked without a fault, with 1.1's slack at 1.25 ns and its projection to 1.111 ns
(sign-off's setup and hold figures of 1.1 at SS and FF):

==========================  ==========================================================================
case                        figures
==========================  ==========================================================================
Port setup at 1.111 ns, SS  ``det_*`` 456 to 317 ps at SS and 546 to 407 ps at FF. ``tap_*`` 428 to
and FF                      289 ps and 508 to 369 ps. ``scan_in`` (500 ps in func) 523 to 384 ps and
                            608 to 469 ps, ``scan_out`` 468 to 329 ps and 588 to 449 ps. ``apb_*``
                            keep 5,404 ps (in) and 5,737 ps (out) at SS.
Port hold at FF             ``det_*`` 24.5, ``apb_*`` in 15.4, ``scan_in`` 17.2, ``tap_*`` 51.5,
                            ``apb_*`` out 65.1 and ``scan_out`` 61.7 ps, independent of the period.
                            Port registers lie within 2.6 ps of the mean (limit 55.6 ps at 1.111 ns).
Clock of 1.1                Sign-off's clock figures: mean ``clk`` arrival 217.1 ps at SS and 128.6 ps
                            at FF, registers from 214.2 to 220.3 ps at SS, skew 8.9 ps. The plan's
                            upper figure of 238 ps is not in the reports read.
Internal setup              One endpoint fails by 4.9 ps at SS (``recip_9`` to a stage-1 gradient
                            product), as the plan says, and 56 endpoints, that one included, are under
                            +21 ps. The merge loop and the bank-side write copies drop from +154 ps to
                            +15 ps. SRAM minimum period 157 ps, pulse-width slack about 486 ps.
Crossings and resets        Worst held-word path 460 ps (774 to 635 ps of slack), acknowledge path 122
                            ps, ``rst_n`` wire 83 ps (1,167 to 1,028 ps). A held word arrives within
                            1.111 ns of its launch and is loaded at least two ``clk`` edges (2.222 ns)
                            after its request is first sampled, about one core period of margin at any
                            ratio. The path between the two flops of a synchronizer keeps 963 ps of
                            its 1,102 ps. No MTBF was computed, because the kit has no metastability
                            data.
Handshake at ratio 9        e is at most t0 + 2.222 ns and the core clears at e+2 by t0 + 4.444 ns.
                            The acknowledge rises before t0 + 4.94 ns with the specification's 0.5 ns
                            allowance, and reaches the APB synchronizer by t0 + 4.89 ns with 1.1's
                            reset wire, insertion and acknowledge path. It is taken by P2, gives OKAY
                            by P4, and PSLVERR comes at P7 at the earliest, with the eight-edge bound
                            unchanged. In test mode the acknowledge rises before t0 + 1.71 ns, P4
                            against P5. No RTL constant counts ``clk`` cycles per ``pclk`` cycle
                            (``reset_wait`` counts ``pclk`` edges, the core clears two ``clk`` edges
                            after sampling), and the bench derives its reset widths (29 ``clk`` cycles
                            at 1.111 ns for 30 ns) and handshake bounds from both periods.
Constraints                 The ``npa_900`` files differ from 1.0's only in the ``clk`` period, the
                            reset bound, the two crossing bounds (all 1111 ps) and their header lines.
                            The crossing bounds also tighten in shift mode, where 1.1's worst such
                            path leaves 635 ps.
Throughput and bench        1,000 / 1.111 = 900.09 adaptations per us (limit 900). The run record of
                            the bench at other core periods gives 12 of 12 runs passing at 1.111 ns,
                            latency 21 and read-to-write distance 13.
Limits                      Uncertainties, port budgets, 2.25 mW per macro, 900 adaptations per us and
                            the outline (1.1: 24,370.5 of 24,371 um2) are read as the limits state
                            them.
==========================  ==========================================================================

Release 1.3: 1 GHz speed grade
------------------------------

The plan of release 1.3, the 1.1 function implemented afresh with ``clk`` at 1.0 ns in the
1.0 outline, was worked through against the requirements, the
grade's limits, constraints, sign-off configuration and design description, and the
specification, interface and integration notes. The routed 1.2 layout served as data. It
was timed at 1.0 ns in OpenSTA (four threads) on sign-off's SS and FF parasitics of
``npa_900`` with ``npa_1000_func.sdc``, by path class in ``make g1000-start`` and path by
path with the same setup for the cases below. The logs of ``make missed-edges-1000`` were
read with the check's own parser, and power and IR drop were scaled from sign-off's
figures of 1.2. The review ran while the grade's first layout and its sign-off were being
built, not before them. It used none of their results, so every figure below projects
the 1.2 layout.

======  ========  =====================================  ================================  =====================================
id      severity  failing case                           fix                               covered by
======  ========  =====================================  ================================  =====================================
SH-1    medium    The plan aims closure at the known     Levers in the order of the        ``make g1000-start`` (tables read, no
                  risks (merge loop, 8-to-1 read mux,    failing classes: synthesis and    run record yet); the grade's class
                  triangular datapath) with placement    repair at 1.0 ns, SLVT on these   tables after placement and after
                  next to the banks. At 1.0 ns the 1.2   cones, common-path credit for     routing (``make g1000-classes``), not
                  layout fails 51 setup endpoints at     the lattice products as well as   yet run
                  SS, all of them arithmetic: step-up    the gradient stages. Placement
                  products 17 (worst -18.7 ps), lattice  next to a bank only for a class
                  products 6 (-17.9 ps), gradient        whose worst path shows wire
                  num*recip 7 (-14.8 ps), gradient k*S
                  20 (-11.7 ps), shift and saturate 1
                  (-1.1 ps). Their worst paths are 25
                  to 27 cells after the launching
                  register with at most 19 fF on any
                  net. The merge loop keeps +23.1 ps
                  and the SRAM read and 8-to-1 mux
                  +148.5 ps. The lattice path ``eb2``
                  to ``q2a`` gets 9.2 ps of common-path
                  credit where the stage-3 num*recip
                  path gets 23.0 ps, and the plan names
                  that credit for the gradient stages
                  only
SH-2    medium    The merge loop's worst path is not     Split the fan-out of              merge-loop class of
                  the loop. ``take_own``, registered a   ``take_own``: a balanced tree     ``make g1000-classes``, with the
                  cycle ahead, reaches 349 cell inputs   from a register placed at the     worst path from ``take_own`` and from
                  behind up to eight buffers and         centre of its loads first, one    ``merge_word`` to ``merge_word``
                  inverters: 52 ps clock-to-output and   copy per stage if that falls      reported apart, not yet run
                  142 ps of buffering before the 2:1     short. The proof pairs registers
                  select (82 ps), then the 20-bit add    one to one and refuses copies
                  (405 ps) and the clamp (217 ps),       made in synthesis, so a copy
                  +23.1 ps to ``write_data[38]`` of      goes in as an RTL patch that
                  stage 2 and ``merge_word[96]``. The    keeps every cycle count. The
                  loop itself, ``merge_word[116]``       adder changes only if the loop
                  through select, add and clamp to       path itself fails
                  ``merge_word[125]``, keeps +76.8 ps,
                  so a faster adder works on the wrong
                  path
SH-3    low       The plan again lists insertion at the  No skew at the port registers,    sign-off items hold/func/FF and
                  port registers as a clock-tree lever   which stay within 10 ps of the    port_skew; the flow's report of the
                  (SG-1). At 1.0 ns the ports keep       mean at every corner, as in 1.2.  port registers' offsets after the
                  +197.7 ps (``det_*``) and +187.2 ps    The lever is struck               tree
                  (``tap_*``) at SS, while hold at FF
                  is +19.1 ps on ``det_noise[29]`` and
                  +13 ps on the APB inputs. Sign-off
                  lets a ``clk`` port register sit 50
                  ps (5% of 1.0 ns) from the mean and a
                  ``pclk`` one 500 ps, so a ``det_*``
                  register clocked 20 ps late or an APB
                  register 14 ps late passes that check
                  and fails hold at FF
SH-4    low       The specification still says that      The 1 GHz margin table gives the  specification, margins at 1 GHz;
                  port budgets count from the mean       ``det_*`` share net of the        sign-off setup at SS and hold at FF
                  clock arrival, so insertion costs      insertion loss, about 370 ps,     on ``det_*``
                  nothing (SG-2 was not carried into     and the sentence is corrected
                  the text). On inputs the reference     for every grade
                  register launches at its late arrival
                  and the capture register takes its
                  early one, with no common-path
                  credit. At 1.0 ns ``det_nrz[0]``
                  loses 32.9 ps of its 403 ps at SS
                  (210.7 against 177.8 ps), and
                  ``det_noise[29]`` 22.8 ps of hold at
                  FF (112.7 against 135.5 ps), which
                  the layout buys back with hold
                  buffers (five on ``det_nrz[0]``, 134
                  ps at SS)
SH-5    low       The plan lets macros move when a run   Macros stay at the 1.0 places,    ``make g1000-outline`` (also in CI)
                  record gives the reason, but           and the allowance is struck
                  ``make g1000-outline``, which CI
                  runs, compares every macro place and
                  orientation with 1.0's and fails on
                  any move. The data gives no reason to
                  move one: at 1.0 ns the macro read
                  data keeps +483.3 ps and the SRAM
                  inputs +525 ps at SS
======  ========  =====================================  ================================  =====================================

What followed each finding, with the run that covers it:

======  ===============================================  ===================================
id      outcome                                          run
======  ===============================================  ===================================
SH-1    Synthesis and repair at 1.0 ns closed every      sign-off h1 of ``npa_1000``: setup
        class. Step-up products went from -18.7 to       +45.6 ps at SS; ``make
        +45.6 ps, k*S from -11.7 to +51.2, num*recip     g1000-classes`` (run record
        from -14.8 to +52.5 and lattice products from    "Release 1.3 at 1 GHz")
        -17.9 to +70.2 ps. SLVT is what synthesis and
        repair chose (5.6% after synthesis, 2.1% of
        the routed cells), and neither the tree nor
        placement was changed
SH-2    The merge loop's worst path still starts at      ``make g1000-classes`` on h1
        ``take_own`` and keeps +77.9 ps, so neither its
        fan-out nor the adder was changed and no RTL
        patch was needed
SH-3    Lever struck. No port register took skew         sign-off h1: port registers within
                                                         3.1 ps of the mean, hold +10.0 ps
                                                         at FF (scan hops), ``det_*`` +26
                                                         ps and APB +14 ps at FF
SH-4    The specification's margins section now says     specification, "Margins at 900 MHz
        what the derates take of the insertion and       and 1 GHz"; sign-off h1: ``det_*``
        gives the ``det_*`` share as about 370 ps, in    +210 ps at SS
        the text and, since release 1.4, as a row of
        the margin table
SH-5    Allowance struck. The macros stay at the 1.0     ``make g1000-outline`` on h1 (24
        places                                           macro places equal to 1.0's)
======  ===============================================  ===================================

Cases worked without a fault, on the 1.2 layout at 1.0 ns:

==========================  ==========================================================================
case                        figures
==========================  ==========================================================================
SRAM read on the typical    Macro clock at ``rclk`` 208.6 ps, clock-to-output 239.8 ps (218 ps and the
view                        10% derate), 8-to-1 mux at the RD register by 625.8 ps: +483.3 ps at SS,
                            and +197.6 ps of hold at FF. The kit's flops are 1.40 to 1.51 times slower
                            at SS than at TT (``SDFHx1`` clock to QN at the smallest input slew). A
                            macro slowed by 1.5 (327 ps) still keeps about +396 ps. The class's worst
                            path is the bank select: ``context_q[4][8]``, a 4-input decode and six
                            ``BUFx2`` in series (328 ps) to 307 loads, +148.5 ps.
Ports and insertion         At SS ``det_*`` keeps +197.7 ps of 403 ps, ``tap_*`` +187.2 ps of 338 ps
                            and APB +5,412 ps. At FF setup ``tap_*`` has +259 ps and ``det_*`` +296
                            ps. Hold at FF: SRAM inputs and scan +12 ps, APB +13 ps, ``det_*`` +19 ps,
                            ``tap_*`` +52 ps. The 1.2 tree gives a mean ``clk`` arrival of 193.9 ps at
                            SS and 122.4 ps at FF, with the port registers within 4.3 ps of it (limit
                            50 ps at 1.0 ns).
Handshake and reset at      e is at most t0 + 2.0 ns, the core clears at e+2 by t0 + 4.0 ns and the
ratio 10                    acknowledge rises before t0 + 4.5 ns, so a late one leads P2 by more than
                            5.5 ns. At the constrained bounds (reset wire and acknowledge path 1.0 ns
                            each, 0.24 ns of insertion) e is at most t0 + 3.0 ns, the core clears by
                            t0 + 5.0 ns and the acknowledge reaches the APB synchronizer by t0 + 6.24
                            ns, 3.76 ns before P2. In test mode the acknowledge rises before t0 + 1.5
                            ns, P4 against P5. A held word arrives within 1.0 ns and is loaded at
                            least two ``clk`` edges (2.0 ns) after its request is first sampled.
                            Crossings keep +787 ps in functional and +501 ps in shift mode at SS,
                            resets +394 ps.
Missed-edge check at 1.0    The 72 runs of ``make missed-edges-1000`` end a COMMAND write across a
ns                          fall of ``rst_n`` with OKAY at P1 to P5 (99, 195, 273, 175 and 3 writes)
                            and with PSLVERR only at P7 (1,134) and P8 (364) in functional mode. 87
                            writes end with OKAY while the count runs, and the check reports no error.
                            As at 1.111 ns, that case rests on the models alone, because the bench
                            requires it at 1.25 ns only (SG-3).
Bench clocks at ratio 10    ``workload``, ``rw_sweep`` and ``soak`` run ``pclk`` at exactly 10.0 ns,
                            so at 1.0 ns their crossings keep one phase for the whole run (at 1.111 ns
                            they drifted 1 ps a ``pclk`` cycle). The other nine runs, the reset and
                            command runs among them, drift 10 to 30 ps a cycle. The bench is locked,
                            so this stays as it is.
Power and IR drop           From 1.2's sign-off figures, internal 26.97 mW and switching 7.51 mW times
                            1.111, leakage 3.15 mW and 24 x 2.5 mW of macros give about 101.5 mW. At
                            the 32% SLVT cap leakage rises to about 10.8 mW (SG-5's factor of 10.1),
                            about 109.2 mW in all. Scaled from 1.2's 7.125 mV, the drop on ``VSS`` is
                            about 7.9 to 8.5 mV (1.13% to 1.21%), so the top keeps 1.87% to 1.79%
                            where 1.2's integration notes give 1.98%. All are estimates on the
                            abstract SRAM model.
Constraints and limits      The grade's constraints differ from 1.0's only in the ``clk`` period, the
                            reset bound and the two crossing bounds (1000 ps, in shift mode too) and
                            their header lines. Its limits, sign-off configuration and design
                            description differ from 1.2's only in the period, 2.5 mW per macro, 1,000
                            adaptations per us, the build paths and the workload's period.
==========================  ==========================================================================

The TT corner was not timed, and shift mode only by class. A layout built for 1.0 ns will
have other paths near its limit, and SLVT added to the failing cones will take some of the
hold margins above. The SRAM figures rest on the abstract model and are estimates.

Release 1.4: spare cells
------------------------

The spare-cell plan (specification, section "Spare cells") was reviewed before the spare
stage was written, by a reviewer who had no part in it and got the requirements and the
plan. The reviewer rendered the plan's island procedure on 1.3's placed database, read
1.3's final layout, sign-off parasitics, timing and power, and ran the gate-to-gate
equivalence proof on a two-flop netlist with one spare flop. The Makefile, sign-off
configuration and design description of the release were prepared meanwhile and were
not part of the review. The plan was then fixed as the table says.

======  ========  =====================================  ================================  =====================================
id      severity  failing case                           fix                               covered by
======  ========  =====================================  ================================  =====================================
SP-1    high      Coverage was added before islands      Coverage is added after every     the spare stage's own stop, and
                  were moved and dropped, and never      move and drop and repeated until  ``make check-spares`` on the spare
                  checked again. Rendered on 1.3, 20     no cell is left out. Mouth        stage's database and on the final
                  islands left 28 cells over 45 um       islands are never dropped. A      layout (distances, spread, ``pclk``
                  from every centre, the worst at the    step gives ``pclk`` flops to the  rule, island and spare counts)
                  bottom of a south channel (55.3 um).   island nearest an APB register
                  No step enforced the ``pclk`` rule,    out of reach. The stage stops
                  and no bound was set on the island     outside 20 to 40 islands or 1 to
                  count                                  3% of the placed cells
SP-2    medium    Dont-touch does not stop the           Spares are fixed once the spare   ``make check-spares`` on the final
                  legalization that the tree and         stage has legalized them          layout (spread within 5 um)
                  routing stages run. From 1.3's
                  placement to its final layout 2,264
                  cells moved, 35 by more than 5 um
SP-3    high      A register-by-register proof with      Before the placed and final       ``make equiv-placed`` and
                  ``scan_en`` held low gave              proofs a netlist query checks     ``equiv-final`` on the spare layout;
                  INCONCLUSIVE (unmatched register) on   that every spare flop is free     the query seen to fail on a spare
                  a netlist with one spare flop, so      and replaces it by a wire from    flop whose ``D`` is on a
                  both gate-to-gate proofs would fail    ``SI`` to ``QN``                  functional net
SP-4    medium    A spare flop standing for an enable    Two AO22x2, four INVx2 and three  the mix table and the count check
                  register needs two inverters and an    ``pclk`` flops an island           of ``make check-spares``
                  AO22, all of an island's. A sticky
                  bit with an APB clear needs three
                  ``pclk`` flops where an island held
                  two
SP-5    medium    The derivation took the lowest wire    Rederived with 0.165 fF/um, the   sign-off timing of the spare layout;
                  capacitance of 1.3's long two-pin      fixed net's x1 driver on one leg  the rule is 30 um in the band and
                  nets (median 0.165 fF/um) and an x2    and the x2 spare on the other.    corners and 45 um in the channels
                  driver on both legs. At 50 um the      Band and corners now keep any     (``make check-spares``)
                  detour costs 73 ps, not 44, and a      spare within 35 um (about 100 ps
                  fix about 122 ps, beyond 2% of         a fix), the channels within 50
                  1.3's SS endpoints                     um
SP-6    medium    Names and the query carried no clock   Flops are named with their        ``make find-spare`` with
                  domain. The hazard island got          domain and the query takes        ``DOMAIN``, which refuses a flop
                  ``pclk`` flops only because a reset    ``DOMAIN``. Only APB registers    query without it
                  synchronizer sat near it, so a core    count for ``pclk`` flops. Spares
                  fix asking for the nearest flop got    are LVT
                  a ``pclk`` one
SP-7    low       Sign-off's ``[frozen]`` ``layers``     ``keep`` holds ``base_layers``,   none in this release; the next
                  lists the layers whose wiring must     ports, pins and outline, and      release's configuration
                  stay equal, so listing M1 to M7 there  ``layers`` lists M8, M9, V7 and
                  would fail every fix and leave the     V8. The base layers are defined
                  mesh unchecked                         as the cells as placed
SP-8    low       The plan gave leakage but not the      About 1% of cell area and 0.07    sign-off power and IR drop of the
                  clock power of about 90 spare flops    mW of clock power are stated,     spare layout against 1.3's
                  on the 1 GHz tree (55 to 70 uW), and   with the count bounds of SP-1
                  "about 1%" bounded nothing
======  ========  =====================================  ================================  =====================================

The reviewer found no fault in four cases: every island place in its rendering had at
least 14 um2 of free room against 3.4 um2 needed, and 195 of the 196 overflowing gcell
edges of 1.3 lie over the macro rows. 1.3's worst scan hop keeps +10.0 ps of hold at FF,
and 219 of its 8,753 hops carry a hold buffer, so about two of the spare hops can be
expected to need one. A TIELOx1 driving 32 to 34 inputs meets every Liberty limit, and
the scan shift and netlist simulations are unaffected while the spares are free.

What followed each finding, with the run that covers it:

======  ===============================================  ===================================
id      outcome                                          run
======  ===============================================  ===================================
SP-1    The stage ended with 29 islands, ten of them     s1: ``spares.rpt`` and ``make
        from the coverage step, and every cell within    check-spares`` on the stage's
        27.9 um (band and corners) or 43.3 um            database and the final layout;
        (channels) of an island. It failed as it         ``make check-spares-faults``
        should with the hazard island removed (channel
        cells 48.1 um away)
SP-2    Spares are fixed after the stage's               s1: ``make check-spares`` on the
        legalization. On the final layout no spare lies  final layout
        more than 3.43 um from its island's centre
SP-3    Both gate-to-gate proofs passed with 105 free    s1: ``make equiv-placed`` and
        spare flops replaced by wires. The query         ``equiv-final``; ``make
        stopped on spare flops with ``D`` moved to       check-spares-faults``
        ``scan_en``
SP-4    Every island holds two AO22x2, four INVx2 and    s1: ``make check-spares``
        three flops a domain, six of them with ``pclk``
        flops
SP-5    The band's rule is 30 um and the channels' 45    s1: sign-off and ``make
        um. The layout's own setup slack fell by 2.1 ps  spare-classes``
        at SS, from the repair after the tree rather
        than from the spares (run record "Release 1.4
        spare cells")
SP-6    Flops are named with their domain, and ``make    s1: ``make find-spare``
        find-spare`` refuses a flop without
        ``DOMAIN``. Spares are LVT
SP-7    The integration notes give ``keep`` and          not run; no fix exists yet
        ``layers`` for the next release's
        configuration
SP-8    Spares take 92.0 um2 (1.47% of the cell area)    s1: sign-off power and IR drop
        and 6 uW of leakage. The clock power fell from
        5.31 to 4.54 mW with another tree, so the
        spares' share is not separable. ``VSS`` drop
        rose from 1.07% to 1.14%
======  ===============================================  ===================================

Release 1.5: saturation flag
----------------------------

The plan of the metal-only fix (specification, section "Release 1.5: saturation flag",
and the ``K_SAT`` text of the interface document) was reviewed by a reviewer who had no
part in it and got the requirements and the plan. The review ran while the first draft
of the fix stage was built, so it judged that draft and the revision that followed its
first finding. The reviewer timed both drafts and 1.4 at SS and FF in both modes on
sign-off's parasitics, simulated the cones of the tapped nets with random vectors, ran a
``STATUS`` test of its own on the 1.5 RTL and on both routed netlists from four-state and
random starts with clamps forced around resets and loads, ran the scan shift test and the
register-by-register proof on the revision, compared the first draft's GDS with 1.4's
layer by layer, routed the revised fix again in a scratch copy held to M2 and M3, and
read both sign-off runs of ``npa_metal``.

======  ========  ==============================================  ========================================  ======================================
id      severity  failing case                                    fix                                       covered by
======  ========  ==============================================  ========================================  ======================================
MF-1    high      In the first draft an empty slot still has      The clamp takes the merging slot's valid  Bench run with ENABLE low from reset
                  add_step high, because its kind reads as an     bit (valid_q[15]), as the revised         while traffic runs, then a frozen set
                  adaptation, and its step registers hold         specification and RTL patch now do, with  and det_valid gaps after a clamp,
                  whatever the last adaptation left. Its merge    a spare OR2x2 in mouth_south_5 that adds  K_SAT against the model, and
                  can overflow, so k_clamped and K_SAT are set    merge_valid_n to the step term. On the    sign-off's gate simulation from random
                  although no adaptation ran. With ENABLE at its  revision the same test read 0 in 20 of    and all-ones starts
                  reset value 0 and random start states, the 1.5  20 starts, the revised routed netlist
                  RTL read K_SAT = 1 after reset and again after  read 0 from a four-state start and from
                  a configuration load in 16 of 20 starts, with   six random ones, and sign-off's gate
                  every clamp in an empty slot. The routed        simulation passed the seven runs that
                  netlist read bit 3 as X from a four-state       have no real clamp from all four starts
                  start. Sign-off's gate simulation of npa_metal
                  failed in all 13 runs at the first STATUS read
                  (0x0000000a, or 0x00000009 in test mode)
MF-2    high      The bench and the reference model are           K_SAT goes into the model (set at t+17    Bench cases: a clamp in each stage, a
                  unchanged (the 1.5 bench patch is empty), but   of a clamping adaptation, cleared by      clamp at the load edge and one edge
                  the design description of 1.5 adds a run        each load and by either reset, the load   later, no flag from initialization,
                  +test=k_sat. That run stops with "unknown test  edge's own clamp lost, the old value at   readback, no-step or empty slots, each
                  k_sat", and a 13th run fails sign-off's design  P2, either at P3, the new one from P4),   reset alone in mid-traffic with a
                  check (13 runs, at most 12). The 1.1 bench      the STATUS checks compare bit 3 with it,  STATUS read in the first cycle after
                  wants STATUS bits 31:3 to read 0, so every      and the K_SAT cases join an existing run  it. Sign-off bench, coverage, mutants
                  real clamp fails a run. In sign-off of the      so that the design keeps 12 runs          and gate simulation of npa_metal
                  revision 5 of the 12 old runs failed in this
                  way, in the bench and in gate simulation of
                  both netlists, and coverage and mutants could
                  not run. A copy of the registers run (seed 5)
                  counted 27 clamps in issued slots and none in
                  empty ones, so these failures come from the
                  bench. No run checks K_SAT
MF-3    medium    The four-state run makes no APB transfer, so    The four-state run reads STATUS after     Four-state run on the 1.5 RTL, seen to
                  STATUS bit 3 never reaches apb_prdata, and it   both resets and after a configuration     fail once with the first draft's clamp
                  runs on the RTL, where ``else if                load, and k_sat is written as one         term
                  (|k_clamped)`` takes an X as false. On the      assignment, ``k_sat <= !clear && (k_sat
                  first draft the RTL read K_SAT as 0 from a      || |k_clamped)``, so that an X on a
                  four-state start while the routed netlist read  clamp reaches the flag in the RTL as it
                  X, and the four-state run passed. The run       does in the gates
                  cannot simply move to the netlist, where
                  scan_out is X from the chain flops that have
                  no reset
MF-4    medium    M4 and V3 are kept among the new masks because  Route the fix in an incremental session   GDS layer comparison against 1.4
                  global routing refuses M2 to M3 on this         alone on M2 and M3, keep the M4 stubs of  expecting M1, V1, M2, V2 and M3, and
                  database. That holds for a global route of the  the rewired nets (trim their wires        sign-off's frozen check with V3 and M4
                  whole design, which stopped on a macro pin      instead of destroying them), and reach    listed, with its timing, DRC and LVS
                  with no shape below M3 (rdata_out[0] of stage   write_init below M4. If M4 and V3 then
                  1, bank 3). A scratch copy of the revised fix   match 1.4, two masks are saved, and V3
                  that routed only its edits (incremental         and M4 join the [frozen] layers
                  session, no full global route) on M2 to M3
                  ended with no router violation and no other
                  net changed in length. M5 to M7 and V4 to V6
                  kept every shape. M4 and V3 differed from 1.4
                  only by one V3 via onto write_init's existing
                  M4 wire, and by four M4 pieces of 0.5 to 3.0
                  um and eight V3 vias that the rewired tie nets
                  (apb, mouth_north_9) and sync_first's QN net
                  lost. The stated climb to M6 did not occur,
                  and on the router's extraction the clamp flops
                  kept their setup within 4 ps of the revision
MF-5    low       The specification gives about 2 fF or 5 ps for  The measured figures in the               The fix's timing report on sign-off's
                  each write_back tap. On sign-off's parasitics   specification's Timing and Layers         parasitics of the fixed layout, and
                  of both drafts the three nets gained 2.7, 2.5   sections                                  sign-off slack of npa_metal
                  and 3.1 fF (the NOR2x2 input is 1.9 fF, and
                  5.3, 5.1 and 10.4 um of added wire 0.7 to 1.2
                  fF) and lost 8.0, 6.5 and 9.9 ps at the driver
                  (107.6 to 99.6, 99.2 to 92.7 and 98.3 to 88.4
                  ps). It puts no_merge_step's three islands 60
                  to 100 um away, but they lie 56.6, 75.7 and
                  126.0 um from its OR2x2 (222 um routed). It
                  says every new path starts at a flop, but the
                  STATUS term starts at the APB ports
MF-6    low       The interface document still says that after    Reword it to say 0x2, or 0xA once a       Bench run with presetn alone in
                  presetn alone STATUS reads 0x2 until the        clamp after the core's release has set    mid-traffic and a clamp after the
                  defaults have reached the core. Its own Resets  K_SAT                                     core's release, checked against the
                  section lets a clamp after the core's release                                             model
                  set K_SAT before the defaults are loaded, so
                  STATUS can read 0xA in that window
======  ========  ==============================================  ========================================  ======================================

The reviewer found no fault in these cases:

==========================  ================================================================================================
case                        result
==========================  ================================================================================================
Merge loop at SS            The worst loop endpoint keeps +77.6 ps (merge_word[96], which no tap reaches), as in 1.4. The
                            lowest endpoint behind a tapped select has +88.4 ps (merge_word[9], +98.3 ps in 1.4). The clamp
                            flops have +138.0, +137.2 and +121.6 ps of setup.
Hold at FF                  sync_first to sync_second keeps +24.9 ps, against +8.0 ps on 1.4's tightest scan hop. The clamp
                            flops have +67.7 to +71.8 ps and k_sat +40.3 ps. The scan hops out of the six used flops have
                            +16.6 to +35.8 ps (+12.0 to +13.6 ps in 1.4), apb_prdata[3] has +30.3 ps as in 1.4, and the
                            loads of valid_q[15] have at least +21.9 ps. Shift mode gives the same figures, and the design's
                            worst hold stays +7.97 ps.
Spare distances             Every tapped driver has a free spare of each type that the fix needs within 21 um, and the fix
                            takes the nearest. The NOR2x2 gates lie 10.9, 7.5 and 13.3 um and the clk flops 9.7, 5.7 and
                            12.0 um from the three write_back drivers, the apb island 5.4 to 8.4 um from the core-control
                            drivers, the OR2x2 and OA21x2 of the read path 12.8 and 13.5 um from u_apb/_1296_, and the
                            second OR2x2 20.3 um from valid_q[15]. The long nets end at flops with room (no_merge_step, 222
                            um routed, at least +121.6 ps, and clamped_23, 168 um, +565.6 ps), and their slews stay at 235
                            ps or less at SS against 320 ps. The STATUS term costs apb_prdata[3] 58.6 ps of its 5.49 ns of
                            setup slack.
Meaning of the tapped nets  In 1.4's routed netlist the cones of write_back_1 to write_back_3, handshake_rst_n, cfg_load_n,
                            status_read_n, read_load_n and prdata_3_term matched the meanings that the specification gives
                            on 4,096 random vectors each, with address-biased vectors added for the APB terms. add_step_n
                            and merge_valid_n are flop outputs and write_init is an inverter of one, so no net had to be
                            built from spares.
Resets, loads, test mode    With clamps forced at the merge, the revised RTL and routed netlist read K_SAT as 0 in the first
                            STATUS read after rst_n alone and after presetn alone (pulses of three pclk cycles), lost a
                            clamp in the cycle that ends at the load edge, kept one a cycle later, and cleared the flag in
                            test mode through the bypassed reset. The clear reaches sync_second at most about 23 ns after
                            the reset's fall, before a read after a 30 ns pulse can be captured.
Crossing and scan chains    Sign-off's crossing check passed on both drafts (377 crossings, the new one under its
                            synchroniser entry). sync_first is position 112 of 392 in chain 7, followed by u_apb/step[3], so
                            no chain ends on it. k_sat's QN drives the crossing through an INVx2 whose only load is
                            sync_first's D, and also feeds k_sat_set and the next chain flop's SI. The 1 ns bound leaves
                            +876.8 ps at SS. The scan shift test passed on the revision (8 chains, 2,524 shifts).
Equivalence                 The project's register-by-register proof of the revised layout against the revised synthesized
                            netlist ended equivalent, with 99 free spare flops replaced by wires and 6 used ones renamed to
                            their registers. On both drafts sign-off's equiv proved 8,872 of 8,872 registers, and rtl proved
                            8,506 and left 366 compare points to 64 random runs of 20,000 cycles, with no difference (365 in
                            1.4).
Layers and [frozen]         The first draft's GDS differs from 1.4's on exactly M1, V1, M2, V2, M3, V3 and M4. Sign-off's
                            frozen check passed on both drafts with no change on V4 to M9, the base layers, ports, pins, pin
                            order, outline, placement and clock tree (35 and 39 nets rerouted), and the revision's DEF keeps
                            every shape on M5 to M7 and V4 to V6. The [frozen] table matches the masks as planned.
==========================  ================================================================================================

Resets in mid-traffic were run with forced clamps only in the review, and the TT corner
was not timed there. The M2 to M3 trial had no sign-off, DRC or LVS.

What followed each finding, with the run that covers it:

======  ===============================================  ===================================
id      outcome                                          run
======  ===============================================  ===================================
MF-1    The clamp takes ``valid_q[15]`` (RTL port        m2: sign-off's gate simulation of
        ``merge_valid``, spare OR2x2 of mouth_south_5    both netlists from random and
        on the flop's ``QN``). The first draft's         all-ones starts; the four-state
        sign-off (run m1) failed its gate simulation     run (MF-3)
        in all 13 runs at the first ``STATUS`` read
MF-2    The model predicts ``K_SAT`` and every           sign-off bench, coverage, mutants
        ``STATUS`` check compares bit 3. The ``K_SAT``   and gate simulation of
        cases run inside run ``review``, so the design   ``npa_metal``
        keeps 12 runs
MF-3    The four-state run reads ``STATUS`` once the     ``make four-state`` on every
        configuration has reached the core, and          release; with the first draft's
        ``k_sat`` is one assignment. On the first        clamp term it failed (six cycles
        draft's clamp term the run reads bit 3 as X      unknown)
        and fails
MF-4    Not taken. Keeping M4 and V3 needs the old       ``make metal-layers`` expects M1
        wires of four rerouted nets trimmed in place     to M4 and V1 to V3, and sign-off's
        and ``write_init`` joined below M4, which the    ``frozen`` check holds V4 and above
        stage does not do. The specification now gives
        this reason, and the release notes list it
MF-5    The specification gives the measured figures     specification, section "Release
                                                         1.5: saturation flag"
MF-6    The interface document says 0x2, or 0xA once a   interface document, section "APB
        clamp after the core's release has set           registers"
        ``K_SAT``
======  ===============================================  ===================================
