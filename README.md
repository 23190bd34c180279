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

## Release 1.0

Release 1.0 (`doc/release.rst`) is commit 391ccd8, tagged `v1.0`. Run 09
(`runs/09_release.rst`), `make signoff` in a clean clone of that commit
with an empty build folder, gave **SIGNOFF PASS** with 29 checks, passed
the project's own checks and built the hand-off views, the timing report
and the standalone constraints. Its layout equals that of run 08 (commit
29d6e9f): commits between change only documents, checks and run records.
Commits after the release change only run records, pictures, documents and
the proofs of the surviving mutants, none of them an input of the layout or
the sign-off.

## Targets and results

Figures come from run 08 (`runs/08_hold_at_cause.rst`): `make` on commit
29d6e9f, then `signoff run signoff/npa.toml --record`, which gave **SIGNOFF
PASS**, then `make own-checks handoff own-checks-selftest`, which all
passed. The flow gives the same layout for the same inputs, and in run
09 the sign-off's record check found every recorded figure equal to run
08's.

| Target | Limit | Measured | Made by |
|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks, 0 failed (29 with the record in run 09) | sign-off, runs 08 and 09 |
| Setup slack at SS, clk_core 888.88 ps / clk_reg 1,777.76 ps | >= 0 | +26.3 ps | sign-off `slack`, run 08 |
| Hold slack at FF | >= 0 | +12.9 ps | sign-off `slack`, run 08 |
| Function, bit-exact to the model | every bench run | 11 runs pass on RTL; workload on both netlists from 4 starts each | sign-off `bench`, `gatesim`, run 08 |
| Latency, sample read to accumulator update | <= 13 cycles | 11 (RTL and both netlists) | `bench_latency_cycles`, run 08 |
| Turnaround at LANES = 2 | <= 2,300 cycles | 2,260 | `make sim-lanes2`, run 08 |
| Turnaround at LANES = 4 (built) | <= 2,300 cycles | 1,236 (RTL and both netlists) | `bench_turnaround_cycles`, run 08 |
| Insertion delay, every sink incl. memories | <= 350 ps | 220.1 ps clk_core, 225.4 ps clk_reg (SS) | `make own-checks`, run 08 |
| Clock skew, every sink incl. memories | <= 80 ps | 59.2 ps clk_core, 2.7 ps clk_reg (SS) | `make own-checks`, run 08 |
| Port registers from the mean arrival | <= 30 ps | 12.7 ps | sign-off `clocks`, run 08 |
| Static IR drop, VDD and VSS | <= 2% | 1.37% (9.6 mV) | sign-off `ir`, run 08 |
| SLVT share of cells | <= 28% | 4.7% | `make own-checks`, run 08 |
| Outline, frozen at RTL freeze | 3:2, 53% at the start; die 25,630 to 25,645 um2 | 196.182 x 130.680 um (25,637 um2, 1.501), 53.02% | sign-off `goals`, `make own-checks`, run 08 |
| Cells | about 52,000 | 52,935 synthesized; 53,951 logic cells after scan and copies | `make lanes`, sign-off `size`, run 08 |
| Signals on M1 to M7 | M7 top | no signal above M7 | sign-off `routing`, own check, run 08 |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | sign-off, run 08 |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | sign-off `coverage`, run 08 |
| Mutants | 85% of all, 70% in control | 30 of 30, 17 of 20 | sign-off `mutants`, run 08 |
| Power on the workload | reported | 42.2 mW (28.5 mW in the memories) | sign-off `power`, run 08 |
| Hold buffers | reported | 3,264 (200.8 um2) | `make hold-report`, run 08 |
| Scan chains | 8 chains, one clock domain each | 7 of 1,288-1,289 flops on clk_core, 1 of 322 on clk_reg; shift passes | `make scan-sim`, run 08 |
| Clone list and per-stage report | match the routed database | 54 copies listed and present; every stage equal to a fresh report_checks | `make own-checks`, run 08 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, timing report | all present and checked; standalone SDC within 0.05 ps of the final report | `make handoff`, runs 08 and 09 |


## Status

