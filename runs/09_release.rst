Run 09: release 1.0 from a clean clone
======================================

``make signoff`` was run once in a fresh clone of commit 391ccd8, the
release commit, with an empty ``build/`` folder and ``RUN_LABEL="run 09"``.
It rebuilt the block from synthesis to GDS, ran the whole sign-off, the
project's own checks and the hand-off views with their checks, and ended
with exit status 0 after 15 minutes 39 seconds on 8 threads. ``make
own-checks-selftest`` and ``make hold-report`` followed in the same
folder and passed. The hand-off views, the timing report, the standalone
constraints and the two layout pictures in ``doc/`` come from this run.

The sign-off's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  corners      11 of 11 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  crossings    2 of 2 items passed, 185 s
    PASS  routing      5 of 5 items passed, 356 s
    PASS  bench        15 of 15 items passed, 380 s
    PASS  power        4 of 4 items passed, 528 s
    PASS  clocks       16 of 16 items passed, 536 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  gatesim      22 of 22 items passed, 618 s
    PASS  ir           2 of 2 items passed, 637 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 789 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_turnaround_cycles=1236 bench_latency_cycles=11
    synth_cells=55653 die_area_um2=25637 core_area_um2=24244
    cell_area_um2=8755.8 wire_length_um=3.5905e+05 power_mw=42.152
    period_ns=0.88888 setup_slack_ns=0.026341 hold_slack_ns=0.012922
    SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The other passing checks (size, structure, grid, parasitics, macros,
exceptions, constrained, sdc) are left out above. The record check
compared every recorded figure with run 08's and found them equal, so the
README's figures, which name run 08, hold for the release. The hand-off
netlist, SPEF, abstract, both timing views and the standalone constraints
are byte for byte those of run 08, and the GDS differs only in the time
stamps of its library and structure headers.

The timing report's summary (``build/npa/7_handoff/npa_timing.rpt``,
header ``run 09, commit 391ccd8... (clean)``)::

    mode   check  corner  worst   tns  endpoints  failing
    func   setup  SS      20.0    0.0  19453      0
    func   hold   FF      13.7    0.0  19453      0
    shift  setup  SS      7539.9  0.0  19453      0
    shift  hold   FF      13.7    0.0  19453      0

These are the flow's extraction; sign-off's own gives +26.3 ps and
+12.9 ps. The check of the standalone constraints passed with 0 failures:
a fresh session read 20.01 ps of setup at SS and 13.75 ps of hold at FF
in function mode, against 20.00 ps and 13.70 ps in the final report.

Not run here: the project's CI, which ran separately on a clean clone of
commit 73754df with an empty home folder (14 passed, 0 failed, 7 minutes),
and the proofs of the three surviving mutants, which are still open.
