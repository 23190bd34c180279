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

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO: the eight context counts
of the last solve are readable at CTX_COUNT0 to CTX_COUNT7 (0x080 to 0x09C),
beside FAIL_MASK, and ID reads version 2 (`doc/release.rst`). The release 1.0
RTL, scripts and settings are unchanged, and `make` still builds and signs
off the release 1.0 layout. The change is a set of patches in `eco/` (RTL and
testbench) and a scripted ECO stage, `flow/eco_counts.tcl`, on the routed
release 1.0 database: 327 cells of logic and 6 repair buffers, no release
cell moved, removed or resized. It has its own sign-off configuration,
`signoff/npa_eco.toml`, with the same locked limits, a frozen table on the
release layout and its own targets.

![New cells of the ECO around the accumulator array and the register file](doc/eco.png)

The ECO's cells around the accumulator array (west) and the register file
(south east): copies and their D gates in red, the selection in orange, the
register-side decode in blue.

Release 1.1 is commit 51b4ffc, tagged `v1.1` (the README names the commit
whether or not the tag lands). Run 11 (`runs/11_release_1_1.rst`), `make
signoff` in a clean clone of that commit with an empty build folder, gave
**SIGNOFF PASS** for release 1.0 (`npa`, 28 checks) and for release 1.1
(`npa-eco`, 29 checks, the record check among them), passed the own checks
of both layouts and built both sets of views, in 30 minutes. Run 10
(`runs/10_context_counts_eco.rst`) made the ECO and recorded its figures;
run 11 gave the same layout byte for byte. Release 1.0 itself (commit
391ccd8, tag `v1.0`) was signed off in runs 08 and 09. Commits after
51b4ffc change only documents and run records.

## Targets and results

Release 1.1 figures come from run 10 and are the same in run 11 (commit
51b4ffc), release 1.0 figures from run 08
(`runs/08_hold_at_cause.rst`, commit 29d6e9f, confirmed by run 09 on the
release commit). The flow gives the same layout for the same inputs.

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

Closed in release 1.1: the change plan's register map in the interface
document, the ECO in the specification and rows E1 and E2 in the design
review; the RTL and testbench patches (the reference model needed no
change); the ECO stage on the routed release layout, its sign-off with the
frozen table and targets, the ECO's own checks and hand-off views; CI runs
the patched copy's design, bench, coverage and mutant checks.

Release 1.0 (RTL freeze at commit 551556f) stays closed as before: the
specification, model, RTL and testbench; the flow to GDS; its sign-off in
runs 08 and 09; its own checks and views.

Open and known weaknesses:

- The solver's read of the counts loses 10.5 ps of its 172.2 ps of setup
  slack at SS to the new load on the count flops and the new gate on their
  clock leaf (run 10).
- Eleven mutants of extra draws (seeds 1, 2 and 4, outside the sign-off's
  draw) survive in release code; `tb/README.rst` argues each, and no tool
  has proved them. The sign-off's own draw has three survivors in the
  solver (90, 91, 97): 91 and 97 are proved equal after a core reset
  (`make mutant-proofs`, in CI), 90 differs only from power-up values.
- The sign-off's RTL check leaves compare points on 64 random runs of
  20,000 cycles: 557 of 28,682 in release 1.0 and 562 of 28,997 in release
  1.1 (`runs/10_rtl_random_points.txt`). They are the lanes' partial and raw
  products, which synthesis restructures, and a few solver registers, not
  registers behind the copied distribution registers as the release 1.0
  notes said. In function mode a chain of proofs covers the whole netlist
  (`make equiv`, `equiv-clones`, `equiv-stitch`), and the ECO's equivalence
  check proves its netlist equal to the resynthesized patched RTL with
  nothing left on random cycles.
- The stitching proof runs without the equivalence tool's control rule.
- Paths through the memories are estimates: their timing views are typical
  only.
- The ASAP7 DRC of the sign-off checks 56 of the 280 windows of the die.
- The scan chains of clk_core hold about 1,290 flops each (chain 2 1,394 in
  release 1.1), above the plan's 1,000, since each chain keeps one domain.
- The release 1.0 hold ECO still adds 1,395 buffers that the repair on
  estimated wires judged unneeded, most of them at scan inputs.
- The parent's standalone constraints give outputs no credit for the clock
  path shared with the capturing register (up to 21 ps pessimistic).
- Flat timing across a hierarchy does not apply: the block is one level.

## Running it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's self-checks; the sign-off's design, bench, coverage and
mutant checks of release 1.0 and, after applying the ECO's patches to a
copy, of release 1.1; the proofs of the surviving mutants; the LANES = 2
turnaround, the all-ones start and the four-state reset check; the flow
through placement with the floorplan and scan checks; the equivalence
proofs of the placed netlist, the register copies and the scan stitching
with their selftests; the workload on the stitched netlist; and the early
sign-off of the placed design. It ends with a line `N passed, N failed`.
On a clean clone of commit 663c37f with an empty home folder it gave `17
passed, 0 failed` in 11.5 minutes at `CI_JOBS=4`, beside a `make signoff`.

| Command | What it does |
|---|---|
| `make` | every result from synthesis to GDS, with the floorplan and scan checks |
| `make place`, `cts`, `route`, `final`, `gds` | one stage and those before it |
| `make signoff` | the above, then the whole sign-off, the project's own checks and the hand-off views of release 1.0, then the ECO and the same three for release 1.1 |
| `make handoff` | the hand-off views, the parent's constraints and the timing report, in `build/npa/7_handoff/` |
| `make eco-src`, `eco-synth`, `eco` | the patched copy in `build/npa_eco/src/`, its synthesis, the ECO stage on the routed release layout |
| `make eco-own-checks`, `eco-handoff`, `eco-checks-selftest` | the own checks and the views of release 1.1, compared with release 1.0's |
| `make eco-sim` | every bench run of the patched copy in the simulator |
| `make hold-report` | hold buffers by endpoint and stage, worst hold paths at FF |
| `make equiv`, `equiv-clones`, `equiv-stitch` | the equivalence proofs |
| `make mutant-proofs` | proofs of the surviving mutants |
| `make sim`, `sim-lanes2`, `sim-ones`, `xprop`, `xprop-netlist`, `scan-sim`, `sim-netlist` | testbench runs on RTL and netlists |
| `make lanes` | cell counts at LANES = 2, 3 and 4 |

Results go to `build/`, which can be a link to a cache folder. A stage is redone
only when the content of its inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; its
configurations are `signoff/npa.toml` for release 1.0 and
`signoff/npa_eco.toml` for release 1.1), `patch`, Verilator, OpenROAD and KLayout, and the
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
| `flow/` | the layout scripts and settings, by stage |
| `tools/` | everything that names a tool: make includes, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `eco/` | the patches of release 1.1's ECO (RTL and testbench) |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
