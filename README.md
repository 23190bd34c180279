# Patina-NPA

Patina-NPA is the noise-predictor re-adaptation engine of a two-reader hard-disk
read channel. After each LDPC iteration it re-estimates, for each of 8
data-dependent contexts, a one-tap 2x2 cross-track noise predictor and the 2x2
prediction-error covariance with its inverse and log2 determinant, from both
readers' samples and the decoder's LLRs over a 4,096-bit training window. It is
one flat block, `npa`, on ASAP7 at 1.125 GHz, with six SRAM macros and four lanes
(LANES = 4), a speed grade of it at 1.25 GHz, a layout with spare cells for
metal-only ECOs, a metal-only ECO on that layout, a derivative whose
memories are built of 256x32 slices, a power recovery that gates each
memory's clock with its access enable (release 1.7), and the three levels
offered for integration again with four faults at the ports mended
(releases 1.7.1, 1.6.1 and 1.3.1).

![Placed layout of npa](doc/layout.png)

Sample banks in the west, the LLR store against the north edge, the matrix
store against the east edge; `doc/routed.png` shows the routed block.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.7.1 | release 1.7 with the port mends, laid out again in its floorplan, outline and pins; 31.86 mW on the workload | f108aaf (`v1.7.1`) | `signoff/npa_lpfix.toml`, run 31 |
| 1.6.1 | release 1.6 with the port mends, laid out again in its floorplan, outline and pins | f108aaf (`v1.6.1`) | `signoff/npa_mem32fix.toml`, run 31 |
| 1.3.1 | release 1.3 with the port mends, laid out again at 1.25 GHz in its outline and pins | f108aaf (`v1.3.1`) | `signoff/npa_fastfix.toml`, run 31 |
| 1.7 | release 1.5's function with each memory's clock gated by its access enable, in release 1.4's floorplan and spare cells with release 1.5's outline and pins; 31.41 mW on the workload | 37f94a5 (`v1.7`) | `signoff/npa_lp.toml`, runs 28 and 29 |
| 1.6 | release 1.5's function with its sample banks and LLR store built of 256x32 slices (13 memories), in release 1.5's outline and pins | 544e19c (`v1.6`) | `signoff/npa_mem32.toml`, runs 25 and 26 |
| 1.5 | release 1.4 with the interrupt acknowledge (IRQ_STATUS write-one-to-clear), by a metal-only ECO on its routed layout | 42ae379 (`v1.5`) | `signoff/npa_metal.toml`, runs 22 and 23 |
| 1.4 | release 1.1 with spare cells for metal-only ECOs, in the released outline | b169ca3 (`v1.4`) | `signoff/npa_spare.toml`, runs 19 and 20 |
| 1.3 | the speed grade: release 1.1 at 1.25 GHz (clk_core 800 ps) in the released outline | 6c63f01 (`v1.3`) | `signoff/npa_fast.toml`, runs 16 and 17 |
| 1.2 | release 1.1's function in the compact derivative's outline, 177.930 x 118.530 um | aad4eaa (`v1.2`) | `signoff/npa_compact.toml`, runs 13 and 14 |
| 1.1 | release 1.0 with the context counts, by an ECO on the routed layout | 51b4ffc (`v1.1`) | `signoff/npa_eco.toml`, runs 10 and 11 |
| 1.0 | the block, 196.182 x 130.680 um | 391ccd8 (`v1.0`) | `signoff/npa.toml`, runs 08 and 09 |

The README names the commits whether or not the tags land. Releases
1.7.1, 1.6.1 and 1.3.1 share commit f108aaf; it changes only documents,
run records and a picture after a8efdf3, which CI and run 32 ran, and
commits after it change the README, run records and pictures alone. Each
release builds and signs off
from the same tree: `make signoff` builds release 1.0, applies the ECO of
release 1.1, builds the compact derivative, the speed grade and the
spare-cell layout, applies the metal-only ECO of release 1.5 to the
spare-cell layout, builds the memory derivative, the power recovery and the
three levels with the port mends, signs off all eleven, runs the own checks
of each, builds each set of views, runs the port bench on every release and
compares releases 1.0 to 1.7 with the runs that released them (`make
release-compare`).

### Port mends (releases 1.7.1, 1.6.1 and 1.3.1)

![Routed release 1.7.1: the six memories and, beside each clock pin, its clock gate](doc/lpfix_routed.png)

Four faults at the ports lie in logic that every release up to 1.7
shares: a marked beat in the cycle after an ARM's decision was judged by
the old window, a store access behind the engine waited as long as the
detector held `mtx_ready` low, a read whose ARVALID fell at its handshake
edge (a master entering reset) was still answered, and a store write that
met the start of a core reset could answer SLVERR yet write. One patch,
`portfix/rtl.patch`, mends all four in `npa_capture`, `npa_mtx` and
`npa_regs`: the beat is judged by the ARMED window, a store access behind
the engine is refused at once with SLVERR, a handshake counts only with
its valid high at that edge, and the register file answers a store access
as the core served or refused it. Releases 1.7.1, 1.6.1 and 1.3.1 are the
power recovery, the memory derivative and the speed grade with the patch
applied last to their copies (`build/npa_lpfix/src`,
`build/npa_mem32fix/src`, `build/npa_fastfix/src`), laid out again with
their releases' settings (`flow/lpfix.mk`, `mem32fix.mk`, `fastfix.mk`)
and signed off with their releases' locked limits and a `[frozen]` check of
ports, pins, pin order and outline against the release that each replaces.
The port bench, `tb/npa_port_tb.sv`, checks each fault cycle by cycle:
`make port-benches` finds each of its runs failing on releases 1.0 to 1.7
and passing on the three (run 31). The specification (Port mends), the
interface document and the release notes give the behaviour; the earlier
releases' sources stay as they are; `doc/mem32fix_routed.png` and
`doc/fastfix_routed.png` show releases 1.6.1 and 1.3.1 routed. The three
are new layouts from RTL, so
no ECO script or patch serves them but the patches that make each copy's
source; the ECO stages of releases 1.1 and 1.5 (`flow/eco_counts.tcl`,
`flow/eco_metal.tcl` with `eco/irq_ack/spares.txt`) stay in the tree and
run at f108aaf only in `make signoff`, to rebuild those releases.

### Power recovery (release 1.7)

![Placed power recovery: the six memories and, beside each clock pin, its clock gate](doc/lp_placed.png)

Release 1.5 clocks its six memories every cycle, and the fakeram models
charge each clock edge whatever the enable: 18.2 mW of its 42.79 mW. The
power recovery builds release 1.5's function again with each memory's
clock gated by its access enable (`lp/`, the release's module names and
ports, `u_clock_gate` clocking `u_macro`, `ce_in` keeping the enable), in
release 1.4's floorplan with its spare cells, memory places and facings,
and release 1.5's pins. The access rates, measured first (run 27), are
50.9% for each sample bank, 24.0% for the LLR store and 3.6% for the
matrix store. Its copy in `build/npa_lp/src` is release 1.5's source with
these wrappers, `flow/lp.mk` holds its settings, and
`signoff/npa_lp.toml` (run name `npa-lp`) signs it off with its locked
limits, which add a workload power goal of 34.0 mW, and a `[frozen]` check
against release 1.5's final layout. SIGNOFF PASS at 31.41 mW (run 28).
The specification gives the memories, gates, enables, clock trees, gating
checks, facing and the other power parts (`doc/plan.rst`, Power
recovery), and `doc/lp_routed.png` shows the routed block with the gates
named.

### Memory derivative (release 1.6)