RTL freeze: declared at commit 551556f, the last change to `rtl/` apart from
an assertion that now waits for the first reset (the netlist is unchanged).
The frozen outline (die 196.182 x 130.680 um, core 191.862 x 126.360 um) is
an input of the floorplan and a goal of the sign-off.

Closed: the specification, reference model, full RTL at LANES = 4 and the
testbench; synthesis, placement, clock trees, routing, hold ECO and GDS;
the whole sign-off (SIGNOFF PASS in runs 08 and 09) and the project's own checks;
the hand-off views (`make handoff`: GDS, abstract LEF, SS and FF Liberty,
netlist, SPEF, the flow's SDC, standalone SDC for the parent and a timing
report); proofs in CI of each layout step that changes the netlist up to
the one that sign-off takes as synthesized; the second review's four cases
(rows S1 to S4 of the design review).

Open and known weaknesses:

- 557 of 28,682 compare points of the sign-off's RTL check rest on random
  cycles, because the copied distribution registers have no partner in the
  RTL. In function mode a chain of proofs covers them instead: the netlist
  after global placement against the RTL (`make equiv`), the register
  copies (`make equiv-clones`), the scan stitching (`make equiv-stitch`),
  and the final netlist against the stitched one (sign-off).
- The stitching proof runs without the equivalence tool's control rule, so
  glitches on clocks and resets are not looked for there, and the order of
  the flops within a chain is checked only by the shift test.
- Paths through the memories are estimates: their timing views are typical
  only.
- Three control mutants in the solver survive the sign-off's draw
  (17 of 20 caught in control). The model checker proves two of them (91,
  97) equal to the RTL after a core reset (`make mutant-proofs`, in CI),
  since the equivalence tool gave no answer on them. The third (90) differs
  only from power-up values of the solver's log-determinant registers,
  which no simulation start reproduces, so it stays a survivor (see
  `tb/README.rst`).
- The ASAP7 DRC of the sign-off checks 56 of the 280 windows of the die.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
- The scan chains of clk_core hold about 1,290 flops each, above the plan's
  1,000, because clk_reg has only 322 flops and each chain keeps one clock
  domain.
- The hold ECO still adds 1,395 buffers that the repair on estimated wires
  judged unneeded, most of them at scan inputs.
- The parent's standalone constraints give outputs no credit for the clock
  path shared with the capturing register (up to 21 ps pessimistic).


## Running it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's self-checks; the sign-off's design, bench, coverage and
mutant checks; the proofs of the surviving mutants; the LANES = 2 turnaround, the all-ones start and the
four-state reset check; the flow through placement with the floorplan and
scan checks; the equivalence proofs of the placed netlist, the register
copies and the scan stitching with their selftests; the workload on the
stitched netlist; and the early sign-off of the placed design. It ends with
a line `N passed, N failed`. On a clean clone of commit ba2f95f with an
empty home folder it gave `15 passed, 0 failed` in about six minutes.

| Command | What it does |
|---|---|
| `make` | every result from synthesis to GDS, with the floorplan and scan checks |
| `make place`, `cts`, `route`, `final`, `gds` | one stage and those before it |
| `make signoff` | the above, then the whole sign-off, the project's own checks and the hand-off views |
| `make handoff` | the hand-off views, the parent's constraints and the timing report, in `build/npa/7_handoff/` |
| `make hold-report` | hold buffers by endpoint and stage, worst hold paths at FF |
| `make equiv`, `equiv-clones`, `equiv-stitch` | the equivalence proofs |
| `make mutant-proofs` | proofs of the surviving mutants |
| `make sim`, `sim-lanes2`, `sim-ones`, `xprop`, `xprop-netlist`, `scan-sim`, `sim-netlist` | testbench runs on RTL and netlists |
| `make lanes` | cell counts at LANES = 2, 3 and 4 |

Results go to `build/`, which can be a link to a cache folder. A stage is redone
only when the content of its inputs changes.

Required tools: the sign-off command `signoff` (the project's sign-off; its
configuration is `signoff/npa.toml`), Verilator, OpenROAD and KLayout, and the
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
