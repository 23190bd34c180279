Patina-NPA releases
===================

Port mends
----------

Four faults at the ports lie in logic that every release shares, and
releases 1.0 to 1.7 carry all four:

1. A marked beat (``smp_first``) decided in the cycle after the engine
   decides an ARM is judged by the window before the ARM, though the engine
   already takes the window as ARMED in that cycle: from EMPTY or FULL the
   beat is refused, and the 1,023 beats after it too; from CAPTURING it is
   written into the old capture.
2. A store access while the engine holds the store (SOLVE, OUTPUT, RESEND)
   waits until the engine releases it, which with ``mtx_ready`` held low is
   without bound, and the slave serves nothing else meanwhile.
3. A read whose ARVALID falls at the edge at which ARREADY is first
   sampled high, as when the master enters reset there, is still answered;
   an address or data of a write dropped that way still counts as taken.
4. A high-half store write whose core reset is first sampled low at the
   fifth clk_core edge after its handshake answers SLVERR, yet writes the
   word.

Releases 1.7.1, 1.6.1 and 1.3.1 mend all four in the power recovery, the
memory derivative and the speed grade, each a new layout of its release's
source with one patch, ``portfix/rtl.patch``. The sample port judges the
beat of that cycle by the ARMED window; a store access behind the engine is
refused at once with SLVERR, data 0 and no effect, so every store access is
answered by the fifth clk_reg edge after its handshake; an address, data or
read address counts as taken only when its valid is high at the handshake
edge; and the register file answers a store access as the core decided it,
served or refused. Function, registers, ID, latency and turnaround are
otherwise the releases' own. The interface document gives the mended
behaviour; ``tb/npa_port_tb.sv`` checks each fault cycle by cycle, and
``make port-benches`` finds every one of its runs failing on releases 1.0
to 1.7 and passing on releases 1.7.1, 1.6.1 and 1.3.1 (run 31). The
frozen sources of the earlier releases stay as they are, and ``make
release-compare`` finds releases 1.0 to 1.7 identical to the runs that
released them (run 31).

Release 1.7.1
-------------

Release 1.7.1 is release 1.7 with the port mends: its copy
(``build/npa_lpfix/src``) is release 1.7's with ``portfix/rtl.patch``
applied last, laid out again with release 1.7's settings and three more in
``flow/lpfix.mk``: each memory's clock gate is moved beside its clock pin
after stitching, the cells that global placement leaves over a memory are
moved beside it before the spare stage, and the floorplan check's
utilization bound is 52.5 to 54.0% (53.53% at the start). The memories
stand at release 1.4's places and face as there, the gates 1.7 to 2.5 um
from their clock pins, with 102 logic and 24 register spare groups.

The layout is signed off by ``signoff/npa_lpfix.toml`` (run name
``npa-lpfix``) with release 1.7's locked limits and a ``[frozen]`` table
that keeps release 1.7's ports, pin shapes, pin order and outline: SIGNOFF
PASS, setup +58.7 ps at SS, hold +12.7 ps at FF, 0.92% static drop and
31.86 mW on the workload against the goal of 34.0 mW (run 31; release 1.7:
+29.7 ps, +12.6 ps, 0.97%, 31.41 mW, run 28). Its abstract and constraints are
release 1.7's byte for byte; its timing views are those of a new layout
(the integration notes).

Known weaknesses of release 1.7.1, beyond those of release 1.7:

- The ECO rehearsal's class fails: 5 windows of 40 um hold 7 free spare
  flops against the class's 8. Two flops of the spare grid's column at x =
  142 um stand about 3 um east of their grid places, out of windows whose
  other flops stand in the next two columns, 13.28 um apart. Every change
  of the rehearsal still maps onto free spares, with setup +97.1 ps at SS
  and hold +16.6 ps at FF (run 33). The miss is listed
  (``tests/listed_misses.txt``), so ``make signoff`` ends OPEN, not PASS.
- SLVT cells are 13.5% of the cells (5.0% in release 1.7), within the 28%
  budget.
- Line coverage on the locked bench is 99.7%: the refusal and the dropped
  valid are exercised by the port bench alone.

Release 1.6.1
-------------