![Placed memory derivative: reader A's slices facing east, reader B's and the LLR store's facing west](doc/mem32_placed.png)

Release 1.6 takes its memories from the kit's fakeram7 family, which has
no 256-word macro of 64 or 128 bits: each of the four sample banks is two
`fakeram7_256x32` slices and the LLR store four, each slice holding 32 bits
of the word (`u_slice0`, `u_slice1`, ... above), while the matrix store
stays. Function, clocks, ports, pin places, outline and targets are release
1.5's, so the parent can take it in place of release 1.5. The wrappers in
`mem32/` keep the release's module names and ports and clock their slices
through one clock gate, only in cycles with an access, since the models
charge every clock edge. Its copy in `build/npa_mem32/src` is release 1.5's
source with these wrappers, and `flow/mem32.mk` holds its settings: slices
side by side with a pin channel between them, reader A's facing east and
reader B's and the LLR store's facing west, toward the logic that they talk
to, the channels from region areas measured on release 1.4, pins held at
release 1.5's places, and spare groups of the narrow kinds in each inner
channel. The specification gives the memories, the power figures, the
floorplan and its sixteen trials (`doc/plan.rst`, Memory derivative), and
`doc/mem32_routed.png` shows the routed block. Its sign-off configuration
is `signoff/npa_mem32.toml` (run name `npa-mem32`) with its own locked
limits; its `[frozen]` check compares ports, pins, pin order and outline
with release 1.5's final layout.

### Metal-only ECO 2 (release 1.5)

![Spares taken by ECO 2 around the register file and control, with the wires of the touched nets](doc/metal_spares.png)

Release 1.5 makes IRQ_STATUS write-one-to-clear, bit by bit, so that
firmware can acknowledge one interrupt cause without CLEAR, which also
zeroes the six event counters; ID reads version 3. The change is made on
release 1.4's routed layout in metal and via layers alone, by rewiring 36
of its spare cells (red above: 4 flops and 32 gates in 12 groups, between
the register file at the bottom and the control unit above it): every
cell, spare and fill included, stays where it is. The RTL and testbench
changes are patches in `eco/irq_ack/`, applied after ECO 1's to a copy in
`build/npa_metal/src`; the change as spare cells is a mapping file,
`eco/irq_ack/spares.txt`, that the stage `flow/eco_metal.tcl` maps onto the
nearest free spares of release 1.4's final database as make rebuilds it
(`make metal-trial` maps it in memory first, `make metal` makes the
change). The sign-off's equivalence check proves the ECO's netlist equal
to the patched RTL, its `[frozen]` check holds the base layers, clock tree,
ports, pins and outline to release 1.4's DEF, and a mask list compares the
GDS with release 1.4's layer by layer. The specification gives the change,
the mapping and the stage (`doc/plan.rst`, Metal-only ECO 2), the
interface document the register's behaviour and cycle counts, and
`doc/metal_routed.png` shows the routed block. Its sign-off configuration
is `signoff/npa_metal.toml` (run name `npa-metal`) with release 1.0's and
1.1's locked limits.

### Spare cells (release 1.4)

![Spare groups over the placed cells of release 1.4](doc/spare_groups.png)

Release 1.4 is a new layout of release 1.1's source with spare cells, so
that a later fix can be made in the metal layers alone: 104 logic groups on
a 13.3 um grid (blue, a flop and twelve gates each) and 24 register groups
among the register file's and the solver control's flops (red, four flops
each with their hold-or-load AOI22 and decode), every input tied to the
group's own TIEHI or TIELO and every output open. The function, interface,
clocks, latency, pins and outline are release 1.1's. The spares serve a
change of up to 30 gates and 8 flops in any 40 um window, or 60 gates and
16 flops in the register file or the solver's control; a scripted rehearsal
maps two reference changes of that class onto the free spares of the final
layout and times them. The spare stage (`flow/spare.tcl`) runs after the
copies of the distribution registers and before scan stitching, in the
release flow with an overlay of the release settings, `flow/spare.mk`
(`make spare`, or `make spare-TARGET`), in `build/npa_spare`. The
specification gives the class, the mix and the grid (`doc/plan.rst`, Spare
cells), run 18 records the trials and `doc/spare_placed.png` and
`doc/spare_routed.png` show the block. Its sign-off configuration is
`signoff/npa_spare.toml` (run name `npa-spare`) with release 1.0's and
1.1's locked limits.

### The speed grade (release 1.3)

![Placed layout of the speed grade](doc/fast_placed.png)

The speed grade is a new layout of release 1.1's source for a faster drive
family: the same function, interface, pins, outline and 11-cycle latency,
with clk_core at 800 ps (1.25 GHz) and clk_reg at 1,600 ps, and the port
budgets at their absolute values. Its RTL change is a patch on release
1.1's source in `fast/` (one more stage in the solver's multipliers, a
register each in the solver's normalization and log-determinant sum, the
lanes' ideal signal in carry-save form between id and nz), applied to a
copy in `build/npa_fast/src`. It is built by the release flow in
`build/npa_fast` with an overlay of the release settings, `flow/fast.mk`
(`make fast`, or `make fast-TARGET`): its own function-mode constraints
(`constraints/func_fast.sdc`, two clock lines differ), SLVT cells and flops
in synthesis with scan twins of the synthesized threshold, release 1.1's
pins at their places, and the floorplan check's utilization bound at 52.5
to 56.0%. The specification gives release 1.1's timing at 800 ps and each
change with the paths that called for it (`doc/plan.rst`, Speed grade), run
15 records the trials and `doc/fast_routed.png` shows the routed block. Its
sign-off configuration is `signoff/npa_fast.toml` (run name `npa-fast`)
with the locked `signoff/npa_fast.limits.toml`.

### The compact derivative (release 1.2)

![Placed layout of the compact derivative](doc/compact_placed.png)

The compact derivative is a new layout of release 1.1's source (the release
RTL with the ECO's patch, LANES = 4) for a drive SoC with a slot about 18%
smaller, at the same clocks, ports, edges and targets. It is built by the
release flow in `build/npa_compact` with an overlay of the release settings,
`flow/compact.mk` (`make compact`, or `make compact-TARGET` for one target):
a 3:2 outline at 65.11% starting utilization, the macros placed so that the
logic west and east of the LLR store keeps the core's density, the store a
halo below the north edge, the pins in release 1.1's order along each edge,
and a 19.44 um top grid pitch. The specification derives the outline and
the macro positions (`doc/plan.rst`, Compact derivative), run 12 records
the trials that chose them, and `doc/compact_routed.png` shows the routed
block. Its sign-off configuration is `signoff/npa_compact.toml` (run name
`npa-compact`) with the locked `signoff/npa_compact.limits.toml`.

### Release 1.1

Release 1.1 is release 1.0 with one functional ECO: the eight context counts
of the last solve are readable at CTX_COUNT0 to CTX_COUNT7 (0x080 to 0x09C),
beside FAIL_MASK, and ID reads version 2 (`doc/release.rst`). The change is
a set of patches in `eco/` (RTL and testbench) and a scripted ECO stage,
`flow/eco_counts.tcl`, on the routed release 1.0 database: 327 cells of logic
and 6 repair buffers, no release cell moved, removed or resized.

![New cells of the ECO around the accumulator array and the register file](doc/eco.png)

The ECO's cells around the accumulator array (west) and the register file
(south east): copies and their D gates in red, the selection in orange, the
register-side decode in blue.

## Targets and results

Releases 1.7.1, 1.6.1 and 1.3.1's figures come from run 31
(`runs/31_port_mends.rst`, the layouts built in the working build folder
from the tree of commit f81c860, whose mend, stage scripts and settings the
commits after it do not change, with releases 1.0 to 1.6 from run 30's
clean clone of 7b7246b). Release 1.7's figures come from run 28 (`runs/28_lp_signoff.rst`, the
layout built at commit ab2bb68, whose stage scripts and settings the
commits after it up to 37f94a5 do not change), its access rates from run
27; run 29, the clean `make signoff` of 37f94a5, gave the same figures.
Release 1.6's figures come from run 25 (`runs/25_mem32_signoff.rst`, the
layout of the tree that became commits 0b26773 and 7cc1965, which the
commits after them up to 544e19c do not change; its trials are run 24),
release 1.5's from run 22 (`runs/22_metal_signoff.rst`, the
ECO on the tree of commit a01ce99, which the commits after it up to 42ae379
do not change; its mapping trial is run 21), release 1.4's from run 19 (`runs/19_spare_signoff.rst`, the
layout of the tree that became commits 52464ca and f5847a1, which the
commits after them do not change), the speed grade's from run 16
(`runs/16_speed_grade_signoff.rst`, the layout of commit 7221dab's tree),
the derivative's from run 13 (`runs/13_compact_signoff.rst`, commit
d040b45), release 1.1's from run 10 (commit 51b4ffc) and release 1.0's
from run 08 (commit 29d6e9f). Run 23 (`runs/23_release_1_5.rst`), `make
signoff` in a clean clone of 42ae379, and run 26 (`runs/26_release_1_6.rst`),
the same for 544e19c, are named with their verdicts under Status. The flow
gives the same layout for the same inputs.

### Port mends (releases 1.7.1, 1.6.1 and 1.3.1)

| Target | Limit | Release 1.7.1 | Release 1.6.1 | Release 1.3.1 | Made by |
|---|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 29 checks (`npa-lpfix`) | PASS, 29 checks (`npa-mem32fix`) | PASS, 29 checks (`npa-fastfix`) | sign-off; record N/A in run 31, the recording run, 16 of 16 in run 32 |
| The four port faults | each port bench run passes; each fails on the release replaced | 4 of 4 in both simulators; 4 of 4 fail on 1.7 | 4 of 4; 4 of 4 fail on 1.6 | 4 of 4; 4 of 4 fail on 1.3 | `make port-benches` |
| Store access answered | by the fifth clk_reg edge after its handshake | held by the bench's watch | the same | the same | `tb/npa_port_tb.sv` |
| Frozen against the release replaced | ports, pins, pin order, outline | 0 changes | 0 changes | 0 changes | sign-off `frozen` |
| Setup slack at SS, func / shift | >= 0 | +58.7 / +7,564 ps (1.7: +29.7) | +25.2 / +7,582 ps (1.6: +22.0) | +22.8 / +7,625 ps at 800 ps (1.3: +28.4) | sign-off `slack` |
| Hold slack at FF | >= 0 | +12.7 ps | +12.9 ps | +12.7 ps | sign-off `slack` |
| Workload power | 34.0 mW goal for 1.7.1; reported | 31.86 mW (1.7: 31.41) | 47.40 mW (1.6: 47.57) | 47.27 mW (1.3: 47.38) | sign-off `power`, `goals` |
| Static IR drop | <= 2% | 0.92% | 1.46% | 1.53% | sign-off `ir` |
| Size, synthesized netlist | <= 78,000 cells (1.5 x 52,000) | 56,691 | 56,866 | 56,129 | sign-off `size` |
| Insertion delay / skew at SS, every sink | <= 350 / 80 ps | 236.7 / 52.2 ps clk_core, 244.8 / 3.2 ps clk_reg | 238.7 / 49.0, 243.1 / 2.9 ps | 232.2 / 60.9, 241.5 / 4.4 ps | own checks |
| Function | every bench run, latency 11, turnaround as the release | pass, 11, 1,236 | pass, 11, 1,236 | pass, 11, 1,237 | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% / 70% | lines 99.7%, branches 98.4%; survivors 90, 91, 97 proved or shown | the same, and 33 caught by the sign case | lines 99.7%; survivors 90, 91, 97, 98 | sign-off, `make mutant-proofs-*`, `sign-cases` |
| Gates beside their memories | within 10 um | 1.7 to 2.5 um | - | - | placed check |
| Spares | census, reach, rehearsal | census and reach pass (17.6 um); rehearsal's class misses in 5 windows of 7 free flops against 8, a listed miss, its changes mapped with setup +97.1 ps at SS and hold +16.6 ps at FF (run 33) | census and reach pass (18.5 um) | - | own checks |
| Hand-off views | compared with the release replaced | LEF and SDCs identical, same ports and tables | the same | the same | `make *fix-views` |

### Power recovery (release 1.7)

