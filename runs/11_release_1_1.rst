Run 11: releases 1.0 and 1.1 from a clean clone
===============================================

``make signoff THREADS=8`` was run once in a fresh clone of commit 51b4ffc
with an empty ``build/`` folder and ``RUN_LABEL="run 11"``. It rebuilt
release 1.0 from synthesis to GDS and signed it off, ran its own checks and
views, then applied the ECO's patches to a copy, synthesized the copy, ran
the ECO stage on the routed release layout, signed that off, and ran the
ECO's own checks and views with their comparison against release 1.0. It
ended with exit status 0 after 30 minutes 12 seconds, beside a CI run on
another clone. ``make own-checks-selftest`` and ``make eco-checks-selftest``
followed in the same folder and passed.

The two verdicts::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of release 1.0 and of the ECO

Lines of the ECO's sign-off::

    PASS  frozen       7 of 7 items passed, 156 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  bench        16 of 16 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  equiv        6 of 6 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  drc          3 of 3 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_turnaround_cycles=1236 bench_latency_cycles=11
    synth_cells=53154 die_area_um2=25637 core_area_um2=24244
    cell_area_um2=8815.5 wire_length_um=3.6235e+05 power_mw=42.162
    period_ns=0.88888 setup_slack_ns=0.026341 hold_slack_ns=0.012629

Both record checks found every recorded figure equal to runs 08 and 10.
The ECO's database, DEF, netlist, SPEF, scan chain list and cell report
are byte for byte those of run 10, and so are the release 1.1 views apart
from the timing report's header and the GDS time stamps. The lock check
had nothing to compare in a clone that stands alone; it passed in run 10.

The own checks of the ECO layout (``make eco-own-checks``) gave 220.1 ps of
insertion and 59.2 ps of skew on clk_core at SS (131.0 and 36.7 ps at FF),
226.3 and 2.9 ps on clk_reg, 4.7% SLVT, the clone list and stage report in
agreement with the database, four-state reset runs passing on both
netlists, and every chain shifting (chain 2 with 1,394 flops, 301 bits
checked, 0 wrong).

The release 1.0 part gave the figures of runs 08 and 09. CI on a clean
clone of commit 663c37f (documents only after 51b4ffc) with an empty home
folder and ``CI_JOBS=4`` gave ``17 passed, 0 failed`` in 11 minutes 33
seconds, beside this run.
