npa interface
=============

The block has two clock domains. ``clk`` (800 MHz, or 900 MHz and 1 GHz in the speed
grades of releases 1.2 and 1.3) runs the detector input, the adaptation pipeline and the
tap output.
``pclk`` (100 MHz, asynchronous to ``clk``) runs the APB register file. Configuration, commands and readback data cross between
them through four-phase level handshakes.

Everything a testbench can observe is defined here. The arithmetic that produces
the tap values is defined in the specification (sections "Arithmetic" and
"Step-up conversion").

Ports
-----

Pins are listed in the LEF's order along each edge: west and east from south to
north, north from west to east, south from west to east. Bus bits go LSB first.

=================  ====  =====  ======  ==================================================
port               dir   width  edge    function
=================  ====  =====  ======  ==================================================
``det_valid``      in    1      west    delivery valid, ``clk``
``det_noise``      in    32     west    four signed 8-bit noise samples, sample 0 oldest in
                                        bits 7:0, sample 3 newest in bits 31:24
``det_nrz``        in    4      west    tentative NRZ decisions, bit i belongs to sample i
``det_set``        in    5      west    set number (head and zone band)
``tap_valid``      out   1      east    tap update valid, ``clk``
``tap_data``       out   46     east    {tap3, tap2, tap1, context}: tap1 in bits 21:10,
                                        tap2 in 33:22, tap3 in 45:34, context in 9:0
``apb_psel``       in    1      north   APB3 select, ``pclk``
``apb_penable``    in    1      north   APB3 enable
``apb_pwrite``     in    1      north   APB3 write
``apb_paddr``      in    12     north   byte address, bits 1:0 ignored
``apb_pwdata``     in    32     north   write data
``apb_prdata``     out   32     north   read data
``apb_pready``     out   1      north   transfer ready
``apb_pslverr``    out   1      north   transfer error
``pclk``           in    1      north   APB clock, 100 MHz
``presetn``        in    1      north   APB reset, active low, asynchronous to both clocks
``rst_n``          in    1      south   core reset, active low, asynchronous to both clocks
``scan_en``        in    1      south   scan shift enable, 0 in functional mode
``test_mode``      in    1      south   test mode, bypasses the reset synchronizers, 0 in
                                        functional mode
``scan_in``        in    8      south   scan chain inputs
``clk``            in    1      south   core clock, 800 MHz (900 MHz in release 1.2,
                                        1 GHz in release 1.3)
``scan_out``       out   8      south   scan chain outputs, tied low in the RTL, driven by
                                        each chain's last flop once stitched (they toggle
                                        in functional mode too)
=================  ====  =====  ======  ==================================================

Port timing in functional mode, counted from the mean clock arrival at the block's
registers:

==================  =====  =========================  =======================
ports               clock  external delay (max/min)   electrical
==================  =====  =========================  =======================
``det_*``           clk    input 560 ps / 0 ps        driven by BUFx2
``tap_*``           clk    output 625 ps / 0 ps       10 fF load
``apb_*``           pclk   input and output 4.0 ns    BUFx2 driver, 20 fF load
==================  =====  =========================  =======================

Detector input
--------------

A delivery is the value of ``det_*`` captured at a ``clk`` edge with ``det_valid``
high. A delivery is accepted when the core holds a configuration. The core's own
loaded flag is cleared only by ``rst_n`` and set when the first configuration after it
arrives. Deliveries captured while it is clear are discarded as if ``det_valid`` were
low, and so is the one captured at the edge that loads the configuration; deliveries
captured after that edge are accepted. ``STATUS.READY`` shows the same condition as
seen from the APB side, except after ``presetn`` alone, which clears ``READY`` until the
defaults reach the core while the core goes on accepting deliveries.

The four samples of consecutive accepted deliveries form one sample stream, sample 0
before sample 3. The phase counts accepted deliveries modulo 4 and is 0 for the first
accepted delivery after ``rst_n``. Gaps do not reset the phase. A delivery with phase
``p`` adapts on its own sample ``p``, which we call x(n). The window is x(n), x(n-1),
x(n-2), x(n-3), and the condition is built from the decisions a(n-4) to a(n):