Release 1.6.1 is release 1.6 with the port mends: its copy
(``build/npa_mem32fix/src``) is release 1.6's with ``portfix/rtl.patch``
applied last, laid out again with release 1.6's settings
(``flow/mem32fix.mk``). It is signed off by ``signoff/npa_mem32fix.toml``
(run name ``npa-mem32fix``) with release 1.6's locked limits and a
``[frozen]`` table against release 1.6's final layout: SIGNOFF PASS, setup
+25.2 ps at SS, hold +12.9 ps at FF, 1.46% static drop, 47.40 mW on the
workload (run 31; release 1.6: +22.0 ps, +12.9 ps, 1.47%, 47.57 mW, run
25). Its
sign-off draw keeps mutant 33 (bit 7 of TAP_A stuck at 0 in the lanes),
which no locked case can catch since none has a negative main tap; the sign
case (``tests/cases_sign``) fails on it and passes on every mended copy.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with the port mends: its copy
(``build/npa_fastfix/src``) is release 1.3's with ``portfix/rtl.patch``
applied last, laid out again with release 1.3's settings at 800 ps
(``flow/fastfix.mk``). It is signed off by ``signoff/npa_fastfix.toml``
(run name ``npa-fastfix``) with release 1.3's locked limits and a
``[frozen]`` table against release 1.3's final layout: SIGNOFF PASS, setup
+22.8 ps at SS, hold +12.7 ps at FF, 1.53% static drop, 47.27 mW on the
workload (run 31; release 1.3: +28.4 ps, +13.0 ps, 1.53%, 47.38 mW, run
16). As release
1.3, it has release 1.1's function: IRQ_STATUS is read-only and ID reads
version 2.

Releases 1.7.1, 1.6.1 and 1.3.1 were built, signed off, checked and handed
off in the working build folder (run 31), and built and signed off again
in a clean clone of a8efdf3 (run 32): SIGNOFF PASS for all three with the
record check 16 of 16, and layouts and views equal to run 31's. Their
release commit is f108aaf, tagged ``v1.7.1``, ``v1.6.1`` and ``v1.3.1``.
No clean ``make signoff`` over all eleven levels was run; the README says
what stands in for it.

Release 1.7
-----------

Release 1.7 is the power recovery: release 1.5's function, interface,
clocks, latency, outline, pins and memory instances, with each memory's
clock gated by its access enable, in release 1.4's floorplan with its
spare cells. The wrappers in ``lp/`` keep the release's module names and
ports; in each, ``u_clock_gate`` clocks ``u_macro`` from ``clk`` and
``enable`` with its test enable tied low, and ``ce_in`` keeps the enable.
Its copy (``build/npa_lp/src``) applies ECO 1's and ECO 2's patches to the
release files and puts the wrappers in place of the release's;
``flow/lp.mk`` holds its settings, on the spare level's. Every memory
stands at its release 1.4 place and faces as there; each gate stands 1.8
to 6.5 um from its memory's clock pin.

The layout is signed off by ``signoff/npa_lp.toml`` (run name ``npa-lp``)
with its locked limits, which add a workload power goal of 34.0 mW, and a
``[frozen]`` table that keeps release 1.5's ports, pin shapes, pin order
and outline with no exception: SIGNOFF PASS, 31.41 mW on the workload
(42.79 mW in release 1.5), of which the memories' clock and data pins
draw 7.07 mW (18.22 mW); setup +29.7 ps at SS, hold +12.6 ps at FF, 0.97%
static drop (run 28). The project's own checks pass on it. Its abstract
and constraints are release 1.5's byte for byte; its timing views are
those of a new layout (the integration notes).

The release commit is 37f94a5, tagged ``v1.7``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 29, 127 minutes on
8 threads) built and signed off releases 1.0 to 1.6 and this layout, ran
the own checks of each, built each set of views and compared releases 1.0
to 1.6 with runs 11, 14, 17, 20, 23 and 26: SIGNOFF PASS for all eight,
with every recorded figure equal to runs 08, 10, 13, 16, 19, 22, 25 and
28, and every compared file of releases 1.0 to 1.6 identical. Releases 1.0
to 1.6 are therefore unchanged by the shared scripts' new settings.

Known weaknesses of release 1.7, beyond those of the earlier releases:

- The 1,587 ungated functional flops draw 2.12 mW; the 750 or so with an
  enable could be gated, by gates in the release RTL or inferred by
  synthesis with their test enables on ``scan_en``. Neither was tried.
