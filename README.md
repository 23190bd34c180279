# Patina-NPA

Patina-NPA is the noise-predictor re-adaptation engine of a two-reader hard-disk
read channel. After each LDPC iteration it re-estimates, for each of 8
data-dependent contexts, a one-tap 2x2 cross-track noise predictor and the 2x2
prediction-error covariance with its inverse and log2 determinant, from both
readers' samples and the decoder's LLRs over a 4,096-bit training window. It is
one flat block, `npa`, on ASAP7 at 1.125 GHz, with six SRAM macros and four lanes
(LANES = 4).

![Placed layout of npa](doc/layout.png)

Sample banks in the west, the LLR store against the north edge, the matrix
store against the east edge; `doc/routed.png` shows the routed block.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Releases

| Release | What | Commit | Sign-off |
|---|---|---|---|
| 1.2 | release 1.1's function in the compact derivative's outline, 177.930 x 118.530 um | aad4eaa (`v1.2`) | `signoff/npa_compact.toml`, runs 13 and 14 |
| 1.1 | release 1.0 with the context counts, by an ECO on the routed layout | 51b4ffc (`v1.1`) | `signoff/npa_eco.toml`, runs 10 and 11 |
| 1.0 | the block, 196.182 x 130.680 um | 391ccd8 (`v1.0`) | `signoff/npa.toml`, runs 08 and 09 |

The README names the commits whether or not the tags land. Commits after
aad4eaa change the self-tests of the view comparisons, the proofs of the
extra mutant draws and documents, nothing that `make signoff` builds. Each release
still builds and signs off from the same tree: `make signoff` builds release
1.0, applies the ECO of release 1.1, builds the compact derivative, signs
off all three, runs the own checks of each, builds each set of views and
compares the release layouts with run 11's (`make release-compare`).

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

The derivative's figures come from run 13 (`runs/13_compact_signoff.rst`,
commit d040b45), release 1.1's from run 10 (commit 51b4ffc) and release
1.0's from run 08 (commit 29d6e9f); run 14 (`runs/14_release_1_2.rst`), `make
signoff` in a clean clone of aad4eaa, gave SIGNOFF PASS for all three
(`npa` 28 checks, `npa-eco` 29, `npa-compact` 28, each with its record
check equal to those runs), passed the own checks of each, built each set
of views, found the release layouts and views identical to run 11's and the
derivative's identical to run 13's, in 32 minutes. The flow gives the same
layout for the same inputs.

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

Closed in release 1.2: the compact derivative's section in the
specification and rows C1 to C5 of the design review; the derivative's
settings as an overlay whose new settings default to the release's; the
trials at placement and global route (run 12); its layout, sign-off, own
checks, pictures and views, with the comparison against release 1.1's views
in the integration notes (run 13); the floorplan check's utilization bound
and its self-test; `make signoff` over all three layouts with the release
comparison; CI runs the derivative to placement with its checks, proof and
early sign-off. The eleven survivors of release 1.1's extra mutant draws
are settled by proofs, and the fill counts of run 10's record were
corrected from the ECO stage's figures.

Releases 1.1 and 1.0 stay closed as before, and rebuild identical to run
11's.

Open and known weaknesses:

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
  20,000 cycles: 557 of 28,682 in release 1.0, 562 of 28,997 in release 1.1
  and 559 of 28,925 in the derivative (run 13). They are the lanes' partial and raw
  products, which synthesis restructures, and a few solver registers. In
  function mode a chain of proofs covers the whole netlist (`make equiv`,
  `equiv-clones`, `equiv-stitch`), and the sign-off's equivalence check
  proves each final netlist equal to its synthesized one.
- The stitching proof runs without the equivalence tool's control rule.
- Paths through the memories are estimates: their timing views are typical
  only.
- The ASAP7 DRC of the sign-off checks a sample of the die's windows (56 of
  280 for release 1.0, 44 of 216 for the derivative).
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

It runs the model's self-checks; the sign-off's design, bench, coverage and
mutant checks of release 1.0 and, after applying the ECO's patches to a
copy, of release 1.1; the proofs of the sign-off draw's surviving mutants; the LANES = 2
turnaround, the all-ones start and the four-state reset check; the proofs
of the eleven surviving mutants of the extra draws; the flow
through placement with the floorplan and scan checks; the equivalence
proofs of the placed netlist, the register copies and the scan stitching
with their selftests; the workload on the stitched netlist; the early
sign-off of the placed design; and for the compact derivative its flow
through placement, its floorplan and scan checks, the self-test of the
utilization bound, the equivalence proof of its globally placed netlist and
its early sign-off. It ends with a line `N passed, N failed`.
On a clean clone of commit 732c2ff, which adds the proofs of the extra
mutant draws, with an empty home folder it gave `23 passed, 0 failed` in
14.8 minutes at `CI_JOBS=4`; on the release commit aad4eaa it gave `22
passed, 0 failed` in 11.5 minutes, beside run 14.

| Command | What it does |
|---|---|
| `make` | every result from synthesis to GDS, with the floorplan and scan checks |
| `make place`, `cts`, `route`, `final`, `gds` | one stage and those before it |
| `make signoff` | the above, then the whole sign-off, the project's own checks and the hand-off views of release 1.0, then the ECO and the same three for release 1.1, the comparison of both with run 11's, then the compact derivative and the same three for it |
| `make handoff` | the hand-off views, the parent's constraints and the timing report, in `build/npa/7_handoff/` |
| `make eco-src`, `eco-synth`, `eco` | the patched copy in `build/npa_eco/src/`, its synthesis, the ECO stage on the routed release layout |
| `make eco-own-checks`, `eco-handoff`, `eco-checks-selftest` | the own checks and the views of release 1.1, compared with release 1.0's |
| `make eco-sim` | every bench run of the patched copy in the simulator |
| `make compact`, `compact-TARGET` | the compact derivative in `build/npa_compact/`, or one target of it (`compact-place`, `compact-equiv`, ...) |
| `make compact-own-checks`, `compact-views`, `compact-checks-selftest` | the derivative's own checks, its views compared with release 1.1's, and the self-tests of the utilization bound and the comparison |
| `make release-compare` | releases 1.0 and 1.1 against the digests of run 11's build (`runs/11_release_digests.txt`) |
| `make region-area`, `ir-estimate`, `congestion-map` (and `compact-...`) | cell density by region, a static-drop estimate and a congestion map of the placed layout |
| `make hold-report` | hold buffers by endpoint and stage, worst hold paths at FF |
| `make equiv`, `equiv-clones`, `equiv-stitch` | the equivalence proofs |
| `make mutant-proofs` | proofs of the surviving mutants |
| `make sim`, `sim-lanes2`, `sim-ones`, `xprop`, `xprop-netlist`, `scan-sim`, `sim-netlist` | testbench runs on RTL and netlists |
| `make lanes` | cell counts at LANES = 2, 3 and 4 |

Results go to `build/`, which can be a link to a cache folder. A stage is redone
only when the content of its inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; its
configurations are `signoff/npa.toml` for release 1.0,
`signoff/npa_eco.toml` for release 1.1 and `signoff/npa_compact.toml` for the
compact derivative), `patch`, Verilator, OpenROAD and KLayout, and the
synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`, which names each tool and the step it runs. The ASAP7
platform is read from `$FLOW_HOME` (`/opt/orfs/flow`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the memory and clock-gate models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated bench cases, unit benches, scan, reset and equivalence helpers, CI script |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts and settings, by stage; `flow/compact.mk` the derivative's overlay |
| `tools/` | everything that names a tool: make includes, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `eco/` | the patches of release 1.1's ECO (RTL and testbench) |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
