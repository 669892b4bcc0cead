npa releases
============

npa has been released in one outline, with one pin plan and one set of macro places, so
that every release drops into the same slot of the read-channel strip. Release 1.0 is
the RTL in ``rtl/``, which is locked. Release 1.1 changes the command handshake as a
functional ECO on the routed 1.0 database. Releases 1.2 and 1.3 are speed grades: release
1.1's function laid out afresh for a 900 MHz and a 1 GHz core clock. Release 1.4 is the
1 GHz layout with spare cells designed in, the base for metal-only fixes, and release 1.5
adds a status flag to it on metal only. Release 1.6 keeps the tap updates of every
landed write across a core reset and is laid out afresh at 1 GHz with its own spares.
``make signoff`` builds and signs off 1.0, 1.2, 1.3, 1.4 and 1.6 (configurations
``npa``, ``npa_900``, ``npa_1000``, ``npa_spare`` and ``npa_reset``). The ECO stage of
1.1 and the metal-only stage of 1.5 are no longer part of the build, since 1.6 carries
both changes in its RTL. Their scripts stay in the repository, and ``make signoff`` at
commit adc3be6 builds and signs off all six releases up to 1.5.

After each sign-off ``make signoff`` runs the project's own checks on that layout: the
four-state run, the scan shift through all eight chains, latency and read-to-write
distance on the routed netlist, the proofs of the synthesized netlist against the RTL and
of the final netlist against the synthesized one, the floorplan check, clock skew and
insertion, the SLVT share, the hand-off views, and the check that the delivered SDCs
reproduce sign-off's port slacks with only the delivered views. For the grades, 1.4 and
1.6 it also checks that the abstract's pins, the die area, the rows and the macro places
equal 1.0's. It checks the spares of 1.4 on its final layout and those of 1.6 on its
placed and final layouts.

Figures below name the run that made them. Run records are in ``runs/``, with one row per
run in the run table there.

Release 1.0
-----------

Release 1.0 was first signed off by ``make signoff`` in a fresh clone of commit 4d97fad,
with an empty ``build/`` (run record "Release 1.0"). It gave ``SIGNOFF PASS npa`` with 30
checks passed, and every own check passed. The release 1.1 run signed off the same
layout again with the same figures.

RTL freeze was declared at commit 930b234. The second design review changed the RTL once
after it (commit 91f0b5f), with the outline unchanged, and the 1.0 RTL is now locked, so
release 1.1 changes it only through ``eco/``.

``rtl/`` and the 1.0 stage scripts are unchanged since. ``make final views`` rebuilds the
layout and the hand-off set in ``build/views/``, and ``make signoff`` signs it off before
it applies the ECO. The testbench in ``tb/`` has changed since (see "After release 1.1"),
but the 1.0 bench's output at 1.25 ns is unchanged.

The hand-off set holds the GDS (``npa.gds``), the final netlist (``npa.v``), the SPEF,
one plain SDC per mode (``npa_func.sdc``, ``npa_shift.sdc``), the abstract LEF, timing
models per corner (``npa_SS.lib``, ``npa_TT.lib``, ``npa_FF.lib``) and the scan chain
order (``npa_scan_chains.txt``). Timing models of scan shift (``npa_shift_SS.lib`` and
the TT and FF ones) were added to every release's set in commit 264cb51, and the views
check passed with them on the 1.0, 1.1 and 1.2 layouts.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO. A ``COMMAND`` write now ends with
OKAY exactly when the command finished, also when a core reset (``rst_n``) falls during
it, and the reset ends the write within eight ``pclk`` cycles (document "npa interface",
section "Commands"). In 1.0 a core reset that fell between the command's end and the
acknowledge's arrival on the APB side gave PSLVERR for a finished command. With the
bench's check that the write ends with OKAY exactly when the command finished, the 1.0
RTL gives 15 wrong responses in the 129 reset positions of run ``review``, and the 1.1
RTL none (run record "Release 1.1 ECO", section "Cause and fix").