- The rehearsal's accumulator change reads -34.3 ps of setup at SS on this
  layout (+48.4 ps on release 1.4); the rehearsal judges places, not this
  timing.
- 102 logic spare groups against release 1.4's 104, as the grid skips
  points in rows that the placer leaves empty.
- The memories' power and leakage are the fakeram models' figures.

Release 1.6
-----------

Release 1.6 is the memory derivative: release 1.5's function, interface,
clocks, pins, outline and targets, with the four sample banks and the LLR
store built of 256x32 slices from the kit's fakeram7 family (eight for the
banks, four for the store; the matrix store stays), so that a product that
takes its memories from that family can use the block in place of release
1.5. Each bank's and the store's slices share one clock gate, which clocks
them only in cycles with an access. The derivative's wrappers stand in
``mem32/``; its copy (``build/npa_mem32/src``) applies ECO 1's and ECO 2's
patches to the release files and puts the wrappers in place of the
release's; ``flow/mem32.mk`` holds its settings. It is a new layout from
RTL: reader A's slices face east as the release's banks, reader B's and the
LLR store's face west, toward the logic that they talk to, and the pins
stay at release 1.5's places. It carries release 1.4's spare cells and
three groups of the narrow kinds in each inner pin channel, all free.
Releases 1.0 to 1.5 are unchanged and still build and sign off, and ``make
release-compare`` finds them identical to runs 11, 14, 17, 20 and 23.

The layout is signed off by ``signoff/npa_mem32.toml`` (run name
``npa-mem32``) with its locked limits, whose power table holds the two
masters at 1.0 mW each, and a ``[frozen]`` table that keeps release 1.5's
ports, pin shapes, pin order and outline with no exception: SIGNOFF PASS,
setup +22.0 ps at SS, hold +12.9 ps at FF, 1.47% static drop with 13.0 mW
of memories, 47.57 mW on the workload, of which 33.02 mW is the memories'
part (run 25). The project's own checks pass on it, among them the clocks
on every sink with the 13 memory clock pins and the spare census and
reach. Its abstract and constraints are release 1.5's byte for byte; its
timing views are those of a new layout (the integration notes).

The release commit is 544e19c, tagged ``v1.6``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 26, 104 minutes on
8 threads) built and signed off releases 1.0 to 1.5 and this layout, ran
the own checks of each, built each set of views and compared the releases
with runs 11, 14, 17, 20 and 23: SIGNOFF PASS for all seven, with every
recorded figure equal to runs 08, 10, 13, 16, 19, 22 and 25, and every
compared file of releases 1.0 to 1.5 identical.

Known weaknesses of release 1.6, beyond those of the earlier releases:

- Its setup margin at SS is 5.9 ps below release 1.5's, and it needs 3,918
  hold buffers (3,697 in release 1.5).
- The memories' leakage (1.68 mW) and power are the fakeram models'
  figures, not a silicon memory's.
- The rehearsal of metal-only changes was not run on its spares; the
  channel groups hold only the narrow kinds, so a change at a slice's pins
  that needs an AOI22, AO21, AND3 or XOR2 takes it from the grid.

Release 1.5
-----------

Release 1.5 makes IRQ_STATUS write-one-to-clear. A write to it (0x020)
with WSTRB[0] set clears each of bits [2:0] written as 1 and is answered
OKAY; bits written as 0, bits [31:3] and a write with WSTRB[0] clear change
nothing and are answered OKAY; in core reset such a write is answered
SLVERR and changes nothing, whatever its data, as a CMD write is. The
acknowledge reaches the core as one pulse, like a command, and an event of
a bit in the clear's cycle leaves the bit set. ID reads version 3. CLEAR,
the counters, IRQ_ENABLE, the ports, clocks, latency and turnaround are
release 1.4's. The interface document gives the cycle counts: the bits
clear at the third clk_core edge after the clk_reg edge that raises BVALID,
a read accepted after the response sees them cleared, and ``irq`` is low
from the third clk_reg edge after that edge when no enabled bit is left.

