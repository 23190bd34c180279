Run 07: make signoff from a clean clone
=======================================

``make signoff`` was run once in a fresh clone of commit 152ac15 with an
empty ``build/``. It rebuilt the design from synthesis to GDS, ran the whole
sign-off, the project's own checks and the hand-off views, and ended with
exit status 0::

    PASS  record
    figures: bench_turnaround_cycles=1236 bench_latency_cycles=11
    synth_cells=55653 die_area_um2=25637 core_area_um2=24244
    cell_area_um2=9135.3 wire_length_um=3.5964e+05 power_mw=42.638
    period_ns=0.88888 setup_slack_ns=0.019843 hold_slack_ns=0.003973
    SIGNOFF PASS npa: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every figure equals run 06, as the flow gives the same netlist and layout
for the same inputs, and the record check now compares them with
``runs/signoff.csv``. The own checks and the hand-off view checks all
passed.
