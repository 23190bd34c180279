Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries (or the reason for
none), and the testbench run or flow run that covers it. Bench runs are
named by their ``+test=`` argument (see the testbench README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An iteration-done after 300 of 1,024 capture beats starts a pass that
       reads both banks while capture writes one of them, so a single-port
       bank loses the write or returns a wrong word. After reset the first
       iteration-done would read unwritten memory.
     - high
     - Window states EMPTY, ARMED, CAPTURING, FULL. A pass starts only on a
       FULL window; an iteration-done on any other state is dropped and
       counted. ARM is refused during a pass or while an iteration-done is
       held. A core reset empties the window.
     - collisions (iteration-done during capture and after reset, arm during
       a pass), workload (normal pass against the model)
   * - R2
     - A window whose decisions repeat 0011 hits four contexts only. The
       other four have a count of zero, and a solver that writes only solved
       contexts leaves stale or unwritten words in the new set.
     - high
     - A failed context's two words are read from the current set, written
       into the new set and sent.
     - contexts_failures (case ``contexts``, pass 0)
   * - R3
     - Count 1, previous noise (5, 7), current noise (20, 15): the previous
       matrix is positive definite, the predictor fits Q2.13, and the error
       covariance has negative diagonal terms with a positive determinant,
       which a determinant test alone accepts.
     - high
     - A context fails below MIN_COUNT or when a diagonal entry or the
       determinant of either matrix is zero or below. The model applies the
       same tests.
     - contexts_failures (case ``failures``), saturation_lowcount (case
       ``lowcount``)
   * - R4
     - Current R1, previous R2, scratch R3. Restore points current at R0, and
       two solves later R0 is scratch, so the third solve overwrites the
       initial set.
     - high
     - Scratch is the lowest of R1 to R3 that is neither current nor
       previous. PREV has a valid bit, rollback to an invalid PREV is
       refused and counted, and a core reset points CUR at R0 with PREV
       invalid.
     - rotation (restore, three solves, restore; rollback after reset)
   * - R5
     - A one-core-cycle event is missed by clk_reg, so 100 refused beats read
       about 50. A rollback strobe that lasts one clk_reg cycle is seen in
       two core cycles and swaps twice.
     - medium
     - Commands are toggles that the core turns into one pulse. Counters and
       sticky status live on the core side.
     - collisions (100 refused beats), rotation (one rollback, one set)
   * - R6
     - Solved one context at a time with three-stage multipliers, 8 contexts
       take about 256 cycles and the turnaround at LANES = 2 is about 2,321
       cycles.
     - high
     - The solver interleaves the 8 contexts on two pipelined multipliers.
     - workload (``FIGURE turnaround_cycles``), and ``make sim-lanes2``,
       which runs the workload on the RTL built with LANES = 2
   * - R7
     - (888.9 - 25) / 1.05 = 820 ps leaves out 72 ps of clock-to-output and
       27 ps of setup, so a stage really has about 715 ps.
     - medium
     - Every stage and the clone threshold are sized against 715 ps.
     - Per-stage timing report at placement (run records)
   * - R8
     - Counting cells over the core outside the macros gives 155 x 103 um,
       which the placer and sign-off read as 66%.
     - medium
     - Utilization is cells, taps and macros over the core.
     - Floorplan check (utilization at the floorplan), outline at RTL freeze
   * - R9
     - A period of 0.8889 ns is longer than 1/1.125 GHz.
     - medium
     - The limits hold 0.88888 ns and 1.77776 ns, and the SDC 888.88 ps and
       1,777.76 ps.
     - Sign-off ``sdc`` check (``--early`` in CI)
   * - R10
     - A cell ceiling above the planned size lets a netlist far larger than
       the specification's 52,000 cells pass, and no sign-off goal bounds
       insertion delay and skew.
     - low
     - The limits hold the planned 52,000 cells, and sign-off holds every
       synthesized netlist to 1.5 times that, 78,000 cells. LANES is chosen
       against the planned size. Insertion delay and skew are measured over
       every sink by the project's clock script, and a miss is listed as
       pending.
     - The sign-off's size check at every level, runs 30 and 31 (largest
       56,866 cells, ``npa-mem32fix``); the clock script in ``make signoff``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Firmware has armed once, so the arm toggle and the core's copy are
       both 1. A register reset alone returns the toggle to 0, the core sees
       a change and arms, which empties a full window. A core reset alone
       does the reverse. A test that issues an even number of commands
       passes.
     - high
     - While either domain is in reset, and for two core cycles after the
       register reset ends, the core loads its copy of each toggle and makes
       no pulse.
     - core_reset and reg_reset (each after an odd number of every command)
   * - S2
     - A restore during a solve leaves two regions that meet the scratch
       rule, so the rest of the set can go to another region, and failed
       contexts read before and after the restore come from different sets.
       The restore's resend also needs the store port that the solver holds.
     - high
     - ROLLBACK and RESTORE are held, one deep, from pass start to the new
       set's last beat and during a resend. They are applied after the last
       beat, and their resend goes out before a held iteration-done starts.
     - collisions (rollback and restore during a pass and a solve)
   * - S3
     - An ARM during a solve makes the window capture, and an iteration-done
       for the old data is then held. ``llr_ready`` stays low until a pass
       reads the LLRs, which waits for a full window, so the decoder stalls.
       An ARM and an iteration-done in one idle cycle would use the banks
       for capture and a pass at once.
     - high
     - Every iteration-done on a window that is not FULL is dropped and
       counted, in every engine state, leaving ``llr_ready`` as it was. An
       ARM in the cycle of an accepted or held iteration-done is refused.
     - collisions (iteration-done after an arm during a solve), arm_race
       (arm and iteration-done in one cycle, found by a sweep)
   * - S4
     - Capture starts with whatever beat follows the arm. An arm that takes
       effect 10 beats into a training window puts bit 40 at sample address
       0 while LLR word 0 still describes bit 0, beyond the offset range, and
       the set is wrong without any context failing.
     - high
     - A new input ``smp_first`` marks the first beat of a training window.
       An armed window starts capture only on a marked beat; earlier beats
       are refused and counted.
     - collisions (beats before the marker are refused; the set matches the
       model)

