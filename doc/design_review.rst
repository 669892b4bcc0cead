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