The change is made on release 1.4's routed layout in the metal and via
layers only, by rewiring 36 of its spare cells (4 flops and 32 gates in 12
groups), so that a part built from release 1.4's base layers can take it.
No cell is added, removed, moved or resized, fill included; 96 nets are
routed again, and the GDS differs from release 1.4's on M2 to M7 and V1 to
V6 alone. The RTL and testbench patches stand in ``eco/irq_ack/``, applied
after ECO 1's to this level's copy only; the mapping onto spares is
``eco/irq_ack/spares.txt`` and the stage ``flow/eco_metal.tcl``, which
starts from release 1.4's final database as make rebuilds it. Releases 1.0
to 1.4 are unchanged and still build and sign off, and ``make
release-compare`` finds them identical to runs 11, 14, 17 and 20.

The layout is signed off by ``signoff/npa_metal.toml`` (run name
``npa-metal``) with the locked limits of releases 1.0 and 1.1 and a
``[frozen]`` table that keeps release 1.4's ports, pins, pin order,
outline, base layers and clock tree with no exception: SIGNOFF PASS, setup
+27.9 ps at SS, hold +11.3 ps at FF, 1.38% static drop and 42.79 mW on the
workload, the ECO's netlist proved equal to the patched RTL (run 22). The
new paths have +227.0 ps of setup at SS and +22.8 ps of hold at FF. The
project's own checks pass on it, among them the spare census with the
used spares listed and every other spare tied and open, and the mask list.
Its abstract and constraints are release 1.4's byte for byte; the timing
views move by at most 16.5 ps.

The release commit is 42ae379, tagged ``v1.5``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 23, 82 minutes on 8
threads) built and signed off releases 1.0 to 1.4 and this layout, ran the
own checks of each, built each set of views and compared the releases with
runs 11, 14, 17 and 20: SIGNOFF PASS for all six, with every recorded figure
equal to runs 08, 10, 13, 16, 19 and 22, and every compared file of
releases 1.0 to 1.4 identical.

Its sign-off configuration now waits twice the sign-off's time-outs
(``patience = 2``, commit 166f329): on a slower machine its equivalence
check ran out of time on the lanes' partial products and left 80 registers
undecided (run 34); with it, SIGNOFF PASS and every recorded figure as
before (run 35). The layout and limits are as released.

Known weaknesses of release 1.5, beyond those of the earlier releases:

- The sign-off's mutant draw took none of the acknowledge's statements;
  a hand-written list of 11 mutants of them is caught by the bench.
- The register file's and control's spares are partly spent: 32 gates in
  one 40 um window, within the register file's class of 60 but above the
  30 of any window.
- The ECO's netlist was not simulated with delays.

Release 1.4
-----------

Release 1.4 carries spare cells for metal-only ECOs: release 1.1's
function, interface, clocks, pins, outline and 11-cycle latency in a new
layout of release 1.1's source, with 104 logic groups on a 13.3 um grid and
24 register groups in the register file and the solver's control. A logic
group holds a scan flop and twelve gates (NAND2, NOR2, AOI22, AO21, AND3,
XOR2, inverters, a buffer and a delay cell), a register group four scan
flops with their AOI22, two NOR2, an AND4 and an inverter, each group with
its own TIEHI and TIELO. Every spare input is tied and every output open;
the spare flops are ungated sinks of the clock trees and sit in the scan
chains. In all, 200 flops, 1,440 gates and 256 tie cells, 2.55% of the cell
area. A fix of up to 30 gates and 8 flops in any 40 um window, or 60 gates
and 16 flops in the register file or the solver's control, can then be
made in metal alone; a change of ECO 1's size needs new base layers.

The spare stage runs after the copies of the distribution registers and
before scan stitching, in the release flow with an overlay of the release
settings (``flow/spare.mk``), in ``build/npa_spare``. Releases 1.0 to 1.3
are unchanged and still build and sign off: every new setting defaults to
no spares, and ``make release-compare`` finds their layouts, netlists,
parasitics and views identical to runs 11, 14 and 17.

The layout is signed off by ``signoff/npa_spare.toml`` (run name
``npa-spare``) with the locked limits of releases 1.0 and 1.1: SIGNOFF
PASS, setup +27.9 ps at SS, hold +11.3 ps at FF, 1.38% static drop and
42.79 mW on the workload (run 19). The project's own checks pass on it,
among them the spare census at every stage, the reach (every cell within
16.1 um of a logic group, every flop within 18.7 um of a spare flop of its
clock) and the ECO rehearsal, which maps a 16-bit register with its decode,
read-back and status bit onto the register file's spares and an 8-bit
register with an 8-input compare onto the accumulator array's, and times
them at SS and FF. Its abstract is release 1.1's byte for byte, and its
timing views, constraints and report are in ``build/npa_spare/7_handoff/``;
the integration notes say what the parent sees differ.