| Target | Limit | Release 1.7 (runs 28 and 29) | Release 1.5 (run 22) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 29 checks (`npa-lp`; record N/A on run 28, the recording run, and 16 of 16 in run 29) | PASS, 29 checks | sign-off |
| Workload power | <= 34.0 mW (locked goal), 20% below 42.79 | 31.41 mW (-26.6%) | 42.79 mW | sign-off `power`, `goals` |
| Memory clock and data pins / leakage / drop table | reported | 7.07 / 0.77 / 9.50 mW | 18.22 / 0.77 / 9.50 mW | `make lp-power-parts` |
| Clock network (gates) / flops / other cells | reported | 4.28 (0.45) / 6.21 / 3.58 mW | 4.43 (0.43) / 6.24 / 3.62 mW | `make lp-power-parts` |
| Access rates: banks / LLR / matrix | measured before the layout | 50.9% / 24.0% / 3.6% | the same, clocked every cycle | `make lp-access-rates` (run 27) |
| Frozen against release 1.5's final layout | ports, pins, pin order, outline; no exception | 0 changes in each | - | sign-off `frozen` |
| Die area | 25,630 to 25,645 um2 (locked) | 25,637 um2 | the same | sign-off `goals` |
| Memories at release 1.4's places | 6 places | 6 of 6; facings as release 1.4, every pin-side verdict passes | - | floorplan and placed checks |
| Gates beside their memories | within 10 um of the clock pin | 1.8 to 6.5 um | - | placed check |
| Setup slack at SS, func / shift | >= 0 | +29.7 / +7,575 ps, TNS 0 | +27.9 / +7,563 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +12.6 / +12.6 ps | +11.3 / +11.3 ps | sign-off `slack` |
| Gating checks / `ce_in`, worst of six | >= 0, read after the trees | setup +418.3, hold +75.1 / setup +412.2, hold +24.7 ps (flow extraction) | - | stage report, sign-off `slack` |
| Routing | no overflow, 0 DRC and router violations | no overflow; 0, 0 | no overflow; 0, 0 | flow, sign-off |
| Function | every bench run, latency 11, turnaround 1,236 | pass on RTL and netlists | the same | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% / 70% | lines 100%, branches 98.5%; 30 of 30, 17 of 20 (survivors 90, 91, 97, proved on the copy) | pass | sign-off, `make mutant-proofs-lp` |
| Insertion delay / skew, every sink | <= 350 / 80 ps | 229.8 / 49.2 ps clk_core, 229.6 / 3.1 ps clk_reg (SS), 6 memory clock pins, gates' clock pins not | 221.3 / 50.5, 215.6 / 2.7 ps | `make lp-own-checks` |
| Port registers from the mean arrival | <= 30 ps | 9.7 ps | 11.8 ps | sign-off `clocks` |
| Static IR drop | <= 2% | 0.97%, with 9.5 mW of memories | 1.38% | sign-off `ir` |
| SLVT share of cells | <= 28% | 5.0% | 5.1% | own checks |
| Wire length | reported | 370,297 um | 374,189 um | sign-off `routing` |
| Hold buffers | reported | 3,905 | 3,697 | `make lp-hold-report` |
| Spares | release 1.4's census and reach, all free | 1,614 listed, all free; 102 logic and 24 register groups; worst cell 18.9 um; rehearsal fits | 1,604 free, 36 used | `make lp-own-checks` |
| Hand-off views | compared with release 1.5's | LEF and SDCs identical; same ports and tables, every table moves (up to 139.6 ps, budgets up to 14.0 ps) | - | `make lp-views` |

### Memory derivative (release 1.6)

| Target | Limit | Release 1.6 (run 25) | Release 1.5 (run 22) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 30 checks (`npa-mem32`) | PASS, 29 checks | sign-off |
| Frozen against release 1.5's final layout | ports, pins, pin order, outline; no exception | 0 changes in each | - | sign-off `frozen` |
| Die area | 25,630 to 25,645 um2 (locked) | 25,637 um2, 196.182 x 130.680 um | the same | sign-off `goals` |
| Memories | the banks and LLR store of 256x32 slices | 12 `fakeram7_256x32`, 1 `fakeram7_128x64`, 4,575 um2 | 6 macros, 4,575 um2 | sign-off `macros` |
| Starting utilization | about 53.5%, held within 52.5 to 54.5% | 53.49% | 53.29% | floorplan check |
| Setup slack at SS, func / shift | >= 0 | +22.0 / +7,597 ps, TNS 0 | +27.9 / +7,563 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +12.9 / +12.9 ps | +11.3 / +11.3 ps | sign-off `slack` |
| Routing | no overflow, 0 DRC and router violations | no overflow; 0, 0 | no overflow; 0, 0 | flow, sign-off |
| Function, bit-exact to the model | every bench run | 12 runs on RTL, every run on both netlists from 4 starts; latency 11, turnaround 1,236 | the same | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% / 70% | lines 100%, branches 98.5%; 30 of 30, 17 of 20 (survivors 90, 91, 97 as in 1.5, proved on the copy) | pass | sign-off, `make mutant-proofs-mem32` |
| Insertion delay / skew, every sink | <= 350 / 80 ps | 237.8 / 43.0 ps clk_core, 248.8 / 4.7 ps clk_reg (SS), 13 memory clock pins | 221.3 / 50.5, 215.6 / 2.7 ps | `make mem32-own-checks` |
| Port registers from the mean arrival | <= 30 ps | 5.8 ps | 11.8 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS | <= 2% | 1.47%, with 13.0 mW of memories | 1.38%, with 9.5 mW | sign-off `ir` |
| SLVT share of cells | <= 28% | 5.2% | 5.1% | own checks |
| Wire length | reported | 377,436 um | 374,189 um | sign-off `routing` |
| Power on the workload, memories' part | reported | 47.57 mW, memories 33.02 mW | 42.79 mW, memories 28.50 mW | sign-off `power` |
| Leakage, memories' part | reported | 1.77 mW, memories 1.68 mW | 0.87 mW, memories 0.77 mW | sign-off `power` |
| Hold buffers | reported | 3,918 | 3,697 | `make mem32-hold-report` |
| Spares | release 1.4's census and reach, all free, every cell within 20 um of a group | 1,860 listed, all free; 92 logic, 24 register and 18 channel groups; worst cell 18.7 um | 1,604 free, 36 used; 16.1 um | `make mem32-own-checks` |
| Scan chains | 8, one clock domain each | 7 of 1,325 or 1,326 on clk_core, 372 on clk_reg; shift passes | the same kind | own checks |
| Hand-off views | compared with release 1.5's | LEF and SDCs identical; same ports and tables, every table moves (delays up to 113 ps, budgets up to 33 ps) | - | `make mem32-views` |

### Metal-only ECO 2 (release 1.5)