* condition bit k is a(n-4+k), so bit 4 is the selected sample's own decision;
* context = {set, condition}: ``det_set`` of the current delivery in bits 9:5 and the
  condition in bits 4:0.

Samples n-1 to n-4 always reach back into the previous delivery, so a delivery
adapts only when the delivery captured one cycle earlier was also accepted. The first
delivery after a reset, after ``READY`` rises or after a cycle with ``det_valid`` low
therefore adapts nothing, whatever its phase.

Example: deliveries D0 (phase 0) and D1 (phase 1) in consecutive cycles. D1 adapts on
D1 sample 1: x(n) = D1[1], x(n-1) = D1[0], x(n-2) = D0[3], x(n-3) = D0[2], and the
condition is {D1 nrz 1, D1 nrz 0, D0 nrz 3, D0 nrz 2, D0 nrz 1}.

Slots
-----

Every ``clk`` cycle carries at most one slot, and a slot is one of:

* an adaptation of one context, from the delivery captured at edge t;
* a readback of one context, from a command;
* an initialization of one context, from a command.

We number a slot by the edge t that captured its delivery (for a command slot, the
edge whose delivery it replaces). An adaptation slot for the delivery captured at edge
t exists when the delivery adapts (see above), ``CTRL.ENABLE`` is 1 in the core, the
delivery's set is not frozen, and no command slot takes that cycle. Command slots are
issued whatever ``ENABLE`` and ``FREEZE`` say.

Each context holds one word per lattice stage m = 1, 2, 3: a reflection coefficient
k_m and forward and backward error powers Pf_m and Pb_m. The effect of slot t on a
context C is defined with two views of the store:

* ``read(t, C)``: C after the writes of every slot up to t-14;
* ``latest(t, C)``: C after the writes of every slot up to t-1.

An adaptation slot writes, for each stage, ``merge(latest, step(read, window))`` as
defined in the specification, and then sends a tap update. If an initialization of C
was issued in one of the slots t-13 to t-1, the adaptation writes ``latest`` unchanged
(no step is added) and still sends a tap update. An initialization slot writes
k = 0 and Pf = Pb = ``INIT_POWER`` in all three stages and sends a tap update with
its context and zero taps, also for a frozen set, so that the detector's taps follow
the store. A readback slot writes nothing, sends no tap update and returns
``latest(t, C)``.

Tap update timing
-----------------

The tap update of the adaptation or initialization slot t appears on ``tap_*`` after
edge t+20, so the receiver captures it at edge t+21: the latency is 21 cycles from the
edge that captured ``det_*`` (for an initialization, the edge whose delivery it
replaces). ``tap_valid`` is high for exactly one cycle per adaptation or initialization
slot. With every delivery valid and nothing frozen, one update leaves every cycle.
``tap_data`` holds the last update while ``tap_valid`` is low.

Every slot whose write lands in the store sends its tap update, also across a core
reset (from release 1.6), so that after any reset the detector's table equals the
step-up of the store. If edge e is the first ``clk`` edge that samples ``rst_n`` low,
the writes of slots t = e-18 to e-15 still land (section "Resets"), and their tap
updates are registered at edges t+20 = e+2 to e+5 as usual. ``tap_valid`` and
``tap_data`` are 0 from edge e+6 until the first update after the reset. A fall of
``rst_n`` close to a ``clk`` edge may be taken at that edge or the next, which moves all
of these edges together. In releases 1.0 to 1.5 the tap output cleared at edge e+2 with
the rest of the core, so that the updates of those four slots were lost.

The read of slot t happens at the macro edge t+4 and its write at edge t+17, so reads
and writes of one context are exactly 13 edges apart. A read returns the contents
before any write at the same edge.

APB registers
-------------