The release commit is b169ca3, tagged ``v1.4``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 20, 77 minutes on 8
threads, beside a CI run for its first 16) built and signed off releases
1.0 to 1.3 and this layout, ran the own checks of each, built each set of
views and compared the releases with runs 11, 14 and 17: SIGNOFF PASS for
all five, with every recorded figure equal to runs 08, 10, 13, 16 and 19,
and every compared file of releases 1.0 to 1.3 identical.

Known weaknesses of release 1.4, beyond those of the earlier releases:

- The 200 ungated spare flops add 0.39 mW of clock power (9.7% of the
  clock network's), and 430 hold buffers more than release 1.1's, mostly
  at their scan inputs.
- The rehearsal's new nets are estimated from their places, only the
  function mode is timed, and its functions are not simulated.
- Timing repair may size a spare flop; two are SDFHx2.

Release 1.3
-----------

Release 1.3 adds the speed grade: release 1.1's function, interface, pins,
outline and 11-cycle latency, closed with clk_core at 800 ps (1.25 GHz) and
clk_reg at 1,600 ps, for a faster drive family. The port budgets keep
their absolute values. It is a new layout of release 1.1's source with the
grade's RTL patch (``fast/``), built by the release flow in
``build/npa_fast`` with an overlay of the release settings
(``flow/fast.mk``) and its own function-mode constraints
(``constraints/func_fast.sdc``, which differ from the release's only in
the two clock lines). Releases 1.0, 1.1 and 1.2 are unchanged and still
build and sign off: every new setting defaults to the release's, and
``make release-compare`` finds their layouts, netlists, parasitics and
views identical to run 11's and run 14's.

The RTL patch keeps the stage plan. The solver's multipliers take one more
stage, the normalization and the log-determinant's sum take a register
where their results are read later, and each lane hands its ideal signal
from id to nz in carry-save form. A solve takes one cycle more: the
turnaround is 1,237 cycles at LANES = 4 and 2,261 at LANES = 2. Synthesis
may take SLVT cells and flops, and the scan twins keep the synthesized
threshold; 11.1% of the cells are SLVT, most of them in the accumulators.

The grade is signed off by ``signoff/npa_fast.toml`` (run name
``npa-fast``) with its locked limits: SIGNOFF PASS, setup +28.4 ps at SS,
hold +13.0 ps at FF, 1.53% static drop and 47.38 mW on the workload (run
16). The project's own checks pass on it, with the floorplan check's
utilization bound at 52.5 to 56.0% (54.32%). Its abstract is release
1.1's byte for byte, and its timing views, constraints and report are in
``build/npa_fast/7_handoff/``; the integration notes say what the parent
sees differ. The specification's section on the speed grade gives the
release's timing at 800 ps and each change with the paths that called for
it, run 15 records the trials and run 16 compares the grade with release
1.1.

The release commit is 6c63f01, tagged ``v1.3``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 17, 68 minutes on 8
threads beside a CI run) built and signed off releases 1.0, 1.1 and 1.2 and
the grade, ran the own checks of each, built each set of views and
compared the releases with runs 11 and 14: SIGNOFF PASS for all four, with
every recorded figure equal to runs 08, 10, 13 and 16, all 32 files of
releases 1.0 and 1.1 identical to run 11's and all 16 of release 1.2
identical to run 14's.

Known weaknesses of release 1.3, beyond those of the earlier releases:

- The grade needs 3,789 hold buffers (3,267 in release 1.1), and its SLVT
  cells raise leakage by 7%.
- The flow's final report reads setup 7.9 ps below sign-off's on the
  grade (+20.5 against +28.4 ps; 6.3 ps on release 1.1), so the flow's
  own figure has the smaller margin.
- Four control mutants of the sign-off's draw survive the locked
  testbench and rest on proofs (``tb/README.rst``).
- The lanes' own products, which set the id and pr stages' slack, are as
  released; only their neighbours' work moved.

Release 1.2
-----------