| Target | Limit | Release 1.5 (run 22) | Release 1.4 (run 19) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 29 checks (`npa-metal`) | PASS, 28 checks | sign-off |
| Frozen against release 1.4's final DEF | ports, pins, pin order, outline, base layers, clock tree; no exception | 0 changes in each | - | sign-off `frozen` |
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | - | sign-off `goals` |
| Nets rerouted | <= 300 | 96 | - | sign-off `goals` |
| Masks changed | metal and via only, listed | M2 to M7, V1 to V6; nothing below M1, M1 unchanged | - | `make metal-masks` |
| Spares used | about 8 flops and 30 gates, within the class | 4 flops, 32 gates (3 stand in for an AND4) in 12 groups; one 40 um window holds 32 gates, within the register file's 60 | none | `flow/eco_metal.tcl`, `make metal-census` |
| ECO netlist equal to the patched RTL | proved | equiv 6 of 6, rtl 7 of 7 | - | sign-off `equiv`, `rtl` |
| Setup slack at SS, func / shift | >= 0 | +27.9 / +7,563 ps, TNS 0 | +27.9 / +7,564 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +11.3 / +11.3 ps | +11.3 / +11.3 ps | sign-off `slack` |
| New paths, setup SS / hold FF | >= 0; beside the trial and the rehearsal | +227.0 / +22.8 ps (trial +229.4 / +22.2; rehearsal's register-file change +126.4 / +32.8) | - | stage report, run 21 |
| Function, bit-exact to the model | every bench run | 12 runs on RTL with the acknowledge's tests; every run on both netlists from 4 starts | 12 runs | sign-off `bench`, `gatesim` |
| Coverage, mutants | 90%; 85% / 70% | pass; the draw's survivors 90, 91, 97 as in 1.4; the acknowledge's own 11 mutants all caught | pass | sign-off, `make metal-mutants` |
| Insertion delay / skew, every sink | <= 350 / 80 ps | 221.3 / 50.5 ps clk_core, 215.6 / 2.7 ps clk_reg (SS) | the same | `make metal-own-checks` |
| Static IR drop, VDD and VSS | <= 2% | 1.38% | 1.38% | sign-off `ir` |
| SLVT share of cells | <= 28% | 5.1% | 5.1% | own checks |
| Wire length | reported | 374,189 um | 373,587 um | sign-off `routing` |
| Power on the workload, leakage | reported | 42.79 mW, 0.87 mW | 42.79 mW, 0.87 mW | sign-off `power` |
| DRC, router violations, LVS | clean | 0, 0, pass | 0, 0, pass | sign-off |
| Scan chains | 8, one clock domain each, used spares in them | 7 of 1,326 on clk_core, 370 on clk_reg; shift passes | the same | own checks |
| Spare census on the final layout | used cells listed, the rest tied and open | 36 used, 1,604 free, 16 verdicts pass | 1,640 free | `make metal-census` |
| Free spares in the worst 40 um window | reported | 9 flops, 105 gates | 9 flops, 105 gates | `make metal-census` |
| Hand-off views | compared with release 1.4's | LEF and SDCs identical; same ports and tables, arcs within 16.5 ps at SS; budgets within 0.10 ps | - | `make metal-views` |

### Spare cells (release 1.4)

| Target | Limit | Release 1.4 (run 19) | Release 1.1 (run 10) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks (`npa-spare`) | PASS, 29 checks | sign-off |
| Setup slack at SS, func / shift | >= 0 | +27.9 / +7,564 ps, TNS 0 | +26.3 / +7,544 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +11.3 / +11.3 ps | +12.6 / +12.6 ps | sign-off `slack` |
| Clocks, port budgets (locked) | 888.88 / 1,777.76 ps; 450, 350, 330, 800 ps | the same | the same | sign-off `sdc`, `constrained` |
| Latency / turnaround at LANES = 4 | <= 13 / <= 2,300 cycles | 11 / 1,236 | 11 / 1,236 | sign-off `bench` |
| Function, bit-exact to the model | every bench run | 12 runs on RTL; every run on both netlists from 4 starts | the same | sign-off `bench`, `gatesim` |
| Die area (locked goal), pins, LEF | 25,630 to 25,645 um2; release 1.1's pins | 25,637 um2; LEF identical to release 1.1's | 25,637 um2 | sign-off `goals`, `make spare-views` |
| Utilization at the floorplan, before spares | 52.5 to 53.5% | 53.29% | 53.02% (release 1.0) | own floorplan check |
| Spare groups | about 100 logic, 24 register | 104 logic, 24 register | none | `flow/spare.tcl` |
| Spare flops, gates, ties | about 200, 1,700 | 200 (48 on clk_reg), 1,440 gates, 256 ties | none | spare stage |
| Spare area, utilization with spares | about 2.5%, reported | 216.5 um2, 2.55%; 55.19% (55.43% placed) | - | spare stage, placement |
| Reach: cells to a logic group | <= 20 um | 16.1 um worst | - | `make spare-reach` |
| Reach: flops to a spare flop of their clock | <= 30 um | 18.7 um clk_core, 5.6 um clk_reg | - | `make spare-reach` |
| ECO class served | 30 gates, 8 flops per 40 um window; 60 and 16 in the register file or solver control | both reference changes fit; every window holds >= 9 free flops and >= 105 gates | - | `make spare-rehearsal`, its self-test |
| Rehearsal's new paths, SS / FF | reported | register file +126.4 / +32.8 ps; array +48.4 / +24.9 ps; longest new net 54.3 um | - | `make spare-rehearsal` |
| Spare census at every stage | same cells, ties, open outputs, flops traced | 1,896 cells at 8 stages; 2 flops resized | - | `make spare-census` |
| Insertion delay, every sink incl. spares and memories | <= 350 ps | 221.3 ps clk_core, 215.6 ps clk_reg (SS) | 220.1 ps, 226.3 ps | own checks |
| Clock skew, every sink | <= 80 ps | 50.5 ps, 2.7 ps (SS) | 59.2 ps, 2.9 ps | own checks |
| Port registers from the mean arrival | <= 30 ps | 11.8 ps | 12.7 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS | <= 2% | 1.38% | 1.37% | sign-off `ir` |
| SLVT share of cells | <= 28% | 5.1% | 4.7% | own checks |
| Overflow at global route | none | none; tightest window 91% | none; 87% | router, run 18 |
| DRC, router violations, LVS | clean | 0, 0, pass | 0, 0, pass | sign-off |
| Power on the workload, leakage | reported | 42.79 mW, 0.87 mW (clock network +0.39 mW) | 42.16 mW, 0.86 mW | sign-off `power` |
| Final netlist equal to the synthesized one; spare stage | proved | equiv 6 of 6; spare stage proved against its list | the same | sign-off `equiv`, `make spare-equiv-clones` |
| Mutants, coverage | 85% / 70%; 90% | 30 of 30, 17 of 20; 100% lines, 98.5% branches | the same | sign-off |
| Scan chains | 8, one clock domain each | 7 of 1,326 on clk_core, 370 on clk_reg, spares included; shift passes | chain 2 1,394 | own checks |
| Hold buffers, copies | reported | 3,697, 57 copies | 3,267, 54 copies | `make VARIANT=spare hold-report` |
| Cell area, cells | reported | 9,133.5 um2, 55,731 logic cells, 9,652 registers | 8,815.5 um2, 52,936, 9,395 | sign-off |

### Speed grade

| Target | Limit | Speed grade (run 16) | Release 1.1 (run 10) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks (`npa-fast`) | PASS, 29 checks | sign-off |
| Clocks (locked) | clk_core 800 ps, clk_reg 1,600 ps | 800 / 1,600 ps | 888.88 / 1,777.76 ps | sign-off `sdc` |
| Setup slack at SS, func / shift | >= 0 | +28.4 / +7,630 ps, TNS 0 | +26.3 / +7,544 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +13.0 / +13.0 ps | +12.6 / +12.6 ps | sign-off `slack` |
| Port budgets (locked) | 450, 350, 330 ps; 800 of 1,600 ps | the same absolute figures | the same | sign-off `sdc`, `constrained` |
| Latency / turnaround at LANES = 4 | 11 / <= 2,300 cycles | 11 / 1,237 | 11 / 1,236 | sign-off `bench` |
| Turnaround at LANES = 2 | <= 2,300 cycles | 2,261 | 2,260 | `make copy-sim-lanes2` |
| Function, bit-exact to the model | every bench run | 12 runs on RTL at 0.8 ns; every run on both netlists from 4 starts | the same at 0.889 ns | sign-off `bench`, `gatesim` |
| Die area (locked goal) | 25,630 to 25,645 um2 | 25,637 um2, release 1.1's abstract byte for byte | 25,637 um2 | sign-off `goals`, `make fast-views` |
| Starting utilization | 52.5 to 56.0% | 54.32% | 53.02% | own floorplan check |
| SLVT share of cells | <= 28% | 11.1% (accumulators 6.0 points) | 4.7% | own checks, `make fast-unit-vt` |
| Static IR drop, VDD and VSS | <= 2%, memories at 1.25/1.125 of their power | 1.53% | 1.37% | sign-off `ir` |
| Insertion delay, every sink incl. memories | <= 350 ps | 224.4 ps clk_core, 226.9 ps clk_reg (SS) | 220.1 ps, 226.3 ps | `make fast-own-checks` |
| Clock skew, every sink incl. memories | <= 80 ps | 56.7 ps, 2.4 ps (SS) | 59.2 ps, 2.9 ps | own checks |
| Port registers from the mean arrival | <= 30 ps | 9.8 ps | 12.7 ps | sign-off `clocks` |
| Overflow at global route | none | none; tightest window 85% | none; 87% | router |
| DRC, router violations, LVS | clean | 0, 0, pass | 0, 0, pass | sign-off |
| Power on the workload, leakage | reported, about 47 mW | 47.38 mW, 0.92 mW | 42.16 mW, 0.86 mW | sign-off `power` |
| Final netlist equal to the synthesized one | proved | equiv 6 of 6 | the same | sign-off `equiv` |
| Mutants | 85% of all, 70% in control | 100%, 16 of 20 in control; the four survivors proved or shown (`make mutant-proofs-fast`) | 30 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | 100%, 98.5% | sign-off `coverage` |
| Scan chains | 8, one clock domain each | 7 of 1,371-1,372 on clk_core, 322 on clk_reg; shift passes | chain 2 1,394 | own checks |
| Hold buffers, copies | reported | 3,789, 41 copies | 3,267, 54 copies | `make fast-hold-report`, own checks |
| Cell area, cells | reported | 9,209.7 um2, 55,801 logic cells, 9,922 registers | 8,815.5 um2, 52,936, 9,395 | sign-off |

### Compact derivative

| Target | Limit | Compact (run 13) | Release 1.1 (run 10) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks (`npa-compact`) | PASS, 29 checks | sign-off |
| Die area (locked goal) | 20,900 to 21,300 um2 | 21,090 um2, 177.930 x 118.530 um | 25,637 um2 | sign-off `goals` |
| Starting utilization | 64.5 to 65.5% | 65.11% | 53.02% | own floorplan check |
| Setup slack at SS, func / shift | >= 0 | +24.7 / +7,556 ps | +26.3 / +7,544 ps | sign-off `slack` |
| Hold slack at FF, func / shift | >= 0 | +13.0 / +13.0 ps | +12.6 / +12.6 ps | sign-off `slack` |
| Overflow at global route | none | none; tightest window 93% | none; 87% | router, run 12 |
| DRC, router violations, LVS | clean | 0, 0, pass | 0, 0, pass | sign-off |
| Static IR drop, VDD and VSS | <= 2% | 1.39% | 1.37% | sign-off `ir` |
| Power on the workload | reported | 42.31 mW | 42.16 mW | sign-off `power` |
| Insertion delay, every sink incl. memories | <= 350 ps | 229.1 ps clk_core, 227.1 ps clk_reg (SS) | 220.1 ps, 226.3 ps | `make compact-own-checks` |
| Clock skew, every sink incl. memories | <= 80 ps | 48.2 ps, 4.3 ps (SS) | 59.2 ps, 2.9 ps | own checks |
| Port registers from the mean arrival | <= 30 ps | 15.1 ps | 12.7 ps | sign-off `clocks` |
| SLVT share of cells | <= 28% | 5.1% | 4.7% | own checks |
| Function, bit-exact to the model | every bench run | 12 runs on RTL; every run on both netlists from 4 starts | the same | sign-off `bench`, `gatesim` |
| Latency / turnaround | <= 13 / <= 2,300 cycles | 11 / 1,236 | 11 / 1,236 | sign-off `bench` |
| Final netlist equal to the synthesized one | proved | equiv 6 of 6 | the same | sign-off `equiv` |
| Scan chains | 8, one clock domain each | 7 of 1,300-1,301 on clk_core (copies on chain 2), 322 on clk_reg; shift passes | chain 2 1,394 | own checks |
| Pins | same edges, layers and order | 406 pins kept; order kept on every edge | - | `make compact-views` |
| Cell area, cells | reported | 8,887.3 um2, 54,361 logic cells | 8,815.5 um2, 52,936 | sign-off |

### Release 1.1 and release 1.0

| Target | Limit | Release 1.1 (run 10) | Release 1.0 (run 08) | Made by |
|---|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 29 checks (`npa-eco`, runs 10 and 11) | PASS, 28 checks (29 in run 09) | sign-off |
| Setup slack at SS, clk_core 888.88 ps / clk_reg 1,777.76 ps | >= 0 | +26.3 ps | +26.3 ps | sign-off `slack` |
| Hold slack at FF | >= 0 | +12.6 ps | +12.9 ps | sign-off `slack` |
| Function, bit-exact to the model | every bench run | 12 runs pass on RTL; every run on both netlists from 4 starts | 11 runs; the same on both netlists | sign-off `bench`, `gatesim` |
| Latency, sample read to accumulator update | <= 13 cycles | 11 | 11 | `bench_latency_cycles` |
| Turnaround at LANES = 4 (built) | <= 2,300 cycles | 1,236 | 1,236 | `bench_turnaround_cycles` |
| Turnaround at LANES = 2 | <= 2,300 cycles | - | 2,260 | `make sim-lanes2`, run 08 |
| Insertion delay, every sink incl. memories | <= 350 ps | 220.1 ps clk_core, 226.3 ps clk_reg (SS) | 220.1 ps, 225.4 ps | `make eco-own-checks` / `own-checks` |
| Clock skew, every sink incl. memories | <= 80 ps | 59.2 ps clk_core, 2.9 ps clk_reg (SS) | 59.2 ps, 2.7 ps | own checks |
| Port registers from the mean arrival | <= 30 ps | 12.7 ps | 12.7 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS | <= 2% | 1.37% | 1.37% | sign-off `ir` |
| SLVT share of cells | <= 28% | 4.7% | 4.7% | own checks |
| Outline, frozen at RTL freeze | die 25,630 to 25,645 um2 | 196.182 x 130.680 um, unchanged | 25,637 um2, 53.02% at the start | sign-off `goals`, `frozen` |
| ECO: release cells moved, removed, resized | 0 | 0, 0, 0 | - | sign-off `frozen`, `goals` |
| ECO: cells added | <= 365 (plan) | 333 | - | sign-off `frozen`, `goals` |
| ECO: nets routed again | <= 600 (plan) | 553 | - | sign-off `frozen`, `goals` |
| ECO netlist equal to the patched RTL | proved | equiv 6 of 6, rtl 7 of 7 | - | sign-off `equiv`, `rtl` |
| Cells | about 52,000 | 53,154 synthesized (patched RTL) | 52,935 synthesized; 53,951 after scan and copies | sign-off `size` |
| Signals on M1 to M7 | M7 top | no signal above M7 | the same | sign-off `routing` |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | the same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | 100%, 98.5% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| Power on the workload | reported | 42.16 mW | 42.15 mW | sign-off `power` |
| Scan chains | 8 chains, one clock domain each | chain 2 1,394 flops, the others as before; shift passes | 7 of 1,288-1,289 on clk_core, 1 of 322 on clk_reg | `make eco-scan-sim` / `scan-sim` |
| Clone list and per-stage report | match the routed database | 54 copies; every stage equal to a fresh report | the same | own checks |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, timing report | all present and checked; same pins, ports and budgets as 1.0 (arcs within 10.0 ps at SS) | all present and checked | `make eco-handoff` / `handoff` |

## Status

`make signoff` on a clean checkout (issue 44): its one failing part was
release 1.7.1's own checks, whose ECO rehearsal misses its class on the
released layout: 5 windows of 40 um hold 7 free spare flops against the
class's 8. The layout would have to change to meet it, so it stands as a
listed miss in `tests/listed_misses.txt`, with the lines that its slow and
fast reports must hold word for word. `tests/listed_miss.py` judges every
own check of every level against that list: a listed check that passes,
lacks a listed line, shows a FAIL line that is not listed or is judged by
no run fails, and so does any failure that is not listed (`make
listed-miss-selftest`, in CI, shows it refusing six bad inputs). `make
signoff` now ends with one verdict: PASS when every part passed, OPEN
when all that failed are listed misses, which it prints (exit status 0, as
for the sign-off's own OPEN), and FAIL otherwise. Its self-tests, port
benches and sign cases write to `build/signoff-selftests/NAME.log` with
one verdict line each on the console, and the makes below it run silent,
so the checks' expected failures on their bad inputs, the port bench's
failures on the releases before the port mends and the sign case's
failure on its mutant stay in those logs. The rehearsal runs both corners
even when the first fails: on release 1.7.1 every change of it maps onto
free spares, setup +97.1 ps at SS and hold +16.6 ps at FF (run 33,
`runs/33_listed_miss.rst`). Run 34 (`runs/34_make_signoff.rst`), `make signoff THREADS=8` in a clean
clone of f653dbb, took 30 to 40 minutes a sign-off on this machine and
was stopped after 5 hours 6 minutes, before releases 1.7.1, 1.6.1 and
1.3.1, so no run has yet given the whole verdict: `SIGNOFF PASS` for
`npa`, `npa-eco`, `npa-compact`, `npa-fast`, `npa-spare`, `npa-mem32` and
`npa-lp` with their record checks at 16 of 16, their own checks, views,
proofs and self-tests passing, and `SIGNOFF FAIL npa-metal`, its
equivalence check having run out of time on the lanes' partial products
(80 registers undecided). Release 1.5's configuration now waits twice the
sign-off's time-outs (`patience = 2`), with which run 35, on run 34's
build folder, gave `SIGNOFF PASS npa-metal: 29 passed` (record 16 of 16).
Run 34's console also carried the mutant proofs' refuted bad claims as
the checker's FAIL lines; those proofs now write to
`build/signoff-selftests/` as well (commit 4219a59, not yet run in
`make signoff`). Run 35 (`runs/35_metal_patience.rst`) then ran
release 1.7.1's part of `make signoff` on the same build folder:
`SIGNOFF PASS npa-lpfix: 29 passed` (record 16 of 16), and its own checks
ended `OPEN lpfix own checks: every check passed but the listed misses:
rehearsal`, the judge finding the eight listed lines and no other failure,
with exit status 0. `make port-benches` and `make sign-cases` passed
there; release 1.7.1's self-tests passed but their last part, the view
comparison, which could not run since that run built no views.

Closed in releases 1.7.1, 1.6.1 and 1.3.1 (port mends): the four faults
mended in one RTL patch (`portfix/rtl.patch`) on the three levels offered
for integration, with the port bench (`tb/npa_port_tb.sv`) failing on
every earlier release and passing on the three; the interface document
(Matrix store access, AXI4-Lite and its responses, Resets, Sample port),
the specification (Port mends) and the release notes, which say which
releases carry the faults; each level laid out again in its own folder,
SIGNOFF PASS with its recorded rows and the `[frozen]` check against the
release that it replaces, its own checks, views and their self-tests, its
draw's proofs, the sign case for release 1.6.1's mutant 33, and digests
for a later comparison (run 31); `make signoff` and CI with the three. The
integration notes give each release's allowed skew between the clock pins
from its own crossing reports, and the sign-off size limit is the planned
52,000 cells (bar 78,000), which every level meets (runs 30 and 31). Every
target is met but the one listed below, so nothing stands in
`signoff/pending`.

Run 30 (`runs/30_size_limit.rst`), `make signoff THREADS=8` in a clean
clone of 7b7246b (the new lock) with an empty build folder, was stopped
after 70 minutes, in the memory derivative's steps, by a command meant for
another job: `SIGNOFF PASS` for `npa`, `npa-eco`, `npa-compact`,
`npa-fast`, `npa-spare`, `npa-metal` and `npa-mem32`, each with its record
check 16 of 16, and the size check of each within 78,000 cells (52,910 to
55,801). Run 31 went on in its build folder: `SIGNOFF PASS npa-lp: 30
passed` (record 16 of 16), `SIGNOFF PASS npa-lpfix: 29 passed`, `SIGNOFF
PASS npa-mem32fix: 29 passed` and `SIGNOFF PASS npa-fastfix: 29 passed`
(record N/A, the recording runs), and `make release-compare` found
releases 1.0 to 1.7 identical to runs 11, 14, 17, 20, 23, 26 and 29. Run 32
(`runs/32_port_mends_clean.rst`), in a clean clone of a8efdf3 with an
empty build folder, built releases 1.7.1, 1.6.1 and 1.3.1 (with releases
1.7, 1.6 and 1.3 for their frozen starts) and signed them off: `SIGNOFF
PASS` for `npa-lpfix`, `npa-mem32fix` and `npa-fastfix`, each with 29
checks and its record check 16 of 16 against run 31's rows; their
layouts, spare lists and views equal run 31's digests, and the port
benches and sign cases passed. No clean `make signoff` over all eleven
levels was run: releases 1.0 to 1.6 were built by run 30's clean clone of
7b7246b, whose stage scripts and settings hash as the landed commit's.

Closed in release 1.7 (power recovery): the lock (its limits with the
power goal and release 1.0's power table of the three masters); the
plan's section and rows L1 to L5 of the design review; the wrappers in
`lp/`, the copy and its design description; the access rates measured
before the layout (run 27); the function sign-off with the draw's
survivors proved on the copy; the settings overlay, the floorplan check's
memory places and the placed check's gate reach (each with a self-test),
the stage report's gating table; the layout with SIGNOFF PASS and its
recorded rows, the own checks, hold census, power parts, pictures and
views (run 28); CI's function sign-off and flow lane for the level, with
the memory derivative's function sign-off moved to `make signoff`; `make
signoff` over all eight layouts, and `make release-compare` over releases
1.0 to 1.6, with release 1.6's digests from run 26. Every target is met,
so nothing stands in `signoff/pending`.

Run 29 (`runs/29_release_1_7.rst`), `make signoff THREADS=8` in a clean
clone of 37f94a5 with an empty build folder and an empty home folder,
ended with exit status 0 in 127 minutes, alone on the machine: `SIGNOFF
PASS npa: 28 passed`, `SIGNOFF PASS npa-eco: 29 passed`, `SIGNOFF PASS
npa-compact: 28 passed`, `SIGNOFF PASS npa-fast: 28 passed`, `SIGNOFF PASS
npa-spare: 28 passed`, `SIGNOFF PASS npa-metal: 29 passed`, `SIGNOFF PASS
npa-mem32: 29 passed` and `SIGNOFF PASS npa-lp: 29 passed`, each with its
record check 16 of 16 equal to runs 08, 10, 13, 16, 19, 22, 25 and 28; the
own checks and views of all eight passed, and `make release-compare` found
releases 1.0 and 1.1 identical to run 11's (32 files), release 1.2 to run
14's (16), release 1.3 to run 17's (16), release 1.4 to run 20's (17),
release 1.5 to run 23's (18) and release 1.6 to run 26's (17 files). The
shared scripts' new settings for the power recovery therefore left every
release as it was. Release 1.7's sign-off figures equal run 28's.

Closed in release 1.6: the memory derivative's lock (its limits with the
two masters' power table and release 1.5's outline); its section in the
specification (the memories, the wrappers and their clock gate, the macro
power per slice and its derivation, the leakage estimate, the clock trees,
the floorplan with the region areas and its trials, the spares, what the
parent and firmware see) and rows D1 to D6 of the design review; the
wrappers in `mem32/`, the slice's model and the copy with both ECOs and the
derivative's design description; its function sign-off (bench with latency
11 and turnaround 1,236, coverage, mutants) with the draw's three survivors
proved on its copy; the settings overlay, with every script that found a
memory by its master now finding it by its wrapper's instance, its defaults
giving the releases' results; sixteen trials of the floorplan and clock
trees (run 24); the layout, SIGNOFF PASS with its recorded rows and the
`[frozen]` check against release 1.5, the own checks with the clocks on
the 13 memory clock pins and the spare census and reach, their self-tests,
pictures and views, compared with release 1.5's in the integration notes
(run 25); CI with the derivative's function sign-off and a lane like the
spare level's; `make signoff` over all seven layouts, and `make
release-compare` over releases 1.0 to 1.5, with release 1.5's digests from
a clean build of its release commit (run 23). Every target is met, so
nothing stands in `signoff/pending`.

Run 26 (`runs/26_release_1_6.rst`), `make signoff THREADS=8` in a clean
clone of 544e19c with an empty build folder, ended with exit status 0 in
104 minutes (beside a CI run for its first 19): `SIGNOFF PASS npa: 28
passed`, `SIGNOFF PASS npa-eco: 29 passed`, `SIGNOFF PASS npa-compact: 28
passed`, `SIGNOFF PASS npa-fast: 28 passed`, `SIGNOFF PASS npa-spare: 28
passed`, `SIGNOFF PASS npa-metal: 29 passed` and `SIGNOFF PASS npa-mem32:
29 passed`, each with its record check 16 of 16 equal to runs 08, 10, 13,
16, 19, 22 and 25; the own checks and views of all seven passed, and `make
release-compare` found releases 1.0 and 1.1 identical to run 11's (32
files), release 1.2 to run 14's (16), release 1.3 to run 17's (16),
release 1.4 to run 20's (17) and release 1.5 to run 23's (18 files).
Release 1.6's layout and views are byte for byte run 25's.

Closed in release 1.5: IRQ_STATUS write-one-to-clear and ID version 3 in
the interface document, with the acknowledge's cycle counts and core reset
taking precedence over every OKAY case of CMD and IRQ_STATUS writes; the
ECO's section in the specification and rows M1 to M5 of the design review;
the RTL patch and a testbench patch written from the interface document,
in `eco/irq_ack/`, which only this level's copy applies; the function
sign-off of the patched copy and mutants of the acknowledge's own
statements; the mapping file with a flop's own clock and nets shared by the
file; the mapping trial (run 21); the metal-only stage on release 1.4's
final database, SIGNOFF PASS with its recorded rows, the own checks with
the census on the used spares and the mask list, their self-tests,
pictures and views, compared with release 1.4's in the integration notes
(run 22); CI with this level's function sign-off and the early sign-off of
this level and release 1.1 on their synthesized netlists; `make signoff`
over all six layouts, and `make release-compare` over releases 1.0 to 1.4,
with release 1.4's digests from a clean build of its release commit (run
20). Every target is met, so nothing stands in `signoff/pending`.

Run 23 (`runs/23_release_1_5.rst`), `make signoff THREADS=8` in a clean
clone of 42ae379 with an empty build folder, ended with exit status 0 in
82 minutes (beside a CI run for its first 40): `SIGNOFF PASS npa: 28
passed`, `SIGNOFF PASS npa-eco: 29 passed`, `SIGNOFF PASS npa-compact: 28
passed`, `SIGNOFF PASS npa-fast: 28 passed`, `SIGNOFF PASS npa-spare: 28
passed` and `SIGNOFF PASS npa-metal: 29 passed`, each with its record check
16 of 16 equal to runs 08, 10, 13, 16, 19 and 22; the own checks and views
of all six passed, and `make release-compare` found releases 1.0 and 1.1
identical to run 11's (32 files), release 1.2 to run 14's (16 files),
release 1.3 to run 17's (16 files) and release 1.4 to run 20's (17 files).
Release 1.5's layout and views are byte for byte run 22's.

Closed in release 1.4: the spare cells' section in the specification (the
class of change served, the groups and their mix, the grid and the reach,
ties, the spare flops' clocks and scan, the stage order, the area) and rows
P1 to P4 of the design review; the spare stage after the register copies
and its settings overlay, whose new settings default to no spares; the
trials at placement and global route (run 18); the layout, SIGNOFF PASS
with its recorded rows, own checks with the spare census at every stage,
the reach, the ECO rehearsal with its self-test and the copies' proof that
covers the spare stage, pictures and views, compared with release 1.1's in
the integration notes (run 19); `make signoff` over all five layouts, and
`make release-compare` over releases 1.0 to 1.3 with release 1.3's digests
from a clean build of its release commit (run 17); CI in lanes side by
side, with the spare level through detailed placement. Every target is met,
so nothing stands in `signoff/pending`.

Run 20 (`runs/20_release_1_4.rst`), `make signoff THREADS=8` in a clean
clone of b169ca3 with an empty build folder, ended with exit status 0 in
77 minutes (beside a CI run for its first 16): `SIGNOFF PASS npa: 28
passed`, `SIGNOFF PASS npa-eco: 29 passed`, `SIGNOFF PASS npa-compact: 28
passed`, `SIGNOFF PASS npa-fast: 28 passed` and `SIGNOFF PASS npa-spare: 28
passed`, each with its record check 16 of 16 equal to runs 08, 10, 13, 16
and 19; the own checks and views of all five passed, and `make
release-compare` found releases 1.0 and 1.1 identical to run 11's (32
files), release 1.2 to run 14's (16 files) and release 1.3 to run 17's (16
files). Release 1.4's layout and views are byte for byte run 19's.

Releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 stay closed as
before, carry the four port faults (release notes, Port mends), and
rebuild identical to runs 29, 26, 23, 20, 17, 14 and 11 (run 31).

Open and known weaknesses:

- Release 1.7.1's ECO rehearsal misses its class, a listed miss: 5
  windows of 40 um hold 7 free spare flops against 8, since two flops of
  the spare grid's column at x = 142 um stand about 3 um east of their
  grid places, out of windows whose other flops stand in the next two
  columns (run 31, trial 3). So `make signoff` ends OPEN, not PASS.
- No `make signoff` has ended on the landed commit: a whole run takes
  about six hours on this machine, longer than a session. Run 34 (releases
  1.0 to 1.7), run 35 (release 1.5 again, and release 1.7.1's part) and
  run 32 (releases 1.7.1, 1.6.1 and 1.3.1 on a8efdf3) stand in; releases
  1.6.1's and 1.3.1's checks, the port benches over every release and `make
  release-compare` were not run on it.
- CI took 64.5 minutes beside run 34 (80 passed, 0 failed), above the
  20-minute aim; it was not timed alone on f653dbb (25.1 minutes alone
  on a8efdf3 with one step fewer).
- Release 1.7.1's SLVT share is 13.5% (5.0% in release 1.7), within the
  28% budget; its access rates and power parts were not measured again.
- The locked bench covers 99.7% of the mended copies' lines; the refusal
  and the dropped valids are exercised by the port bench, which the
  sign-off's coverage does not count.

- Release 1.7's 1,587 ungated functional flops draw 2.12 mW (run 28); the
  750 or so with an enable could take clock gates, from the release RTL or
  inferred by synthesis with their test enables on `scan_en`. Neither was
  tried, so that part of the power stays as release 1.5's.
- Release 1.7's rehearsal of metal-only changes reads -34.3 ps of setup
  at SS for the accumulator change (+48.4 ps on release 1.4); the
  rehearsal judges the spares' places and passes, but such a change would
  need resized spares or a shorter tap there.
- Release 1.7 has 102 logic spare groups where release 1.4 has 104: the
  grid skips points in rows that the placer leaves empty.

- Release 1.6's setup margin at SS is +22.0 ps, 5.9 ps below release 1.5's,
  and it needs 3,918 hold buffers (3,697 in release 1.5); its worst path is
  a lane's sample product, not a memory path.
- Release 1.6's floorplan turns reader B's and the LLR store's slices to
  face west, where the plan had them facing east, because with their pins
  east the placer put the logic that they talk to west of them in every
  trial; slices back to back with their pins outward passed once in four.
  The pin-side verdict judges each slice by the mean place of the cells on
  its pins, which for a slice whose read and write sides pull opposite ways
  sits near its middle. For the releases' macros that verdict also counts
  the clock pin's net, which before the trees are built reaches every flop:
  without it, release 1.0's bank B fails (its connected cells lie west on
  average, CI of 6b0a005), so the releases' pass rests partly on that net.
- Release 1.6's memory power and leakage are the fakeram models' figures
  (1.345 pJ a clock edge, 0.129 mW of leakage a macro, 1.0 mW a slice in
  the drop analysis, derived from the specification's two figures), not a
  silicon memory's.
- Release 1.6's spare groups in the inner channels hold only the narrow
  kinds, so a change at a slice's pins that needs an AOI22, AO21, AND3 or
  XOR2 takes it from the grid, about 22 um away; the rehearsal of
  metal-only changes was not run on this layout.
- The derivative's frozen start is release 1.5's DEF written as a database
  by the open layout tool, since sign-off cannot read the router's
  database; the comparison therefore rests on that DEF, which `make
  release-compare` holds to run 23's digest.

- Release 1.5: the sign-off's mutant draw took none of the acknowledge's
  statements. They are mutated by `make metal-mutants` instead (11 of 11
  caught, in CI), a hand-written list rather than a draw.
- Release 1.5: the new paths were timed on the stage's own extraction and
  in the whole sign-off; the ECO's netlist was not simulated with delays.
  The bench cannot see an acknowledge made by a reset in the cycles before
  any event can set a bit again, and reaches the register file's sampling
  of the clear only through reads, which come at least four clk_reg edges
  after the response.
- Release 1.5 spends 4 flops and 32 gates around the register file and
  control, 32 gates in one 40 um window (above the class of 30 for any
  window, within the register file's 60); a second change there draws on
  fewer spares. The used spare flops are not `dont_touch`, as no spare flop
  is, so a later timing repair could resize one.
- The mask list compares the GDS with release 1.4's flattened, layer by
  layer, in about 2.5 minutes; it checks shapes, not the masks' own data
  preparation.

- Release 1.4's 200 ungated spare flops raise the clock network's power by
  0.39 mW (9.7%), about ten times the plan's estimate, since most of the
  design's flops sit behind clock gates; total power rises by 1.5% (run 19).
- Release 1.4 needs 3,697 hold buffers (3,267 in release 1.1), most of the
  extra at the scan inputs around the ungated spare flops, and its hold
  slack at FF is +11.3 ps (+12.6 ps in release 1.1).
- The rehearsal estimates the new nets from their places and times only the
  function mode; its register-file change takes most of its OR gates as an
  AOI22 and an inverter, since the register groups hold no AO21, and the
  array change's load enable fans out through one inverter to eight groups.
  Its functions are not simulated.
- Timing repair sized two spare flops to a stronger drive; the census
  accepts a spare flop of another drive.
- The speed grade's sign-off draw has four survivors in the solver's
  control (90, 91, 97, 98): 91, 97 and 98 are proved to change nothing
  after a core reset, and 90, like release 1.0's, differs only where its
  log-determinant registers start from power-up values (`make
  mutant-proofs-fast`, in CI). The proof of 97 also rests on netlist checks
  of the multiplier's registers (`tb/README.rst`, Speed grade draw).
- The grade needs 3,789 hold buffers (3,267 in release 1.1), and its SLVT
  cells raise leakage from 0.86 to 0.92 mW. The flow's final report reads
  its setup 7.9 ps below the sign-off's (6.3 ps on release 1.1).
- The lanes' own products (id and pr) are as released; the grade's lane
  change moved only their neighbours' work, and those two stages and the
  accumulators set the grade's margin.
- CI's longest lane is release 1.1's extra mutant proofs. The PDR proof of
  draw 4-23 took 23 s to 789 s in earlier runs and ran past its 2,400 s
  budget in a CI run beside `make signoff`; with one more fact and three
  more claims proved in the same job it took 8 s to 229 s in eight runs,
  but its time still varies, and k-induction alone does not prove it,
  since its claims start only after both resets.
- The sign-off's own draw has three survivors in the solver (90, 91, 97):
  91 and 97 are proved equal after a core reset (`make mutant-proofs`, in
  CI), 90 differs only from power-up values. The eleven survivors of the
  extra draws (seeds 1, 2 and 4) are proved to change nothing that the
  ports show after a reset (`make mutant-proofs-extra`, in CI); the proof of
  draw 4-101 assumes that the AXI master holds ARADDR while ARVALID waits,
  and those of 1-8 and 4-12 that two copies of the same multiplier and
  adder logic give equal results from equal operands (`tb/README.rst`).
- The derivative needs 3,699 hold buffers (3,267 in release 1.1) and its
  tightest global-route window reads 93%, at the LLR store's west edge,
  where lane products cross the store on M6 (run 13).
- The static-drop estimate that chose the derivative's grid compares layouts
  only (2.6% to 4.5% on trial layouts); the sign-off's 1.39% is the figure.
- The solver's read of the counts loses 10.5 ps of its 172.2 ps of setup
  slack at SS in release 1.1 (run 10).
- The sign-off's RTL check leaves compare points on 64 random runs of
  20,000 cycles: 557 of 28,682 in release 1.0, 562 of 28,997 in release
  1.1, 559 of 28,925 in the derivative (run 13), 553 of 30,416 in the
  speed grade (run 16) and 562 of 29,094 in release 1.4 (run 19); in
  release 1.6 it proves 8,985 of 9,549 registers' next states and leaves
  the other 564 to those runs (run 25). They are the lanes' partial and raw products,
  which synthesis restructures, and a few solver registers. In
  function mode a chain of proofs covers the whole netlist (`make equiv`,
  `equiv-clones`, `equiv-stitch`), and the sign-off's equivalence check
  proves each final netlist equal to its synthesized one.
- The stitching proof runs without the equivalence tool's control rule.
- Paths through the memories are estimates: their timing views are typical
  only.
- The ASAP7 DRC of the sign-off checks a sample of the die's windows (56 of
  280 for release 1.0, the speed grade and release 1.4, 44 of 216 for the
  derivative).
- The scan chains of clk_core hold about 1,300 flops each, above the plan's
  1,000, since each chain keeps one domain.
- The release hold ECO still adds about 1,400 buffers that the repair on
  estimated wires judged unneeded, most of them at scan inputs.
- The parent's standalone constraints give outputs no credit for the clock
  path shared with the capturing register (up to 21 ps pessimistic).
- Flat timing across a hierarchy does not apply: the block is one level.

## Running it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's self-checks and the self-test of the listed-miss
judge; the sign-off's design, bench, coverage and
mutant checks of release 1.0 and, after applying the patches to a copy, of
release 1.1, release 1.5, release 1.7.1 and release 1.3.1; the mutants of
release 1.5's acknowledge with their self-test; the proofs of the
surviving mutants of the sign-off draws and the extra draws, and of
releases 1.7.1's and 1.3.1's draws on their copies, after checking that
their survivors are the ones proved; the port bench on the three mended
copies and its failing runs on every earlier release, and the sign case
with its self-test; the early sign-off of releases 1.1
and 1.5 on their synthesized netlists; the LANES = 2
turnaround, the all-ones start and the four-state reset check; for release
1.0 the flow through placement with the floorplan and scan checks, the
equivalence proofs of the placed netlist, the register copies and the scan
stitching with their self-tests, the workload on the stitched netlist and
the early sign-off of the placed design; for the compact derivative and the
speed grade their flow through placement, floorplan and scan checks, the
proof of the globally placed netlist and the early sign-off (and the
derivative's utilization self-test); and for the spare cells the flow
through detailed placement with the checks for unconstrained endpoints and
supplies on the placed layout, the floorplan and placed checks, the proof
of the globally placed netlist, the proof of the copies and the spare stage
with its self-test, the stitch proof, the spare census at the three
placement stages with its self-test, and the early sign-off of the placed
layout; for the memory derivative the same as for the spare cells, with
the utilization bound's self-test; and for release 1.7.1 the same, with
the self-tests of the memory places and the gates' reach. The memory
derivative's function sign-off, draw check and proofs left CI with
release 1.7, and the power recovery's lanes and the speed grade's function
sign-off and proofs with releases 1.7.1 and 1.3.1: those levels are
released and no job edits their RTL, bench or configuration, so `make
signoff` runs them (each full sign-off holds bench, coverage and mutants),
which keeps CI near 20 minutes (review row L3). Release 1.6.1's function
sign-off, draw check and proofs run in `make signoff` too.

The steps form lanes, one or two a level, that run side by side after a
serial prologue that makes the patched copies: as many lanes at once as
`nproc / CI_JOBS`, each step at `CI_JOBS` threads. Each step's log goes to
`build/ci-logs/`, and the script ends with a line `N passed, N failed`.
On a clean clone of f653dbb (the listed misses and the quiet self-tests)
with an empty home folder and `CI_JOBS=4`, beside run 34's `make signoff`
for all of its time, it gave `80 passed, 0 failed` in 3,868 s (64.5
minutes), its longest steps release 1.1's extra mutant proofs (950 s),
the port benches (924 s) and release 1.7.1's function sign-off (753 s);
alone it was not timed on this commit. Alone on the machine, on a clean clone of a8efdf3 (the port mends' scripts,
configurations and recorded rows, which later commits change only in
documents and run records) with an empty home folder and `CI_JOBS=4`, it
gave `79 passed, 0 failed` in 1,505 s (25.1 minutes); the longest steps
were release 1.1's extra mutant proofs (707 s), release 1.3.1's function
sign-off (484 s), the port benches on nine sources (255 s) and release
1.7.1's function sign-off (232 s). On a clean clone of 301120a (release 1.7's commit
37f94a5 with run 29's record and digests) with an empty home folder and
`CI_JOBS=4`, it gave `73 passed, 0 failed` in 1,390 s (23.2 minutes); the
longest steps were release 1.1's extra mutant proofs (468 s, against 350 s
on 74a9a4b: that proof's time varies from run to run) and the five
function sign-offs (239 to 315 s). Alone on the machine, on a clean clone of 74a9a4b with an empty home
folder and `CI_JOBS=4` (three lanes at once on 15 cores), it gave `73
passed, 0 failed` in 1,227 s (20.5 minutes); the longest steps were
release 1.1's extra mutant proofs (350 s) and the five function sign-offs
(255 to 303 s, the power recovery's the longest), and the power recovery's
flow lane took 264 s. Beside the stopped clean `make signoff` of 1437934,
on a clean clone of that commit, it gave `73 passed, 0 failed` in 1,469 s.
With the memory derivative's function sign-off and proofs still in CI and
no power recovery, on a clean clone of 544e19c with an empty home folder and `CI_JOBS=4`
(three lanes at once on 15 cores), beside run 26's `make signoff`, it gave
`62 passed, 0 failed` in 1,122 s (18.7 minutes); the longest steps were
the six function sign-offs (265 to 349 s, the derivative's the longest)
and release 1.1's extra mutant proofs (288 s), and the derivative's lane
took 266 s. Alone on the machine, on a clean clone of 9172b3f (which
changes only documents, run records and the digest script after 544e19c),
it gave `62 passed, 0 failed` in 1,120 s, the extra mutant proofs taking
417 s. An earlier CI of 6b0a005 gave 61 passed and 1 failed: release
1.0's floorplan checks failed the pin-side verdict on bank B once the
verdict left out the clock pin's net, which commit 5b463cb put back.
Before the memory derivative's lanes, on a clean clone of commit 20db5e2 with an empty home folder and
`CI_JOBS=4` (three lanes at once on 15 cores), alone on the machine, it
gave `48 passed, 0 failed` in 716 s (11.9 minutes); the longest steps were
release 1.1's extra mutant proofs (252 s) and the function sign-offs of
the four levels (187 to 231 s). On a clean clone of 42ae379, beside run
23's `make signoff`, it gave 47 passed and 1 failed: the PDR proof of extra
draw 4-23 ran out of its 2,400 s budget, which commit 43ea2eb answered (see
below).

These run only in `make signoff`, because they need the routed layout or
take longer than CI allows: routing, extraction and the whole sign-off of
every level; release 1.5's mapping trial and its stage on release 1.4's
routed database, with everything after it; the memory derivative's clock
trees, routing and frozen start; the memory derivative's draw check and
proofs; the power recovery's clock trees, routing, access rates and power
parts; the own checks on the final layouts
(clocks, SLVT share, clone list, stage report, scan shift, four-state
netlists, the census after the clock trees and on the ECO's layout, the
reach, the ECO rehearsal and the mask list); the hand-off views and their
comparison; and `make release-compare`. The self-tests of the own checks
(`make own-checks-selftest`, `eco-checks-selftest`,
`compact-checks-selftest`, `fast-checks-selftest`, `spare-checks-selftest`,
`metal-checks-selftest`, `mem32-checks-selftest`; `lp-checks-selftest`
and `lp-power-parts-selftest` also in `make signoff`) run on those layouts by
hand and in the runs that the run records name.

| Command | What it does |
|---|---|
| `make` | every result from synthesis to GDS, with the floorplan and scan checks |
| `make place`, `cts`, `route`, `final`, `gds` | one stage and those before it |
| `make signoff` | the above, then the whole sign-off, the project's own checks and the hand-off views of release 1.0, then the ECO and the same three for release 1.1, then the compact derivative, the speed grade and the spare-cell layout and the same three for each, then release 1.5's trial, stage and the same three, then the memory derivative and the same three with its draw's proofs, then the power recovery and the same three with its proofs, access rates, power parts and self-tests, then the speed grade's proofs, then releases 1.7.1, 1.6.1 and 1.3.1 and the same three for each with their proofs and self-tests, the port bench and the sign case, and last the comparison of releases 1.0 to 1.7 with runs 11, 14, 17, 20, 23, 26 and 29; it ends PASS, OPEN (every failure a listed miss of `tests/listed_misses.txt`, exit status 0) or FAIL, with the self-tests' logs in `build/signoff-selftests/` |
| `make listed-miss-selftest` | the judge of the listed misses on made-up reports: a listed miss taken, six bad inputs refused |
| `make handoff` | the hand-off views, the parent's constraints and the timing report, in `build/npa/7_handoff/` |
| `make eco-src`, `eco-synth`, `eco` | the patched copy in `build/npa_eco/src/`, its synthesis, the ECO stage on the routed release layout |
| `make eco-own-checks`, `eco-handoff`, `eco-checks-selftest` | the own checks and the views of release 1.1, compared with release 1.0's |
| `make eco-sim` | every bench run of the patched copy in the simulator |
| `make compact`, `compact-TARGET` | the compact derivative in `build/npa_compact/`, or one target of it (`compact-place`, `compact-equiv`, ...) |
| `make compact-own-checks`, `compact-views`, `compact-checks-selftest` | the derivative's own checks, its views compared with release 1.1's, and the self-tests of the utilization bound and the comparison |
| `make fast`, `fast-TARGET` | the speed grade in `build/npa_fast/` (its patched source in `build/npa_fast/src/`), or one target of it (`fast-place`, `fast-equiv`, `fast-unit-vt`, `fast-hold-report`, ...) |
| `make fast-own-checks`, `fast-views`, `fast-checks-selftest` | the grade's own checks, its views compared with release 1.1's, and the self-tests of its utilization bound, SLVT census and view comparison |
| `make fast-release-timing` | release 1.1's routed layout timed by stage at the grade's clocks |
| `make copy-sim`, `copy-sim-lanes2` | every bench run of the grade's copy at 0.8 ns, and its workload at LANES = 2 |
| `make spare`, `spare-TARGET` | the spare-cell layout of release 1.4 in `build/npa_spare/`, or one target of it (`spare-place`, `spare-census`, `spare-reach`, `spare-rehearsal`, `spare-equiv-clones`, ...) |
| `make spare-own-checks`, `spare-views`, `spare-checks-selftest` | release 1.4's own checks with the census, reach and rehearsal, its views compared with release 1.1's, and the self-tests of the utilization bound, census, reach, rehearsal, spare proof and view comparison |
| `make metal-src`, `metal-synth` | release 1.5's patched copy in `build/npa_metal/src/` (ECO 1's patches, then `eco/irq_ack/`), and its synthesis |
| `make metal-trial`, `metal` | the mapping of `eco/irq_ack/spares.txt` onto release 1.4's final layout in memory, and the metal-only stage, in `build/npa_metal/8_eco/` |
| `make metal-own-checks`, `metal-views`, `metal-checks-selftest` | release 1.5's own checks with the census on the used spares and the mask list, its views compared with release 1.4's, and the self-tests of the census, mask list, placed check and view comparison |
| `make metal-mutants`, `metal-mutants-selftest` | mutants of the acknowledge's statements against the bench, and the check's failure on a mutant that changes nothing |
| `make lp`, `lp-TARGET` | the power recovery of release 1.7 in `build/npa_lp/` (its copy in `build/npa_lp/src/`), or one target of it (`lp-place`, `lp-check`, `lp-hold-report`, `lp-own-checks`, `lp-views`, ...) |
| `make lp-access-rates`, `lp-power-parts`, `lp-checks-selftest` | the six memories' access rates on release 1.5's and this level's RTL, the workload power in parts beside release 1.5's, the self-tests of the level's checks |
| `make mem32`, `mem32-TARGET` | the memory derivative of release 1.6 in `build/npa_mem32/` (its copy in `build/npa_mem32/src/`), or one target of it (`mem32-place`, `mem32-congestion-map`, `mem32-region-area`, `mem32-census`, `mem32-reach`, `mem32-hold-report`, ...) |
| `make mem32-own-checks`, `mem32-views`, `mem32-checks-selftest` | the derivative's own checks with the census and reach, its views compared with release 1.5's, and the self-tests of the floorplan check, utilization bound, census, reach, spare proof and view comparison |
| `make mem32-frozen-start` | release 1.5's final layout as a database with its own macros, the start of the derivative's `[frozen]` check |
| `make lpfix`, `mem32fix`, `fastfix` (and `-TARGET`) | releases 1.7.1, 1.6.1 and 1.3.1 in `build/npa_lpfix/`, `build/npa_mem32fix/` and `build/npa_fastfix/` (copies in `src/` there), or one target of each |
| `make lpfix-own-checks`, `-views`, `-checks-selftest` (and `mem32fix-`, `fastfix-`) | each level's own checks, its views compared with the release that it replaces, and the self-tests of its checks |
| `make portfix-frozen-starts` | releases 1.7's, 1.6's and 1.3's final layouts as databases, the starts of the three levels' `[frozen]` checks |
| `make port-bench SIM_COPY=DIR`, `port-benches`, `sign-cases` | the port bench on one copy in the simulator and in Verilator; on the three mended copies and every earlier release; the sign case with its self-test |
| `make release-compare` | releases 1.0 and 1.1 against the digests of run 11's build (`runs/11_release_digests.txt`), release 1.2 against run 14's, release 1.3 against run 17's, release 1.4 against run 20's, release 1.5 against run 23's, release 1.6 against run 26's and release 1.7 against run 29's (`runs/NN_release_*_digests.txt`); run 31's digests of releases 1.7.1, 1.6.1 and 1.3.1 stand for a later comparison |
| `make region-area`, `ir-estimate`, `congestion-map` (and `compact-...`) | cell density by region, a static-drop estimate and a congestion map of the placed layout |
| `make hold-report` | hold buffers by endpoint and stage, worst hold paths at FF |
| `make equiv`, `equiv-clones`, `equiv-stitch` | the equivalence proofs |
| `make mutant-proofs`, `mutant-proofs-extra`, `mutant-proofs-fast`, `mutant-proofs-mem32`, `mutant-proofs-lp`, `mutant-proofs-lpfix`, `-mem32fix`, `-fastfix` | proofs of the surviving mutants of the sign-off draw, the extra draws and each level's draw |
| `make sim`, `sim-lanes2`, `sim-ones`, `xprop`, `xprop-netlist`, `scan-sim`, `sim-netlist` | testbench runs on RTL and netlists |
| `make lanes` | cell counts at LANES = 2, 3 and 4 |

Results go to `build/`, which can be a link to a cache folder. A stage is redone
only when the content of its inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; its
configurations are `signoff/npa.toml` for release 1.0,
`signoff/npa_eco.toml` for release 1.1, `signoff/npa_compact.toml` for the
compact derivative, `signoff/npa_fast.toml` for the speed grade,
`signoff/npa_spare.toml` for release 1.4, `signoff/npa_metal.toml` for
release 1.5, `signoff/npa_mem32.toml` for release 1.6, `signoff/npa_lp.toml`
for release 1.7, and `signoff/npa_lpfix.toml`, `npa_mem32fix.toml` and
`npa_fastfix.toml` for releases 1.7.1, 1.6.1 and 1.3.1), `patch`, Verilator, OpenROAD and KLayout, and the
synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`, which names each tool and the step it runs. The ASAP7
platform is read from `$FLOW_HOME` (`/opt/orfs/flow`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the memory and clock-gate models |
| `mem32/` | the memory derivative's two memory wrappers of 256x32 slices |
| `lp/` | the power recovery's three gated memory wrappers |
| `portfix/` | the port mends as one RTL patch, applied last to the copies of releases 1.7.1, 1.6.1 and 1.3.1 |
| `tb/` | the self-checking top-level testbench, and the port bench beside it |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated bench cases (`tests/cases`, and the sign case in `tests/cases_sign`), unit benches, scan, reset and equivalence helpers, CI script |
| `constraints/` | `func.sdc` and `shift.sdc`; `func_fast.sdc` for the speed grade |
| `flow/` | the layout scripts and settings, by stage; `flow/compact.mk`, `flow/fast.mk` and `flow/spare.mk` the overlays of the derivative, the speed grade and the spare cells; `flow/metal.mk` the settings of release 1.5's stage; `flow/mem32.mk` and `flow/lp.mk` the memory derivative's and the power recovery's overlays; `flow/lpfix.mk`, `mem32fix.mk` and `fastfix.mk` those of releases 1.7.1, 1.6.1 and 1.3.1 |
| `tools/` | everything that names a tool: make includes, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `eco/` | the patches of release 1.1's ECO (RTL and testbench); `eco/irq_ack/` those of release 1.5's with its spare mapping |
| `fast/` | the speed grade's RTL patches on release 1.1's source |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