APB3 transfers are zero-wait-state, except for ``COMMAND`` writes that start a
command. A refused ``COMMAND`` write has no wait state either. ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` are driven in the access phase
(``apb_psel`` and ``apb_penable`` high). ``apb_prdata`` is 0 outside the access phase
of a read, and ``apb_pslverr`` is 0 unless ``apb_pready`` is high. Addresses that
are not listed read 0 and ignore writes, with OKAY. Writes to read-only registers are
ignored, with OKAY. A transfer is decided at the ``pclk`` edge that ends its setup
phase, or, if it starts while the APB side is in reset, at the first edge after
``presetn`` has passed its synchronizer: a read captures its data there, and a
``COMMAND`` write checks ``OP`` and ``CORE_RESET`` there.

=======  ==============  ======  ==========  ============================================
offset   name            access  reset       fields
=======  ==============  ======  ==========  ============================================
0x000    ``CTRL``        rw      0x00000000  bit 0 ``ENABLE``: issue adaptation slots
0x004    ``STEP``        rw      0x00006666  3:0 ``MU1``, 7:4 ``MU2``, 11:8 ``MU3``,
                                             15:12 ``LAMBDA``
0x008    ``FREEZE``      rw      0x00000000  bit s freezes set s
0x00C    ``INIT_POWER``  rw      0x00000400  19:0 power written by initialization
0x010    ``COMMAND``     wo      (reads 0)   17:16 ``OP``, 9:0 ``CONTEXT``
0x014    ``STATUS``      ro      see below   bit 0 ``READY``, bit 1 ``CFG_PENDING``,
                                             bit 2 ``CORE_RESET``, bit 3 ``K_SAT``
                                             (from release 1.5)
0x020    ``RB1_LO``      ro      0           stage 1 word bits 31:0
0x024    ``RB1_HI``      ro      0           stage 1 word bits 57:32 in 25:0
0x028    ``RB2_LO``      ro      0           stage 2 word bits 31:0
0x02C    ``RB2_HI``      ro      0           stage 2 word bits 57:32 in 25:0
0x030    ``RB3_LO``      ro      0           stage 3 word bits 31:0
0x034    ``RB3_HI``      ro      0           stage 3 word bits 57:32 in 25:0
=======  ==============  ======  ==========  ============================================

Unused bits read 0 and are ignored by writes. A stage word holds k in bits 17:0
(signed), Pf in 37:18 and Pb in 57:38 (unsigned). With ``ORDER`` = 2 (specification,
section "Step-up conversion") no adaptation changes the stage-3 word, so ``RB3_LO`` and
``RB3_HI`` return what the last initialization wrote.

``STEP``: each field is a shift, so the step size is 2^-MU and the power averaging
weight is 2^-LAMBDA. A write with any field below 4 is refused: the transfer ends with
``apb_pslverr`` high and the register keeps its value. The reason is the stability
bound derived in the specification.

``INIT_POWER``: a write whose bits 19:0 are 0 is refused in the same way, because
powers are kept at 1 or more.

``STATUS``: ``CORE_RESET`` is the core reset as seen in the ``pclk`` domain.
``CFG_PENDING`` is 1 from an accepted configuration write (or a reset of either side)
until the core has taken the new configuration. ``READY`` is set when a configuration
transfer is acknowledged and cleared by either reset. ``READY`` rises, and
``CFG_PENDING`` falls unless a later write is pending, at the third or fourth ``pclk``
edge after the ``clk`` edge that loads the configuration. Either reset clears ``READY``
and sets ``CFG_PENDING`` one ``pclk`` edge after ``CORE_RESET`` rises, or with the other
APB registers. After ``presetn`` alone the register reads 0x2 (0xA once a clamp after
the core's release has set ``K_SAT``, in release 1.5) until the defaults have reached
the core, although the core goes on working with its old copy meanwhile.

``K_SAT`` (release 1.5) tells software that an adaptation has driven a reflection
coefficient to its clamp, which usually means that a step size in ``STEP`` is too large
for the channel. It is kept in the core and set at edge t+17 of an adaptation slot t
whose merge saturated k in any stage, that is at the edge where the clamped word is
written. It stays set until the core clears it, which happens at the edge where the core
loads a configuration and while either reset acts in the core. Any accepted write of
``CTRL``, ``STEP``, ``FREEZE`` or ``INIT_POWER`` therefore clears it once the transfer
reaches the core. A clamp whose edge t+17 is the load edge itself is not recorded, and
one at the next edge is. Slots in flight may still use the old ``STEP`` in some stages
(see "Configuration transfer"), also when the defaults load after ``presetn``, so a
clamp can set ``K_SAT`` again shortly after a load: software changes ``STEP`` with
``ENABLE`` low or with no traffic, as for every change of ``STEP``.

``K_SAT`` reaches ``STATUS`` through a two-flop synchronizer in ``pclk`` without a
reset. A read captures ``STATUS`` at the edge where its transfer is decided (see above).
If the flag changes at ``clk`` edge c, and P1, P2, ... are the ``pclk`` edges after c, a
read captured at P2 or earlier returns the old value, one captured at P4 or later the
new one, and one captured at P3 either, depending on whether the synchronizer's first
flop takes the change at P1 or at P2. An initialization or readback slot never sets the
flag, and neither does an adaptation that adds no step (see Merge in the specification).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core works on its own copy of ``CTRL``, ``STEP``, ``FREEZE`` and ``INIT_POWER``. An
accepted write to any of them marks the configuration pending. When a configuration is
pending, the handshake is idle and the core is out of reset, the APB side takes a
snapshot of all four registers, holds it and raises the request, at the ``pclk`` edge
after the write completes or after the previous transfer's acknowledge has fallen. The
core loads the snapshot into its copy at one ``clk`` edge, the third or fourth ``clk``
edge after that ``pclk`` edge, through the same synchronizer as a command request, and
acknowledges, the APB side drops the request, and the core drops the acknowledge. Writes
during a transfer are carried by the next one. A change takes effect for the slots that
pass the arbitration (edge t+2) after that edge. Slots in flight keep running. A change
of ``STEP`` or ``INIT_POWER`` while slots are in flight may be seen by some of them in
some stages and not in others, so software changes them with ``ENABLE`` low or with no
traffic.

Commands
~~~~~~~~

======  ================  ===================================================
``OP``  command           slots
======  ================  ===================================================
0       none              refused with ``apb_pslverr``
1       readback          one readback slot of ``CONTEXT``
2       initialize set    32 slots, contexts {s, 0} to {s, 31}, s = CONTEXT[9:5]
3       initialize all    1,024 slots, contexts 0 to 1,023 in order
======  ================  ===================================================

A ``COMMAND`` write holds ``apb_pready`` low until the command is done:

1. The APB side waits until no configuration transfer is pending or in flight and the
   command handshake is idle. A command therefore always sees every earlier
   configuration write.
2. It raises the command request with ``OP`` and ``CONTEXT`` held, at the edge after
   the one that ends the write's setup phase, or, if step 1 waits, at the edge after
   the wait ends.
3. The core issues the command's slots at consecutive edges, starting with the first
   arbitration edge after the request is seen through its synchronizer. Each slot
   drops that cycle's adaptation, if there is one. The exact edge depends on the
   synchronizer (the third or fourth ``clk`` edge after the request's ``pclk`` edge).
4. The core acknowledges once its last slot has passed the merge stage: for an
   initialization, at the macro edge that writes the last context (edge t+17 of the
   last slot t); for a readback, at edge t+17 of its slot, where the core's readback
   register takes the merged word (15 cycles after the slot is issued).
5. ``apb_pready`` rises with OKAY at the third or fourth ``pclk`` edge after the
   ``clk`` edge that raises the acknowledge. The acknowledge passes a two-flop
   synchronizer, and the response is registered at the edge after it. Because the
   clocks are asynchronous, the first flop may miss the first ``pclk`` edge after the
   acknowledge and take it one edge later. At the edge that raises ``apb_pready`` the
   APB side also copies the readback word into ``RB*`` (readback only) and drops the
   request. The core then drops the acknowledge.

OKAY on a ``COMMAND`` write therefore means that the command has finished: every
context of an initialization holds its initial word, and ``RB*`` hold the readback
word.

A command write completes with ``apb_pslverr`` high, without wait states, and does
nothing if ``OP`` is 0 or ``STATUS.CORE_RESET`` is 1 when it starts. A core reset during the write ends it with
OKAY if the command finished before the reset acted in the core, that is if the last
initialization word was written or the readback word captured at the edge where the
reset clears the core (e+2 under Resets) or earlier, and with ``apb_pslverr``
otherwise. The core keeps its acknowledge through its own reset, and the APB side
waits four ``pclk`` edges after it first sees ``CORE_RESET``, which is long enough for
any acknowledge given before the reset to pass its synchronizer. After
``apb_pslverr`` ``RB*`` keep their values, slots already issued complete unless the
reset clears them, some contexts of an initialization may keep their old words, and
software repeats the command. In release 1.0 the write ended with ``apb_pslverr``
whenever ``CORE_RESET`` reached the APB side before the acknowledge, also for some
commands that had finished.

The write never waits longer than the command's slots plus the synchronizers, and a
core reset ends it within eight ``pclk`` cycles of the fall of ``rst_n``. An
initialize-all transfer takes about 1,045 ``clk`` cycles plus the synchronizers.

Where requests meet
-------------------

=========================================  ==============================================
case                                       outcome
=========================================  ==============================================
two adaptations of C, d = 1 to 13 apart    the second adds its step to the first one's
                                           write; its step is computed from a read that
                                           does not contain the first one's write
two adaptations of C, d = 14 or more       the second's read contains the first one's
                                           write
read and write of C at the same edge       (d = 13) the read returns C before the write
every slot on one context                  each write adds its step to the previous
                                           cycle's write, steps come from reads 14
                                           slots old
initialization, then adaptation of C       d = 1 to 13: no step, the adaptation
                                           rewrites the initial word and sends taps from
                                           it; d = 14 or more: a normal step from the
                                           initial word
adaptation, then initialization of C       the initialization overwrites, whatever d
initialization or adaptation, then         the readback returns the word after every
readback of C                              earlier slot, including the previous cycle's
readback, then adaptation of C             the adaptation is unaffected
freeze or unfreeze of set s                slots already past arbitration complete and
                                           send their taps; the new mask acts from the
                                           edge at which the core loads it
command while adaptations stream           the command's slots replace those cycles'
                                           adaptations, which are lost
configuration write, then command          the command sees the new configuration,
                                           also with no idle cycle between the
                                           transfers (the command waits for the
                                           configuration transfer)
freeze of set s, then initialization of s  every initialization slot sends its zero
                                           taps although s is frozen
``rst_n`` during a command                 OKAY exactly when the last write or the
                                           readback capture is at or before the edge
                                           where the reset clears the core (e+2),
                                           ``apb_pslverr`` otherwise, within eight
                                           ``pclk`` cycles of the reset's fall
``rst_n`` amid adaptations (release 1.6)   every slot whose write lands sends its tap
                                           update: with e the first edge that samples
                                           ``rst_n`` low, slots up to e-15 write at
                                           macro edges up to e+2 and send at edges up
                                           to e+5; ``tap_valid`` and ``tap_data`` are 0
                                           from edge e+6; slots from e-14 on neither
                                           write nor send
``det_valid`` low for g cycles             the first delivery after the gap adapts
                                           nothing, later ones adapt normally; the phase
                                           continues
clamp of k at the edge where the core      the load clears ``K_SAT`` and the clamp is
loads a configuration (release 1.5)        lost; a clamp at the next edge sets it
``STATUS`` read while ``K_SAT`` changes    bit 3 is the old or the new value, never
(release 1.5)                              unknown, as set out under ``STATUS``
=========================================  ==============================================

Resets
------

Each reset is sampled by a two-flop synchronizer in each clock domain, for its
assertion and its release alike. No flop in the block has an asynchronous clear: every
register behind the synchronizers has a synchronous reset, and a synchronizer's output
changes only at a rising edge of its own clock, so an asynchronous assertion never
reaches a data pin or a macro's write enable unsynchronized, and the reset paths are
timed like any other. A reset must therefore be held low for at least three ``pclk``
cycles (30 ns), so that both domains see it. Logic behind a port does not accept a transfer while it is in reset: the core
discards ``det_*`` until it holds a configuration again, ``tap_valid`` is 0 in reset
once the updates of the writes that landed have left (edge e+6 below),
and ``apb_pready`` stays low until ``presetn`` has been released through its
synchronizer. An access that starts as ``presetn`` rises therefore sees up to three
wait states.

``rst_n`` alone:

* clears every slot in flight, the phase, the sample and decision histories, the core
  copy of the configuration, the command sequencer and the tap output registers;
* takes effect two edges after it is sampled. If edge e is the first ``clk`` edge
  that samples ``rst_n`` low, the core registers clear at edge e+2, except the tap
  output registers (see below);
* keeps the memory contents. Writes due at macro edges up to e+2 still land, because
  the macros sample the write enable registered at the edge before; later writes of
  slots in flight are dropped;
* sends the tap update of every slot whose write landed (from release 1.6): the tap
  output registers clear four edges after the rest of the core, at edge e+6, so the
  updates of slots up to e-15 are registered at edges up to e+5 and appear, and
  ``tap_valid`` and ``tap_data`` are 0 from edge e+6. Slots from e-14 on neither write
  nor send. In releases 1.0 to 1.5 the tap output registers cleared at edge e+2, and
  only updates registered up to edge e+1 appeared;
* keeps the command handshake. The core holds its acknowledge and leaves its wait for
  a low request only after release, and the APB side holds the request until the
  write ends;
* is seen by the APB side as ``CORE_RESET``. The configuration is marked pending, and
  a waiting ``COMMAND`` write ends four ``pclk`` edges after ``CORE_RESET`` is first
  seen, with ``apb_pslverr`` unless the acknowledge arrived first (see Commands);
* after release, the APB side sends the configuration, the core sets ``READY`` once
  it is loaded and issues no slot before that;
* clears ``K_SAT`` at edge e+2, with the other core registers. ``STATUS`` shows it
  as for any clear, within four ``pclk`` edges.

``presetn`` alone:

* returns every APB register to its reset value and ends any transfer in progress;
* is seen by the core, which drops its half of both handshakes and issues no further
  slot of a command in progress (slots already issued complete): the last command slot
  is arbitrated at edge e+1, e being the first ``clk`` edge that samples ``presetn``
  low;
* the defaults then reach the core through the configuration transfer. Until then
  the core keeps working with its old copy;
* clears ``K_SAT``. The core's synchronizer of ``presetn`` holds it clear from the
  second ``clk`` edge after it first samples ``presetn`` low until the second edge
  after it samples it high. Clamps after that set it again, since the core keeps
  adapting with its old copy, and the load of the defaults clears it once more. The
  ``K_SAT`` synchronizer has no reset, but a reset of at least three ``pclk`` cycles
  lets it take the cleared flag before ``apb_pready`` can rise again, so the first read
  after ``presetn`` alone returns 0 in bit 3 unless a clamp came after the core's
  release.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low the block works as in functional mode,
except that each reset synchronizer is bypassed: ``rst_n`` and ``presetn`` reset
the logic of both domains directly, at the next edge of each clock, and release it
the same way. The tap output registers still clear four edges after the rest of the
core (from release 1.6): if edge e is the first to see ``rst_n`` low, the last write
lands at macro edge e, its tap update is registered at edge e+3 and the tap output is
0 from edge e+4. The resets must then change away from the clock edges, as a tester
drives them, because they reach the synchronous resets of the flops directly. Scan
shift holds ``scan_en`` and ``test_mode`` high and both resets inactive.

Macro instances
---------------

The context store has eight ``fakeregfile_128x64`` macros per lattice stage. The
macro of stage m and bank b is ``u_store/g_stage[m-1].g_bank[b].u_ram/u_macro``.
Bank b holds the contexts whose bits 9:7 equal b, at word address context[6:0].
The read-to-write distance is probed on ``u_store/g_stage[0].g_bank[0].u_ram/u_macro``.
