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

## Targets and results

Figures come from run 06 (`runs/06_clean_signoff.rst`): a clean build of
commit ec3cbb2 with `make`, then `signoff run signoff/npa.toml`, which gave
**SIGNOFF PASS**, then `make own-checks handoff`. Later commits change only
documents, pictures and the CI's equivalence step. Run 07, `make signoff`
on a clean clone of commit 152ac15, gave SIGNOFF PASS again with the same
figures, its own checks and hand-off views passing.

| Target | Limit | Measured | Made by |
|---|---|---|---|
| Sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks, 0 failed | sign-off, run 06 |
| Setup slack at SS, clk_core 888.88 ps / clk_reg 1,777.76 ps | >= 0 | +19.8 ps | sign-off `slack`, run 06 |
| Hold slack at FF | >= 0 | +4.0 ps | sign-off `slack`, run 06 |
| Function, bit-exact to the model | every bench run | 11 runs pass on RTL; workload on both netlists from 4 starts each | sign-off `bench`, `gatesim`, run 06 |
| Latency, sample read to accumulator update | <= 13 cycles | 11 (RTL and both netlists) | `bench_latency_cycles`, run 06 |
| Turnaround at LANES = 2 | <= 2,300 cycles | 2,260 | `make sim-lanes2`, run 06 |
| Turnaround at LANES = 4 (built) | <= 2,300 cycles | 1,236 (RTL and both netlists) | `bench_turnaround_cycles`, run 06 |
| Insertion delay, every sink incl. memories | <= 350 ps | 217.1 ps clk_core, 225.7 ps clk_reg (SS) | `make own-checks`, run 06 |
| Clock skew, every sink incl. memories | <= 80 ps | 51.7 ps clk_core, 4.9 ps clk_reg (SS) | `make own-checks`, run 06 |
| Port registers from the mean arrival | <= 30 ps | 7.1 ps | sign-off `clocks`, run 06 |
| Static IR drop, VDD and VSS | <= 2% | 1.37% (9.6 mV) | sign-off `ir`, run 06 |
| SLVT share of cells | <= 28% | 4.4% | `make own-checks`, run 06 |
| Starting utilization | 53% | 53.02% | `make own-checks`, run 06 |
| Outline | 3:2 | 196.182 x 130.680 um die (1.501) | `make own-checks`, run 06 |
| Cells | about 52,000 | 52,935 synthesized; 53,951 logic cells after scan and copies | `make lanes`, sign-off `size`, run 06 |
| Signals on M1 to M7 | M7 top | no signal above M7 | sign-off `routing`, own check |
| DRC, LVS, routing | clean | 0 DRC, LVS pass, 0 router violations | sign-off, run 06 |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | sign-off `coverage`, run 06 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off `mutants`, run 06 |
| Power on the workload | reported | 42.6 mW (28.5 mW in the memories) | sign-off `power`, run 06 |
| Scan chains | 8 chains, one clock domain each | 7 of 1,288-1,289 flops on clk_core, 1 of 322 on clk_reg; shift passes | `make scan-sim`, run 06 |


## Status

RTL freeze: declared at commit 551556f, the last change to `rtl/`, with
the outline above (core 191.862 x 126.360 um). The specification gives the
frozen outline.

Closed: the specification, reference model, full RTL at LANES = 4 and the
testbench; synthesis, placement, clock trees, routing and GDS; the whole
sign-off (SIGNOFF PASS in run 06) and the project's own checks; the hand-off
views (`make handoff`: GDS, abstract LEF, SS and FF Liberty, netlist, SPEF,
SDC); the second review's four cases (rows S1 to S4 of the design review).

Open and known weaknesses:

- Hold slack at FF is 4.0 ps. It passes, but a change near the memories or
  the scan hops can take it away.
- 556 of 28,682 compare points of the sign-off's RTL check rest on random
  cycles, not proof, because the copied distribution registers have no
  partner in the RTL. The netlist after global placement is proved equal to
  the RTL, and the final netlist to the stitched one.
- Paths through the memories are estimates: their timing views are typical
  only.
- Three control mutants in the solver survive; no port can show them (see
  `tb/README.rst`).
- The ASAP7 DRC of the sign-off checks 56 of the 280 windows of the die.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
- The scan chains of clk_core hold about 1,290 flops each, above the plan's
  1,000, because clk_reg has only 322 flops and each chain keeps one clock
  domain.
- An RTL assertion in the LLR window fires before reset from an all-ones
  start; no sign-off run starts the RTL that way.


## Running it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's self-checks; the sign-off's design, bench, coverage and
mutant checks; the LANES = 2 turnaround and the four-state reset check; the
flow through placement with the floorplan and scan checks; the equivalence proof
and the workload on the stitched netlist; and the early sign-off of the placed
design. It ends with a line `N passed, N failed`. On a clean clone with an
empty home folder it gave `9 passed, 0 failed` in about five minutes.

| Command | What it does |
|---|---|
| `make` | every result from synthesis to GDS, with the floorplan and scan checks |
| `make place`, `cts`, `route`, `final`, `gds` | one stage and those before it |
| `make signoff` | the above, then the whole sign-off and the project's own checks |
| `make sim`, `sim-lanes2`, `xprop`, `xprop-netlist`, `scan-sim`, `sim-netlist` | testbench runs on RTL and netlists |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