Release 1.2 adds the compact derivative: release 1.1's function, clocks,
ports, registers and targets in a 177.930 um by 118.530 um outline (21,090
um2, 17.7% less die than release 1.1) at 65.11% starting utilization, for a
drive SoC with a smaller slot. It is a new layout of release 1.1's source,
built by the release flow in ``build/npa_compact`` with an overlay of the
release settings (``flow/compact.mk``): the outline, the sample channel
(18.9 um), the gap to the LLR store (18.9 um) and its distance below the
north edge (its halo), the pins in release 1.1's order moved with their
windows, and a top grid pitch of 19.44 um. Releases 1.0 and 1.1 are
unchanged and still build and sign off: every new setting defaults to the
release's, and ``make release-compare`` finds their layouts, netlists,
parasitics and views identical to run 11's.

The derivative is signed off by ``signoff/npa_compact.toml`` (run name
``npa-compact``) with its locked limits, which are the release's with the
derivative's outline goal (20,900 to 21,300 um2) in place of the frozen
release outline: SIGNOFF PASS, setup +24.7 ps at SS, hold +13.0 ps at FF,
1.39% static drop and 42.31 mW on the workload (run 13). The project's own
checks pass on it, including the floorplan check's new utilization bound
(64.5 to 65.5%). Its views are in ``build/npa_compact/7_handoff/``, and the
integration notes say what the parent sees differ from release 1.1. The
specification's section on the derivative derives the outline and the
macro positions, run 12 records the trials at placement and global route,
and run 13 compares the derivative with release 1.1.

The release commit is aad4eaa, tagged ``v1.2``. ``make signoff`` in a clean
clone of it with an empty ``build/`` folder (run 14, 32 minutes on 8
threads) built and signed off release 1.0, the ECO of release 1.1 and the
derivative, ran the own checks of each, built each set of views and
compared the releases with run 11's: SIGNOFF PASS for all three, with every
recorded figure equal to runs 08, 10 and 13, and all 32 release files
identical to run 11's.

The eleven mutants of release 1.1's extra draws (seeds 1, 2 and 4) that
rested on arguments are now proved to change nothing that the ports show
after a reset (``make mutant-proofs-extra``, in CI; the testbench README
gives each claim and what it assumes).

Known weaknesses of release 1.2, beyond those of releases 1.1 and 1.0:

- The derivative needed 3,699 hold buffers (3,267 in release 1.1) and 3.5%
  more wire; its tightest global-route window reads 93% of what detailed
  routing can fill (87% in release 1.0), at the LLR store's west edge, where
  lane products cross over the store on M6.
- Its clk_reg minimum period in the SS view is 1,094.8 ps (914.7 ps in
  release 1.1), against a 1,777.8 ps period.
- The static-drop estimate that chose the grid compares layouts only; it
  read between 2.6% and 4.5% on trial layouts, and the sign-off's 1.39% is
  the figure.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO: the eight context
counts N_c of the last solve are readable at CTX_COUNT0 to CTX_COUNT7
(0x080 to 0x09C), beside FAIL_MASK, and ID reads version 2. Firmware can
then tell a context that failed on its count from one that failed on its
matrix, and tune MIN_COUNT. Nothing else changes at the ports or
registers, and no pin moves.

The change was made as a block owner makes one after release. The release
1.0 RTL, scripts and settings are as they were, and ``make`` still builds
the release 1.0 layout, which still passes its own sign-off. The RTL,
testbench and model changes are patches in ``eco/`` that ``make eco-src``
applies to a copy (the model needed none). ``flow/eco_counts.tcl`` adds the
change to the routed release layout as a scripted stage (``make eco``): 327
cells of logic and 6 repair buffers, no release cell moved, removed or
resized, and 553 nets routed again (run 10). The specification's section on the ECO
gives the netlist change and where the new cells went, and
``doc/eco.png`` shows them. ``signoff/npa_eco.toml`` signs the result off
with the same locked limits, a frozen table on the release layout and the
ECO's own targets, and proves the ECO's netlist equal to the patched RTL
after synthesis.

The release commit is 51b4ffc, tagged ``v1.1``. ``make signoff`` in a
clean clone of it with an empty ``build/`` folder (run 11, 30 minutes on 8
threads) built and signed off release 1.0, applied the ECO, signed it off,
ran the project's own checks on both layouts and built both sets of
hand-off views: SIGNOFF PASS for both, 28 checks for release 1.0 and 29 for
release 1.1, whose record check found every figure equal to run 10's.
Release 1.1's views are in ``build/npa_eco/7_handoff/``, and the
integration notes say what the parent sees change. Setup slack is +26.3 ps
at SS and hold slack +12.6 ps at FF, with 42.16 mW on the workload and
1.37% of static drop.