The change is a patch in ``eco/`` that make applies to copies of the RTL and the
testbench under ``build/eco/``. The patched RTL is synthesized with the 1.0 script, and
the scripted ECO stage (``flow/eco.tcl``) brings the new logic of five changed registers
and three added flops into the routed 1.0 database. It added 63 cells and removed 19,
moved or resized none, and rerouted 163 nets, in about 40 seconds (run record "Release
1.1 ECO", section "The ECO stage"). ``make eco`` alone builds the 1.1 layout from the
routed 1.0 database and sign-off's parasitics of it. ``signoff/npa_eco.toml`` signs off
the ECO layout with the same locked limits and a frozen table against the routed 1.0
layout.

``make signoff`` in a fresh clone of commit 5f904ad, with an empty ``build/``, rebuilt
release 1.0, applied the ECO and passed every own check on both layouts, in 79 minutes
(run record "Release 1.1 ECO", section "Sign-off of release 1.1"). It gave
``SIGNOFF PASS npa`` with 29 checks passed and ``SIGNOFF PASS npa_eco`` with 31, the
frozen check among them. The lock check of ``npa`` was not applicable in the clone, and
it passed in a lock-only run there afterwards. The README's 1.1 figures are of the ECO
layout in that run unless a cell names another.

The 1.1 hand-off set is in ``build/eco/views/``, with the same files as 1.0. Its
abstract's pins equal 1.0's. The integration notes tell the chip team how to place,
feed, clock, reset and test the block, and their section "Release 1.1" what changed.

After release 1.1
-----------------

The block was to be closed later at a faster core clock, so the testbench was made to
serve any core period from 1.0 to 1.25 ns. Its fixed times are fractions of the period,
and a period outside that range stops it at the start. ``make bench-periods`` runs the
twelve runs of ``design.json`` on the 1.1 RTL at 1.25, 1.111 and 1.0 ns and on the 1.0
RTL at 1.25 ns. On commit 5546564 all 48 passed, with 1,000 adaptations per 1,000
cycles, a latency of 21 cycles, a read-to-write distance of 13 and the same sweep counts
of run ``review`` at every period (run record "Bench at other core periods, and missed
synchronizer edges", section "Core periods"). CI runs ``review`` at 1.111 ns on both
releases.

``make missed-edges`` runs the 1.1 bench with models of the synchronizers that take a
change one edge late at random, and a monitor that counts the latencies. On commit
f79e963 its 72 runs passed. The eighth ``pclk`` edge after a core reset was reached in 381
writes and the acknowledge met the end of the reset count in 27 (test mode), and every
response was OKAY exactly when the command finished (same record, section "Missed
synchronizer edges"). The check is in CI and in ``make signoff``, and sign-off's fault
check of ``npa_eco`` plants a count of three edges and mutant 93 (see "Open points"),
both of which it catches.

Also closed in this period, with no change to the RTL or a layout: the interface's
statement that a refused ``COMMAND`` write ends without wait states (as the short-reset
cases assume), the short-reset cases in runs ``core_reset`` and ``test_mode`` as well as
``review``, and pictures of the ECO's cells (run record "Release 1.1 ECO", section "Where
the ECO's cells are").

After these changes, ``make signoff`` on commit f79e963, in a build whose stages were up
to date, gave ``SIGNOFF PASS npa`` (30 checks passed) and ``SIGNOFF PASS npa_eco`` (31)
with the same figures, and passed every own check, the missed-edge check and the bench
at three core periods included, in 67 minutes (same record, section "Sign-off").

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out afresh and closed with the core clock at
900 MHz (1.111 ns), for the 3.6 Gb/s channel, in the 1.0 outline with the 1.0 pins and
macro places. ``rtl/`` and ``eco/rtl.patch`` are unchanged. Make applies the patch to a
copy, and a second make runs the 1.0 stage scripts on it under ``build/g900/`` with 1.0's
core size and the grade's constraints, which differ from 1.0's only in the clock period
and the bounds of one core period. ``signoff/npa_900.toml`` signs it off against the
grade's locked limits, with the design description ``grade_900/design.json``, which runs
every bench run at 1.111 ns.

Timed unchanged at 1.111 ns by path class (``make g900-start``), the routed 1.1 layout
failed one endpoint by 4.9 ps (run record "Release 1.1 at 1.111 ns"). Synthesis and
repair at the new clock closed it. No other lever, no ECO after routing and no RTL change
was needed (run record "Release 1.2 at 900 MHz", sections "Run g2: the 1.0 outline" and
"Levers"). ``make g900-classes`` times the grade's own layout by the same classes.

``make signoff`` in a fresh clone of commit 367bdd9, with an empty ``build/``, built and
signed off all three releases in 108 minutes (same record, section "Release run"). It
gave ``SIGNOFF PASS npa`` (30 checks passed), ``SIGNOFF PASS npa_eco`` (31) and
``SIGNOFF PASS npa_900`` (28, with ``--record``), and every own check passed on each
layout. Its figures of the grade equal those of run g2 on commit 80254ce to the last
digit, with setup slack +92.3 ps at SS and hold slack +11.8 ps at FF, and its figures of
``npa`` and ``npa_eco`` equal the earlier ones. No item was pending in ``tb/pending`` for
any configuration.

Also closed in release 1.2: the grade's outline and LEF-pin checks against 1.0, the
delivered SDC check on its views (every port path within 1.5 ps of sign-off's), and the
missed-edge check at 1.111 ns (``make missed-edges-900``, 72 runs pass, 386 writes end
with PSLVERR at P8). The specification states the grade's clocks, margins and the
core-reset timing argument at ratio 9. The grade's design review (document "Design
review", section "Release 1.2: 900 MHz speed grade", SG-1 to SG-8) lists its faults,
fixes and the runs that cover them.

The 1.2 hand-off set is in ``build/g900/views/``, with the same files as 1.0 and 1.1.
``npa_func.sdc`` has ``clk`` at 1.111 ns, and the abstract's pins equal 1.0's
(``make g900-lef-pins``). The integration notes (section "Release 1.2, 900 MHz grade")
give what differs for the chip team: clock, bounds, power, IR share and timing models.

The grade's routed layout, as ``make g900-picture`` draws it:

.. image:: ../runs/layout_900.png

Release 1.3
-----------

Release 1.3 is the 1 GHz grade for the 4.0 Gb/s channel: release 1.1's function laid out
afresh with ``clk`` at 1.0 ns, in the 1.0 outline with the 1.0 pins. It is built like
1.2, on the same copy of the 1.1 RTL, by a second make under ``build/g1000/`` with the
grade's constraints and 1.0's core size (``make g1000``). ``signoff/npa_1000.toml`` signs
it off against the grade's locked limits, with the design description
``grade_1000/design.json``, which runs every bench run at 1.0 ns. The limits keep 1.0's
port budgets, ask for at least 1,000 adaptations per us and take 2.5 mW per macro, which
scales the 800 MHz figure to 1 GHz and is an estimate. ``make g1000-start`` times the
routed 1.2 layout at 1.0 ns by path class, before any change, and ``make g1000-classes``
the grade's own layout.

Timed unchanged at 1.0 ns by path class, the routed 1.2 layout failed 51 setup endpoints
at SS by up to 18.7 ps, all in arithmetic classes (run record "Release 1.2 at 1.0 ns").
Synthesis and repair at 1.0 ns closed every class in the grade's first layout, run h1:
setup +45.6 ps at SS, hold +10.0 ps at FF, with the merge loop at +77.9 ps and 2.1%
SLVT. No other lever, no ECO after routing and no RTL change was needed (run record
"Release 1.3 at 1 GHz"). The design review of the plan (document "Design review", section
"Release 1.3: 1 GHz speed grade", SH-1 to SH-5) ran while h1 was being built.

``make signoff`` in a fresh clone of commit 3575247, with an empty ``build/``, built and
signed off all four releases in 157 minutes (same record, section "Release run"). It gave
``SIGNOFF PASS`` for ``npa`` (30 checks passed), ``npa_eco`` (31), ``npa_900`` (28) and
``npa_1000`` (28), both grades with ``--record``, and every own check passed on each
layout. The 900 MHz grade, now built from the grades' common constraint file, gave the
figures of its release run again, and the 1 GHz grade those of run h1.

Also closed in release 1.3: the grade's outline and LEF-pin checks against 1.0, the
delivered SDC check on its views, and the missed-edge check at 1.0 ns (``make
missed-edges-1000``). The specification states the grade's clocks, margins and the
core-reset argument at ratio 10. The hand-off set is in ``build/g1000/views/``, and the
integration notes (section "Release 1.3, 1 GHz grade") give what differs for the chip
team. From this release the functional timing models of every release carry no check on
``rst_n`` or ``presetn``, and the shift models keep their setup arcs.

The grade's routed layout, as ``make g1000-picture`` draws it:

.. image:: ../runs/layout_1000.png

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells designed in, the base from which later fixes
of every grade change only metal and vias. ``flow/spares.tcl`` runs between the 1 GHz
grade's placement and its clock tree, for this release only, and puts 627 spares (464
gates, 105 scan flops and 58 tie cells, 1.6% of the placed cells) into 29 islands found
by query from the data flow and the macro channels. Every cell lies within 30 um of an
island in the band and corners and 45 um in the channels. The specification (section
"Spare cells") derives the mix, count and rule and says what a metal-only fix may change,
and the integration notes give the spare map and the fix procedure. ``make spare`` builds
the layout under ``build/spare/`` from 1.3's synthesis and placed database, and
``signoff/npa_spare.toml`` signs it off against the 1 GHz grade's locked limits. Releases
1.0 to 1.3 build as before, and 1.3's final DEF is unchanged.

The spare plan was reviewed before the stage was written (document "Design review",
section "Release 1.4: spare cells", SP-1 to SP-8), and fixed: coverage is checked after
every move, spares are fixed in place, the mix and the distance rule grew, and spare
flops leave the gate-to-gate proofs only when a netlist query finds them free. The first
layout, run s1, gave ``SIGNOFF PASS npa_spare`` (28 checks) with setup +43.5 ps at SS
and hold +8.0 ps at FF, and passed every own check, ``make check-spares`` among them
(run record "Release 1.4 spare cells").

``make signoff`` in a fresh clone of commit a40ff6d, with an empty ``build/``, built and
signed off all five releases in 194 minutes (run record "Release 1.4 spare cells", section
"Release run"). It gave ``SIGNOFF PASS`` for ``npa``, ``npa_eco``, ``npa_900``,
``npa_1000`` and ``npa_spare`` (28 checks passed), the last three with ``--record``, and
all 66 own-check lines passed, the spare check on the final layout among them. The clone
stood where sign-off found no lock folder for the first two runs, which marked lock not
applicable there (``npa`` 29 checks passed, ``npa_eco`` 30); a lock-only run of both on
the same clone then passed. The 1.3 layout's final DEF was byte-identical to that of
1.3's release run, and the ``--record`` runs left ``runs/signoff.csv`` unchanged, so
``npa_spare`` gave run s1's figures again.

The layout with its spares marked (gates red, ``clk`` flops blue, ``pclk`` flops green,
tie cells black), as ``make spare-picture`` draws it:

.. image:: ../runs/layout_spare.png

Release 1.5
-----------

Release 1.5 is the first metal-only revision of release 1.4. It adds ``K_SAT``, bit 3 of
``STATUS``, which tells software that an adaptation has driven a reflection coefficient to
its clamp, and which either reset and every configuration load clear. The RTL and bench
of 1.5 are those of 1.1 with the patches in ``metal/``. ``flow/metal.tcl`` wires the
change into 1.4's routed database from 19 of its spares (13 gates and 6 scan flops in
eight islands), with no cell added, moved or resized, and routes 39 nets on M2 to M4.
The specification (section "Release 1.5: saturation flag") gives the nets it reads, the
spares, the layers and the timing, and the integration notes list the changed masks (M1
to M4, V1 to V3), the used spares and the procedure as the fix ran it. ``make metal``
builds the layout under ``build/metal/``, and ``signoff/npa_metal.toml`` signs it off
against the 1 GHz grade's locked limits with a ``[frozen]`` table against 1.4's final
layout. Releases 1.0 to 1.4 build as before.

The plan was reviewed while the first draft of the stage was built (document "Design
review", section "Release 1.5: saturation flag", MF-1 to MF-6). The first draft set the
flag from idle cycles, which sign-off's gate simulation showed at once (run m1), so the
clamp now takes the merging slot's valid bit. The bench patch models the flag, checks
bit 3 in every ``STATUS`` read and runs the ``K_SAT`` cases after the review's, and the
four-state run now reads ``STATUS``. The review's trial of a fix on M2 and M3 alone,
which would save two masks, was not adopted. Run m3 gave ``SIGNOFF PASS npa_metal`` (29
checks) with setup +43.5 ps at SS and hold +8.0 ps at FF, as in 1.4, and passed every own
check (run record "Release 1.5 metal-only fix").

``make signoff`` in a fresh clone of commit adc3be6, with an empty ``build/``, built and
signed off all six releases in 223 minutes (run record "Release 1.5 metal-only fix",
section "Release run"). It gave ``SIGNOFF PASS`` for ``npa`` (30 checks), ``npa_eco``
(31), ``npa_900``, ``npa_1000``, ``npa_spare`` (28 each) and ``npa_metal`` (29), the last
four with ``--record``, and all 93 own-check lines passed. The ``--record`` runs left
``runs/signoff.csv`` unchanged, the final DEFs of 1.2 to 1.4 kept their sums from the
1.4 record, and 1.5's equals run m3's.

The layout with the fix marked (used gates red, ``clk`` flops blue, ``pclk`` flops green,
the fix's wires orange), as ``make metal-picture`` draws it:

.. image:: ../runs/layout_metal.png

Release 1.6
-----------

Release 1.6 sends the tap update of every slot whose write lands in the store, also
across a core reset. In 1.0 to 1.5 the tap output cleared with the rest of the core, two
edges after ``rst_n`` was first sampled low, while the writes of the four slots before
still landed, so the detector could keep older taps than the store. The step-up unit now
takes the core reset through four flops of its own, and the updates of those slots leave
at edges e+2 to e+5 (interface document, sections "Tap update timing" and "Resets"). The
RTL and bench of 1.6 are those of 1.5 with the patches in ``reset/``. The specification
(section "Release 1.6: tap updates across a core reset") gives the reasoning, and why the
release is a new layout and not a second metal-only fix.

``make reset`` synthesizes the 1.6 RTL and lays it out at 1 GHz in 1.0's outline with the
1 GHz constraints and 1.4's spare stage on its own placement (666 spares in 31 islands),
under ``build/reset/``, and ``signoff/npa_reset.toml`` signs it off against the 1 GHz
grade's locked limits. ``make find-spare`` now queries 1.6's database, the base of the
next metal-only fix.

The bench patch lets the reference model resolve the landed slots from the tap port, so
the bench checks the port at every edge across each reset, and adds a case in runs
``core_reset`` and ``test_mode`` that adapts one context in every slot, drops ``rst_n`` at
six phases against ``clk`` and compares the context's last taps with the step-up of the
word read back. The case fails on the 1.5 RTL. Run t0 signed off the first layout with
the 1.5 bench, and run t1 the bench part with the patch (run record "Release 1.6 tap
updates across a core reset").

``make signoff`` in a fresh clone of commit b7428d2, with an empty ``build/``, built and
signed off 1.0, 1.2, 1.3, 1.4 and 1.6 in 91 minutes. It gave ``SIGNOFF PASS`` for
``npa`` (30 checks), ``npa_900``, ``npa_1000``, ``npa_spare`` and ``npa_reset`` (28 each),
the last four with ``--record``, and all 78 own-check lines passed. 1.6 has setup +56.9
ps at SS and hold +10.1 ps at FF. The ``--record`` runs left the rows of the earlier
releases unchanged, and the final DEFs of 1.2 to 1.4 kept their sums from the 1.4 record.

The layout with its spares marked, as ``make reset-picture`` draws it:

.. image:: ../runs/layout_reset.png

Open points
-----------

These are open, have little margin, or are not checked.

Release 1.6:

* The missed-edge check does not run on 1.6, as on 1.5: its models and monitor know
  neither the ``K_SAT`` synchronizer nor the late clear of the tap port. The bench runs
  at 1.0 ns only, and the bench at other periods repeats the 1.1 bench.
* The bench instantiates the default ``ORDER`` only. The one-context reset case passed at
  ``ORDER`` = 2 on 1.6, and failed on 1.5, in a scratch copy only.
* Its reset phases lean on the simulator's event order for the falls 2 and 4 ps before a
  ``clk`` edge, and no case keeps traffic running after ``READY`` returns. The model
  resolves the landed slots from the port, so a wrong update that matches a pending
  command or configuration change could pass, as elsewhere in the bench.
* The late reset also holds the tap port four edges longer after release. No slot can
  reach the port then, and the interface document does not mention it.
* Two pairs of coverage islands stand within 4 um of each other (cover_4 with cover_10,
  cover_7 with cover_8), so about 42 spares are more than the rules need. The spare
  stage is shared with 1.4 and was left as it is.
* The SLVT share is 7.1% of the cells, against 3.7% in 1.4, and hold at FF is +10.1 ps
  on a scan hop into the merge stage, with the SRAM inputs at +10 ps.
* The ECO stage of 1.1 and the metal-only stage of 1.5 are no longer built. Their scripts
  and checks run at commit adc3be6 only, and their layouts are not rebuilt by later
  release runs.
* Mutant 93 of the 1.1 RTL survives sign-off's mutant check of the 1.6 RTL as well.

Release 1.5:

* The fix changes seven masks (M1, V1, M2, V2, M3, V3 and M4). A fix routed on M2 and M3
  alone would save M4 and V3, but four of the nets that the stage reroutes whole already
  run partly on M4, so the stage would have to trim their old wires in place and join
  ``write_init`` below M4 (design review MF-4).
* The missed-edge check does not run on 1.5: its synchronizer models and monitor do not
  know the ``K_SAT`` synchronizer, and would count its short pulses (a set followed by a
  clear within its latency) as failures. The bench's ``K_SAT`` cases passed with those
  models in scratch runs only.
* Three taps on the merge stage's select nets cost 6.5 to 9.9 ps each. The loop's worst
  endpoint is behind none of them and keeps +77.6 ps, and the worst one behind a tap has
  +88.4 ps, so a second fix on the same nets has little room.
* Around the APB block, the apb, cover_5 and cover_7 islands have used their only
  AND2x2, OA21x2 or OR2x2, so the next fix there reaches about 13 to 18 um further for
  these types.
* A fix on 1.5 must skip the spares that 1.5 uses (listed in the integration notes).
  ``make find-spare`` at commit adc3be6 queries 1.4's database, and from 1.6 on it
  queries 1.6's.
* Mutant 93 of the 1.1 RTL survives sign-off's mutant check of the 1.5 RTL as well.

Release 1.4:

* Hold slack at FF is +8.0 ps, now the least of any release, on a scan hop of the stage-1
  gradient. A hop out of a spare flop follows at +8.1 ps.
* The distance rule's detour cost (about 100 ps at 35 um) is an estimate from 1.3's
  wires. Release 1.5's fix used spares 2 to 20 um from the pins they serve and did not
  test it further.
* The merge loop (+77.6 ps) and about 1.5% of the SS endpoints cannot take a spare gate
  and its detour at 1 GHz.
* After the tree, the repair's resizes were all taken back, so the layout keeps the
  placement's 3.7% SLVT where 1.3 ended with 2.1%. Leakage differs by 6 uW.
* Sign-off's RTL comparison is not a full proof: 365 of 29,962 compare points (stage 3's
  gradient products) rest on 20,000 random cycles, as in 1.2 and 1.3. The project's two
  register-by-register proofs are complete.

Release 1.3:

* Hold slack at FF is +10.0 ps, the least of any release, on a scan hop (``merge_word[61]``
  to the scan input of ``product_12[4]``). The SRAM inputs follow at +11 ps on the macros'
  typical view.
* Three bench runs (``workload``, ``rw_sweep``, ``soak``) run ``pclk`` at exactly 10 ns,
  so at 1.0 ns their crossings keep one phase for the whole run. The other runs drift.
  The bench is locked. As at 1.111 ns, the test-mode tie is aimed and required at
  1.25 ns only.
* Power (102.2 mW) and IR drop (1.07% on ``VSS``) rest on the abstract SRAM model and the
  limits' 2.5 mW per macro. Both rails are now worst where ``clk`` enters, in the
  south-centre gap, not at a macro.
* The post-route hold repair of h1 took three rounds, and the router warned that the
  global routes it held ran 227 tracks over. Sign-off's routing check found no open,
  short or rule violation.

Release 1.2:

* Hold slack at FF is +11.8 ps, worst at the SRAM inputs and the scan hops, and the SRAM
  inputs' hold rests on the macros' typical view. Port hold at FF is +13.0 ps on
  ``apb_pwdata`` and +19 ps on ``det_*``, with 0 ps minimum delays from the top.
* The bench, which is locked, aims the acknowledge at the end of the reset count in test
  mode only at 1.25 ns. At 1.111 ns no command can end in the aimed window, so the tie
  ran once, by chance, in the missed-edge check, and only the 1.25 ns run requires it.
  The bench's "second command after OKAY" case, in which a write ends with OKAY while the
  reset count runs, does not occur at 1.111 ns in the bench's own runs. The missed-edge
  check at 1.111 ns requires it (design review SG-3).
* Power and IR drop rest on the abstract SRAM model and the limits' 2.25 mW per macro,
  which scales the 800 MHz figure. They are estimates.

Since release 1.0, with the figures of 1.0 and 1.1:

* Hold slack at FF is +10.9 ps on flop-to-flop paths after 1,295 hold buffers (168
  toward scan inputs, ``make hold-buffers`` on the 1.0 layout in run r10). The ECO
  removed two of them with the old cones. The macro inputs' hold rests on a typical view
  only.
* Detailed routing reaches zero markers at the macro pins only in its last passes (run
  record "Macro pin access").
* The IR drop is the block's own, fed at all its M9 supply pins. The top adds its own
  drop to it.
* The proof of the synthesized netlist against the RTL treats the x default arms of
  three selects in the reference (handshake registers of the core and APB sides) as any
  value. Sign-off's own proof of the routed netlist leaves 364 of 29,883 compare points
  in stage 3's gradient products to random cycles. The project's register-by-register
  proof of the final netlist against the synthesized one, with ``scan_en`` held at 0, is
  complete.
* The timing models hold the port arcs only. The ``clk``-to-``pclk`` and reset bounds act
  inside the block and are not in them, so a top timed on the models must bound the
  reset wires itself.
* The bench checks macro reads only for slots that its reference model can place. Slots
  cut by a reset or taken by a command that leaves no trace get weaker checks (up to 26%
  of slots in run ``review``). The acknowledge's four-edge case of the interface runs
  only in the missed-edge check.
* Mutant 93 of release 1.1 (``!reset_waiting`` stuck at 1 in the term that raises the
  command request) survives sign-off's mutant check. With the mutant, a write accepted at
  the edge where ``CORE_RESET`` first shows raises its request while the core is in
  reset. With zero-delay synchronizers and a reset of at least three ``pclk`` cycles the
  request reaches the core before the core leaves its reset, so the ports show nothing,
  and that check simulates a flattened netlist in which no checker can reach the request.
  The missed-edge check catches it, at the ports and with a checker of the request rule
  bound into the APB half, and sign-off's fault check of ``npa_eco`` plants it on every
  run (run record "Bench at other core periods, and missed synchronizer edges", section
  "Mutant 93").
* The missed-edge check's handshake models miss a change at any phase, which is harsher
  than a real flop, and the ties it counts (test mode only) and its catch of mutant 93
  rest on that. Its reset models miss only a change within half a period of the edge.
  The tie is aimed, and required, at 1.25 ns only.
* The bench serves core periods from 1.0 to 1.25 ns. Below that its SRAM model's
  whole-ns times merge two ``clk`` edges, and above it run ``review`` nears the watchdog.
* In test mode the resets must change away from clock edges, as a tester drives them
  (design review ECO-5). The bench's test-mode run does so, and nothing checks other
  timing of the resets there.
* The release of ``rst_n`` in the ``clk`` domain has no effect at a fixed edge at the
  ports and is not checked there.
* Scan is checked by shifting every chain on the routed netlist. No capture-mode test or
  fault coverage figure exists.
* The west and east pin bands are centred 0.48 um below the die's centre line, so a
  mirrored instance's pins sit 0.96 um from an unmirrored one's.
* The kit has no antenna rules, and its DRC deck leaves 34,361 markers of the kinds that
  stock blocks also show, which the sign-off command counts apart.
