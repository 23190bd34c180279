Run 14: releases 1.0, 1.1 and the compact derivative from a clean clone
========================================================================

``make signoff THREADS=8`` was run once in a fresh clone of commit aad4eaa
with an empty ``build/`` folder and ``RUN_LABEL="run 14"``. It rebuilt
release 1.0 from synthesis to GDS and signed it off with its own checks and
views, applied the ECO of release 1.1 and signed it off with its own checks
and views, compared both releases with run 11's (``make release-compare``),
then built the compact derivative from synthesis to GDS, signed it off, ran
its own checks and built its views with their comparison against release
1.1's. It ended with exit status 0 after 32 minutes 11 seconds, beside a CI
run on another clone.

The three verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10 and 13)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of release 1.0, of the ECO and of the compact derivative

``record`` passed 16 of 16 items in each. ``lock`` was not applicable, since
the clone has no shared lock folder beside it; the lock check passed in the
working folder (``signoff lock``, 61 locked files, and in run 13's sign-off).

Releases as released
--------------------

``make release-compare`` found all 32 files identical to run 11's: the DEF,
netlist and SPEF of both release layouts and the LEF, netlist, SPEF, both
Liberty views, the flow's and the parent's constraints and the timing
report of both sets of views::

    PASS  identical  npa/6_final/6_final.def
    PASS  identical  npa_eco/8_eco/8_eco.def
    PASS  identical  npa_eco/7_handoff/npa_timing.rpt
    32 of 32 identical

The GDS files are not in the comparison, since they carry time stamps; they
are streamed from the DEFs above.

The derivative
--------------

The derivative's DEF, netlist, SPEF, LEF, Liberty views and constraints are
byte for byte those of run 13, so its figures there stand for this run:
setup +24.7 ps at SS, hold +13.0 ps at FF, 1.39% static drop, 42.31 mW on
the workload, 21,090 um2 of die at 65.11% starting utilization. Its own
checks passed, and its view comparison kept every pin's edge, layer and
order::

    PASS  pin_names: 406 pins, 0 added or removed
    PASS  pin_edges: 0 pins on another edge or layer []
    PASS  pin_order:west: 66 pins, order along the edge kept
    PASS  pin_order:north: 139 pins, order along the edge kept
    PASS  pin_order:east: 71 pins, order along the edge kept
    PASS  pin_order:south: 128 pins, order along the edge kept

Self-tests
----------

After the run the clone was moved to commit f11ba9e, which changes only the
self-tests of the view comparisons: both moved the ``irq`` pin with a
pattern that also matched its ``DIRECTION`` line, so the derivative's test
changed no rectangle, and the release 1.1 test failed on the changed line
rather than on the moved pin. In the same build folder ``make
own-checks-selftest``, ``eco-checks-selftest``, ``compact-checks-selftest``
and ``release-compare-selftest`` then passed: each check failed on its bad
input (the utilization bound on a floorplan with 2% more cell area at
65.95%, the derivative's comparison on ``irq`` moved 40 um off the edge,
release 1.1's on ``irq`` moved by one site, and the release comparison on
a DEF with a wider die).

CI
--

``.ci/run`` on a clean clone of aad4eaa with an empty home folder and
``CI_JOBS=4`` ended with ``22 passed, 0 failed`` after 11 minutes 31
seconds, beside this run. The derivative's steps: its flow through
placement (17 s), its floorplan and scan checks (12 s), the utilization
bound's self-test, the proof of its globally placed netlist against the RTL
(16 s) and its early sign-off (76 s, SIGNOFF PARTIAL as ``--early`` gives).