Known weaknesses of release 1.1, beyond those of release 1.0 below:

- The solver's read of the counts loses 10.5 ps of setup slack at SS to the
  new load on the count flops and the new gate on their clock leaf (161.7 ps
  left; run 10).
- Hold slack at FF is +12.6 ps, against +12.9 ps in release 1.0, at a scan
  hop between two copies (run 10).
- Eleven mutants of extra draws (seeds 1, 2 and 4) survive in release code;
  the testbench README gave the reason for each, which no tool had proved
  at release 1.1 (proved in release 1.2).

Release 1.0
-----------

Release 1.0 is the noise-predictor re-adaptation engine ``npa`` as one
signed-off hard block on ASAP7 at 1.125 GHz: four lanes, six SRAM macros
and 53,951 logic cells on a 196.182 um by 130.680 um die. It is the first
release, and the parent design can take it as it stands.

Contents
~~~~~~~~

================================  ================================================
Part                              Where
================================  ================================================
Specification and interface       ``doc/plan.rst``, ``doc/interface.rst``
Design review                     ``doc/design_review.rst``
Integration notes                 ``doc/integration.rst``
Reference model and cases         ``model/``, ``tests/cases/``
RTL at LANES = 4                  ``rtl/``
Testbench and unit benches        ``tb/``, ``tests/unit/``
Constraints by mode               ``constraints/func.sdc``, ``constraints/shift.sdc``
Layout flow and settings          ``flow/``, ``tools/``, ``Makefile``
Sign-off configuration            ``signoff/``
Run records                       ``runs/``
================================  ================================================

The hand-off views are built, not kept in the repository. ``make signoff``
writes them to ``build/npa/7_handoff/``: the GDS, the abstract (LEF), SS
and FF timing views (Liberty), the final netlist and its SPEF, the flow's
constraints, the parent's standalone constraints for each mode and corner,
and the timing report ``npa_timing.rpt``. The integration notes describe
each of them.

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release commit is 391ccd8, tagged ``v1.0``. It was built by ``make
signoff`` in a clean clone of that commit with an empty ``build/`` folder
(run 09 of the run records, 15 minutes 39 seconds on 8 threads). That one command synthesizes the
block, lays it out to GDS, runs the sign-off command on the final layout,
then the project's own checks and the hand-off views with their checks.
The sign-off passed all 29 checks that apply to a flat block, the record
check among them, which found every figure equal to run 08's. The own
checks and the view checks passed. Setup slack is +26.3 ps at SS and hold
slack +12.9 ps at FF, with 42.2 mW on the workload and 1.37% of static
drop.

The outline was frozen at RTL freeze (commit 551556f) and is an input of
the floorplan from then on. The layout gained a hold ECO on extracted
wires and scan chains that follow the clock tree's branches (run 08), which
raised hold slack at FF from +4.0 ps to +12.9 ps with fewer than half the
hold buffers.

Known weaknesses
~~~~~~~~~~~~~~~~

- The four port faults (Port mends, above), which every release up to 1.7
  carries; releases 1.7.1, 1.6.1 and 1.3.1 mend them.
- Paths into and out of the memories are estimates, because the memories
  have typical timing views only, derated by 10% at both corners.
- The sign-off's DRC on ASAP7 checks 56 of the 280 windows of the die.
- The sign-off's RTL check rests on random cycles for 557 of 28,682
  compare points: the lanes' partial and raw products, which synthesis
  restructures, and a few solver registers (an earlier version of these
  notes put them behind the copied distribution registers; the lists of
  runs 10 and 11 show otherwise). Proofs in CI cover each step between the
  RTL and the netlist that the sign-off takes as synthesized (placement,
  copies, scan stitching), for function mode.
- The scan chains of clk_core hold about 1,290 flops each, above the
  plan's 1,000, since each chain keeps one clock domain.
- The scan-stitch proof runs with the equivalence tool's control rule off,
  so it does not look for glitches on clocks and resets, and nothing
  checks the order of the flops within a chain beyond the shift test.
- The parent's standalone constraints give outputs no credit for clock
  path shared with the capturing register, so output slack reads up to
  21 ps worse than in the block's own timing.
