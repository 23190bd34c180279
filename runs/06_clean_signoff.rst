Run 06: clean build and whole sign-off
======================================

A fresh clone of commit ec3cbb2 was built from an empty ``build/`` with
``make`` (synthesis to GDS), then signed off with ``signoff run
signoff/npa.toml -j 8 --record``, followed by ``make own-checks handoff``.
This is the run that the README's figures come from. The commits after
ec3cbb2 up to the README's change only the pictures, the CI's equivalence
step and the documents; none touches the RTL, the constraints or a stage
script.

The sign-off's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  crossings    2 of 2 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 128 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  corners      11 of 11 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  bench        15 of 15 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 376 s
    PASS  constrained  19 of 19 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 377 s
    PASS  sdc          21 of 21 items passed, 377 s
    PASS  routing      5 of 5 items passed, 406 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  macros       15 of 15 items passed, 527 s
    PASS  coverage     3 of 3 items passed, 564 s
    PASS  rtl          7 of 7 items passed, 587 s
    PASS  gatesim      22 of 22 items passed, 591 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote
``runs/signoff.csv``, which is now committed, so later runs compare against
it.

Notes the sign-off printed and what they mean for the design:

- The rtl check is a proof for 28,126 of 28,682 compare points. The other
  556, all behind the copied distribution registers (listed under
  ``[[retimed]]``), rest on 64 random runs of 20,000 cycles. The final
  netlist is proved equal to the netlist written after scan stitching, and
  the netlist after global placement is proved equal to the RTL by the
  project's own equivalence step (``make equiv``).
- Paths through the six memories are estimates, because their timing views
  are typical only and carry a 10% derate.
- DRC ran on 56 of the die's 280 windows, as the sign-off does for a die of
  this size.
- Three control mutants survive (90, 91 and 97, all in the solver); the
  testbench README explains why no port can show them.

The project's own checks (``make own-checks``) all passed: outline and
utilization (53.02%), pin sides and layers, macro orientation and halos,
clock insertion and skew over every sink including the memory clock pins
(clk_core 217.1 ps and 51.7 ps at SS, clk_reg 225.7 ps and 4.9 ps), SLVT
share (4.4%), the clone list and per-stage report against the routed
database, the scan shift through all eight chains, the reset check on both
netlists, the workload on the stitched netlist and the LANES = 2 turnaround
(2,260 cycles).