Review of functional ECO 1 (context counts)
-------------------------------------------

The change plan of release 1.1 was reviewed in the same way, against the
requirements, the released specification, interface and RTL. Two faults
were shown, and the plan was fixed before the ECO was made. The review also
recomputed the new clk_core to clk_reg path, the address decode, the 13-bit
width of the counts (N_c is at most 4,092), the reset behaviour and the
scan cells, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write to 0x084 falls to the write decode's default, so
       ``s_axi_bresp`` answers DECERR where every read-only register answers
       SLVERR. The plan changed only the read side, so the ECO's netlist
       would also differ from the patched RTL at ``s_axi_bresp[0]``.
     - medium
     - The write decode and the ``s_axi_bresp`` logic are part of the
       change: a write to 0x080 to 0x09C answers SLVERR and changes nothing.
     - context_counts (writes to 0x080 and 0x09C answer SLVERR and change
       nothing, 0x0A0 answers DECERR); the ECO's equivalence proof
   * - E2
     - With an iteration-done held during a solve, the next pass starts when
       the set's last beat goes out, and its clear empties the live counts
       two core cycles later, at the edge that raises the "set out"
       interrupt. Firmware then reads 0 or the next pass's running count,
       while FAIL_MASK still shows the solved pass.
     - medium
     - 104 copy flops behind one clock gate are loaded with FAIL_MASK at the
       solve's end, and CTX_COUNT reads them. The ECO therefore adds
       registers, a clock gate and scan flops, and the frozen clock tree
       lists the new gate and its sinks as exceptions.
     - context_counts (a pass with an iteration-done held during its
       solve: every CTX_COUNT read after the set's interrupt equals the
       model's counts of the solved pass, and FAIL_MASK agrees)

Review of the compact derivative
--------------------------------

The plan of the compact derivative was reviewed in the same way, against the
requirements, the released specification, the layout settings and scripts
and the run records. The review recomputed the outline from release 1.0's
counted area (423 rows by 3,215 sites, 65.1%), the macro fits, the pin
windows, the tap rows, the clock, hold and scan structure and the run
times, and found five faults, all fixed in the plan before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the testbench locked for this job and the open items of a first
       layout in ``tb/pending``, a locked testbench without a pending list
       would allow only ``tool:`` rows there. A derivative miss such as
       ``npa-compact:ir`` would fail the lock, and with it the sign-off of
       release 1.0, release 1.1 and the derivative, in CI too.
     - high
     - The lock holds ``tb/pending`` with the one row ``*``, so the project
       may list any item while the testbench files stay locked.
     - the lock check of every sign-off run; with a derivative row in
       ``tb/pending`` the lock passes (run 12)
   * - C2
     - The grid places the M7 to M9 straps at a 21.6 um pitch from a fixed
       offset, so on the smaller core the last strap of one net ends
       differently near the north edge, and the drop grows with the square
       of an unfed band's width. The same power in 25% less cell area
       raises the local drop too.
     - medium
     - The top pitch follows the outline (19.44 um), and the drop is
       estimated at the first placed layout, with the M5 and M6 pitches
       chosen from the estimate.
     - the estimate in run 12 (21.6 and 19.44 um top pitch against release
       1.0); the sign-off's ir check of the derivative (run 13)
   * - C3
     - The banks and the LLR store are placed from the west edge and the
       matrix store from the east, so the whole width cut falls on the
       region east of the LLR store, which loses 28% of its free area
       against 18% in the west, while it holds the accumulator array, the
       solver and the register file.
     - medium
     - The cell area of each region is measured on release 1.0's placed
       layout, and the sample channel and the LLR store's gap are set so
       that west and east keep about the core's density.
     - the region table and the global-route congestion of the first
       floorplan (run 12, ``make region-area``, ``make congestion-map``)
   * - C4
     - Lying the LLR store down needs new code in the floorplan, its check,
       the pin channels and the clock tree's macro buffer, which the plan
       forbids, and a lying trial fails four floorplan checks.
     - medium
     - The store stands as in release 1.0. Scripts may gain settings for the
       derivative, each with a default that rebuilds releases 1.0 and 1.1
       exactly as before.
     - ``make release-compare`` in ``make signoff``: the release layouts,
       netlists, parasitics and views against the digests of run 11's
       (run 14)
   * - C5
     - The floorplan check holds the die to the frozen one and only reports
       utilization, so a netlist a little larger, or a die at 70%, passes.
     - low
     - The check gains the bound as a setting (64.5 to 65.5% for the
       derivative, 52.5 to 53.5% for the release), and it fails on a
       floorplan whose netlist is 2% larger.
     - ``make compact-check`` and ``make compact-utilization-selftest`` in
       CI, on the derivative's floorplan and placed layout

Review of the speed grade
-------------------------

The plan of the speed grade was reviewed in the same way, against the
requirements, the released specification, layout settings, constraints,
sign-off configurations and run records, with release 1.0's routed layout
timed at 800 ps (-68.9 ps, 1,217 failing endpoints). The review found no
fault in the port budgets, the scaled macro powers, the 1:2 crossings, scan
shift or the latency, and five faults, all fixed in the plan before
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An accumulate-loop path needs 68.9 ps off about 450 ps of logic, and
       SLVT is about 15% faster than LVT at SS, so every cell of such a
       path would have to be SLVT. Whole cones in SLVT would pass the 28%
       budget, since the accumulators, lanes and solver hold about 16,000,
       15,000 and 12,900 cells against about 13,800 unspent.
     - high
     - RTL changes that cost no target come first (the lanes rebalanced
       within the 11 cycles, one more multiplier stage in the solver).
       Then thresholds, with the SLVT share counted by unit after
       synthesis and at every stage, kept mainly for the accumulate loop.
     - the SLVT census by unit and stage (``make fast-unit-vt``, an own
       check of the grade, runs 15 and 16); the turnaround at LANES = 4 and
       2 on the grade's source (sign-off bench, ``make copy-sim-lanes2``)
   * - G2
     - ``norm_bits`` and the log2 step fail at 800 ps, but only the
       multipliers were allowed a stage. ``norm_bits`` comes from the
       accumulator array through an 8:1 select, mostly wire, which SLVT
       does not speed up.
     - medium
     - A solver step whose result is read at least two cycles later may
       take one more register at no cycle, with the same checks as the
       multiplier change.
     - the solver rows of the grade's stage report (run 15); the testbench,
       the solver unit bench and the sign-off's rtl, equiv and mutant
       checks on the patched copy (run 16)
   * - G3
     - Synthesis read LVT and RVT only, the excluded cells banned SLVT
       flops, and scan replacement mapped every flop to its LVT twin by
       name, so an SLVT flop came back LVT and repair could not swap it.
     - medium
     - The grade's overlay sets the synthesis thresholds and the excluded
       cells, and a new setting gives the scan twin's threshold (LVT as
       released, or the synthesized flop's). Each defaults to the
       release's behaviour.
     - ``make release-compare`` (releases 1.0 to 1.2 byte for byte, run
       17); the threshold census of the grade's flops (run 16)
   * - G4
     - The views copy the committed function-mode constraints, whose
       digests release-compare checks, so a period setting in them would
       fail the comparison, and a parent session without the setting would
       read 888.88 ps from the grade's copy. The comparison had no digests
       of release 1.2.
     - medium
     - The grade has its own function-mode constraints, differing only in
       the two clock lines, and the shift constraints are shared. Release
       1.2's digests come from run 14's build folder.
     - ``make release-compare`` over releases 1.0, 1.1 and 1.2; the sdc
       check of the grade's sign-off (runs 16 and 17)
   * - G5
     - The locked limits hold the clocks at 0.8 and 1.6 ns, so a layout
       closed at a slower period fails the sdc check under ``npa-fast``,
       and a looser limits file would ease a locked target.
     - low
     - On a miss, ``signoff/pending`` lists the setup WNS at 800 ps, the
       period that it implies and its cause, and the views are built at
       800 and 1,600 ps from the best routed database.
     - the grade's sign-off report (run 16: met, nothing pending)

Review of the spare cells
-------------------------

The plan of the spare cells was reviewed in the same way, against the
requirements, the released specification, layout settings, scan stitching,
floorplan check, the run records of ECO 1 and of hold repair, and the
sign-off's notes on spares and metal-only ECOs. It found four faults, all
fixed in the plan before layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Groups of one flop and eleven gates could not serve a change of the
       kind the project has made, and nothing tested them against one. ECO
       1 placed 105 flops, 106 NOR2, 52 AOI22, 17 AND4 and 12 AND3 in one
       2,340 um2 window, about twelve groups, and a copy held through its
       own AOI22 at the far end of clk_core's skew needed about 28 ps of
       hold delay.
     - high
     - The specification names the class of change served (30 gates and 8
       flops in any 40 um window, 60 gates and 16 flops in the register
       file or the solver's control), adds register groups of four flops
       with their AOI22, AND3 and AND4 and a delay cell in every logic
       group, and says that a change of ECO 1's size needs new base layers.
       A scripted rehearsal maps a reference change of the class onto the
       free spares of the final layout.
     - ``make spare-rehearsal`` and ``spare-rehearsal-selftest`` on the
       final layout (run 19)
   * - P2
     - Spares created before the register copies broke the copy rule, the
       copies' proof and the census. A copy placed at the centre of its
       loads could land on a group, the proof stopped on scan flops found
       neither before the copies nor in the clone list, and stitching, the
       scan-enable tree and the clock tree rewire each spare flop, so a
       census of unchanged connections failed after stitching.
     - medium
     - The spare stage runs after the copies and before stitching and keeps
       clear of the copies' places. The copies' proof takes the netlist
       after the spare stage against a golden netlist given the same spares
       by script. The census compares cells, types, places and tie nets,
       open outputs, and traces each spare flop's pins through buffers and
       delay cells to its chain neighbours, scan_en and the tree.
     - ``make spare-census`` at every stage from the spare stage on, with
       its self-test; ``spare-equiv-clones`` and its self-test, which joins
       a spare's output and a spare flop's data input to the design (runs
       19 and 20, and CI)
   * - P3
     - A group of the first mix takes 1.458 um2, so 100 groups are 1.65%
       of release 1.1's cell area rather than 1.2%. With an upper bound of
       55.0% at the floorplan, a netlist grown 2% by the self-test reads
       53.98% and passes.
     - low
     - The floorplan check reads the floorplan, before any spare exists,
       and keeps the release's bound of 52.5 to 53.5%. The spare area
       (about 2.5%) and the utilization with spares are reported at
       placement.
     - ``make spare-check`` and the utilization self-test in ``make
       spare-checks-selftest`` (run 19)
   * - P4
     - Spares are created after global placement, so a CI run through
       global placement checks no spare. A spare whose output the stage
       joined to a functional net would pass CI and the early sign-off.
     - medium
     - CI builds this level through detailed placement and runs the spare
       stage's proof, the census, the placed check, the floorplan check,
       the proof of the globally placed netlist and the early sign-off of
       the placed layout.
     - CI on every landing (``tests/ci.sh``, the spare lane)

Review of the metal-only ECO
----------------------------

The plan of ECO 2 (release 1.5) was reviewed in the same way, against the
requirements, the spare plan, the interface document, the register file
and control RTL, the spare stage, its mix, the rehearsal and its change
format, the spare census, the Makefile's ECO, derivative, speed-grade and
spare rules, CI, the run records of ECO 1 and the spare cells, and the
sign-off's notes on frozen layouts, equivalence, early sign-off and ECOs.
It found five faults, all fixed in the plan. The register behaviour itself
(read after write, the quiet time around both resets, SLVERR in core
reset, an event in the clear's cycle), the spare flops' count and the
bound on rerouted nets held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The release 1.1 copy applies every ``eco/*.patch``, so patches named
       ``eco/irq_ack_*.patch`` would join ECO 1's. Release 1.1's
       equivalence reference would then be synthesized with the
       acknowledge while its layout has none (unequal at
       ``s_axi_bresp[1]``, ``s_axi_rdata[8]``, ``irq_status``), its bench
       would expect OKAY where the netlist answers SLVERR, releases 1.2 to
       1.4 would be synthesized from the changed copy, and the ECO's start
       database would already hold the change.
     - high
     - ECO 2's patches and mapping stand in ``eco/irq_ack/``, which the
       wildcard does not reach. Only this level's copy applies them, after
       ECO 1's patches.
     - ``make release-compare`` over releases 1.0 to 1.4 and the sign-off
       of ``npa-eco`` in ``make signoff`` (run 23)
   * - M2
     - The rehearsal's change format holds one clock and one window, and
       skips a spare flop of another clock. The toggle is on clk_reg and
       its copies on clk_core: as one change on clk_reg, the copies take
       clk_reg spares and the equivalence check's clock item fails; as two
       changes, the core side cannot name the toggle's net, which exists
       only once the stage has chosen its spare.
     - high
     - The mapping format gives each flop its own clock, and a net of the
       change is shared by the whole file.
     - The stage on release 1.4's final database and the equivalence check
       of ``npa-metal`` (runs 22 and 23)
   * - M3
     - CI ran the early sign-off for npa, compact, fast and spare only, not
       for release 1.1's level, and the plan added only the function
       sign-off for the new level. A constraint that breaks either level
       would pass CI and be found in ``make signoff``.
     - medium
     - CI runs the early sign-off of ``npa-metal`` and of ``npa-eco`` on
       their synthesized netlists.
     - CI on every landing (``tests/ci.sh``, the ECO 1 and metal lanes)
   * - M4
     - Cutting a used spare's input from ``spare_<group>_low`` lifts
       ``dont_touch`` from that net, which still ties the group's unused
       cells. The census lists every tie net without ``dont_touch`` and
       fails, on 20 to 30 nets for a change drawn from 10 to 15 groups.
     - medium
     - The stage sets ``dont_touch`` again on each tie net after the edit,
       and the census on the ECO's layout exempts only the listed used
       cells.
     - ``make metal-census`` on the final layout of ``npa-metal`` and its
       self-test in ``make metal-checks-selftest`` (runs 22 and 23)
   * - M5
     - A write of 0x0 with WSTRB 0xE while the core is in reset was OKAY by
       the register table's rule and SLVERR by the core-reset rule, and the
       RTL answers an empty CMD write in core reset with SLVERR although the
       interface document promised OKAY for it. A testbench written from
       the document could pick the other answer and fail on the netlists.
     - low
     - Core reset takes precedence over every OKAY case of an IRQ_STATUS
       write, and the interface document says the same of CMD.
     - The core-reset cases of the bench (``+test=core_reset``) on RTL and
       both netlists (runs 22 and 23)

Review of the memory derivative
-------------------------------

The plan of the memory derivative (release 1.6) was reviewed in the same
way, against the requirements, the release's floorplan, pin list, clock
tree, region and congestion scripts, the spare stage and its reach check,
the ECO levels' copy rules, the sign-off configurations, the kit's macro
views and the sign-off's notes on frozen layouts, design and power. It
found five faults, and a sixth was found afterwards from release 1.5's
sign-off figures and the fakeram Liberty; all six are fixed in the plan.
The macro areas, the bank and store widths, the M5 straps over each slice,
13.0 mW of macro power and 1.68 mW of macro leakage held on recomputation.
One figure moved: the inner channels' end taps raise starting utilization
to about 53.5%.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A DEF start of the ``[frozen]`` check is read with the kit's cell
       views and the configuration's own macros, the slices and the matrix
       store. Release 1.5's final DEF holds four fakeram_256x64 and a
       fakeram_256x128, so reading it stops at a missing master and the
       derivative cannot pass.
     - high
     - The start is a database that carries its masters: release 1.5's
       final layout, which ``make mem32-frozen-start`` writes as a database
       from its DEF, because sign-off reads no database of the router's.
     - The sign-off of ``npa-mem32``, ``[frozen]`` with ports, pins, pin
       order and outline (runs 25 and 26)
   * - D2
     - The ECO levels' copy rule rewrites the files, bench and model of
       ``design.json`` but keeps its macro list, so the design check fails
       a macro of the RTL that the list lacks; a power table that names
       fakeram_256x64 stops the power and drop checks on a layout without
       it.
     - high
     - The copy's ``design.json`` lists ``fakeram7_256x32`` and
       ``fakeram7_128x64``; the locked limits' power table names only these
       two, at 1.0 mW each.
     - CI's function sign-off of ``npa-mem32`` (lock, design, bench,
       coverage, mutants) and the sign-off's power and drop checks (runs 25
       and 26)
   * - D3
     - A west slice's pins face a 3.24 um soft-blocked inner channel, where
       a 5.6 um logic group cannot stand. A hold buffer on a slice's write
       data in that channel stands about 22 um from every grid group, past
       the 20 um reach, so the reach check fails and a metal-only fix on
       those paths finds no spare.
     - medium
     - The spare stage puts groups of the narrow kinds (flop, NAND2, NOR2,
       inverter, buffer, delay cell, ties) in each inner channel, three a
       channel.
     - The reach check and the census on the derivative's final layout in
       ``make mem32-own-checks`` (runs 25 and 26), the census in CI
   * - D4
     - Spares are added after the register copies, after global placement,
       so a lane through global placement proves and early-signs-off a
       netlist without them; a spare output joined to a functional net
       would first show in ``make signoff``.
     - medium
     - The derivative has a lane like the spare level's, through detailed
       placement, with the proof of the copies and spares and its
       self-test, the placed check, the census with its self-test and the
       early sign-off of the placed layout.
     - CI on every landing (the ``mem32_flow`` lane of ``tests/ci.sh``)
   * - D5
     - ``flow/region_area.tcl`` takes the fakeram_256x128 and stops on the
       derivative; the congestion map names a pin edge by the instance's
       first name (``u_llr`` for all four slices); the floorplan check's
       north-edge verdict, applied to each LLR slice, fails the lower pair,
       44 um below the core top.
     - low
     - Every script that found a macro by its master finds a memory by its
       wrapper's instance; the north-edge verdict takes the store's
       bounding box, and the map names each slice's pin edge.
     - The floorplan check, the region areas and the congestion map at
       the derivative's trials (run 24); ``make release-compare`` for
       releases 1.0 to 1.5 (run 26)
   * - D6
     - The models charge 1.345 pJ on each clock edge whatever ``ce_in``,
       about 3.0 mW a macro at 1.125 GHz. Release 1.5 clocks its six macros
       without a gate, and thirteen slices clocked the same way add about
       21 mW of clock-pin power.
     - medium
     - Each derivative wrapper gates its slices' clock with the access
       enable through one clock gate; the release's wrappers stay as they
       are.
     - The workload power of ``npa-mem32`` with its macro part beside
       release 1.5's, and the equivalence checks, which take the clock
       gate as an enable (runs 25 and 26)

Review of the power recovery
----------------------------

The plan of the power recovery (release 1.7) was reviewed against the
requirements, the release's wrappers, clock gate and enable logic, the
memory derivative's gated wrappers with its trials and sign-off record,
the clock-tree script, the placed check, the locked limits and the
sign-off's notes on limits, checks and timing. It found three faults in
the plan, one in its schedule and two wrong statements, all fixed there.
The clock-pin energy (3.03 mW a memory, 18.2 mW for six), the gated
figure, the saving, function at reset and power-up, scan shift, hold at
FF, the outline and the static drop held on recomputation. The matrix
store's access rate, which the plan had left open, was measured before
any layout (run 27: 3.6%).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Before the trees a released memory's clock net is ``clk_core``, which
       reaches every flop and leans the placed check's pin-side verdict its
       way; behind its own gate the net holds one cell. Run 24 saw bank B
       fail on release 1.0's placement without the clock net, so bank B or
       the LLR store facing east could fail the check, in CI too.
     - medium
     - The first trial runs through the placed check; a memory that fails
       faces west at the same place, as release 1.6 faces its slices, and
       the view comparison shows whether the abstract changes.
     - The placed check of the first trial (run 28: all six pass facing as
       release 1.4, bank B's 142 and the LLR store's 268 connected cells
       east), of the final layout in ``make lp-own-checks``, and of CI's
       ``lp_flow`` lane
   * - L2
     - A gate and its clock buffer stand about 74 ps at SS before the
       memory pin, which is 25 to 33 ps before the flops' mean, so a gate's
       clock pin is about 107 ps early; skew taken over such pins would
       exceed 80 ps whatever the tree.
     - medium
     - Insertion and skew are taken over the sinks, the six memory clock
       pins included; a gate's clock pin is judged by its gating checks.
     - The project's clock report on the final layout (``make
       lp-check-clocks``) and the sign-off's clock checks (run 28)
   * - L3
     - The memory derivative's function sign-off and lane took CI from 716
       to 1,120 s at ``CI_JOBS=4``; the same pair again gives about 1,320 to
       1,520 s.
     - medium
     - CI is timed on a clean clone before landing; a released level's
       function sign-off, whose inputs no job edits, may move to ``make
       signoff`` with the README naming it, while the flow lanes stay.
     - CI on a clean clone of 74a9a4b, alone: 73 passed in 1,227 s, with
       the memory derivative's function sign-off moved to ``make signoff``
       (README, CI)
   * - L4
     - With ideal clocks at placement the gate's clock pin and the
       launching flops share an edge; after the trees the gate's clock is
       about 107 ps early, so a gating check read at placement overstates
       its slack by that much.
     - low
     - The six gating checks and the memories' ``ce_in`` paths are read in
       the stage report after the clock trees and at the sign-off at SS.
     - The stage report's gate table after the trees and on the final
       layout (run 28), and the sign-off's setup at SS (run 28)
   * - L5
     - The plan split leakage 0.80 / 0.05 mW where run 25 gives 0.77 mW of
       memories in 0.87 mW, and called the enables one gate after a flop,
       where both are two.
     - low
     - Both sentences corrected; the conclusions stand.
     - None needed; the power parts of run 28 give the leakage split
