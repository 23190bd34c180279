Run 17: releases 1.0 to 1.2 and the speed grade from a clean clone
=================================================================

``make signoff THREADS=8`` was run in a fresh clone of commit 6c63f01 with
an empty ``build/`` folder and ``RUN_LABEL="run 17"``. It rebuilt release
1.0 from synthesis to GDS and signed it off with its own checks and views,
applied the ECO of release 1.1 and did the same, built the compact
derivative and the speed grade from synthesis to GDS, signed off each, ran
their own checks and built their views with the comparison against release
1.1's, and last compared releases 1.0 to 1.2 with the runs that released
them (``make release-compare``). It ended with exit status 0 after 68
minutes 7 seconds, beside a CI run on another clone for most of that time.

The four verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10, 13 and 16)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of releases 1.0, 1.1 and 1.2 and of the speed grade; releases as built before

``record`` passed 16 of 16 items in each. ``lock`` was not applicable,
since the clone has no shared lock folder beside it; ``signoff lock``
passed in the working folder (62 locked files), as did the lock check of
run 16's sign-off.

A first attempt, on commit f58ab14, ended with ``SIGNOFF FAIL npa-fast``
on the record check alone: that commit held run 16's first recorded rows,
from the layout before the multipliers' fixed bits were left unregistered,
and the wire length differed (359,210 um against 383,951 um recorded).
Commit 6c63f01 holds the rows recorded on the final layout.

Releases as released
--------------------

``make release-compare`` found all 32 files of releases 1.0 and 1.1
identical to run 11's and all 16 of release 1.2 identical to run 14's::

    32 of 32 identical
    16 of 16 identical

The GDS files are not in the comparison, since they carry time stamps.

The speed grade
---------------

The grade's DEF, netlist, SPEF, LEF, Liberty views and parent constraints
are byte for byte those of run 16, so its figures there stand for this
run: setup +28.4 ps at SS, hold +13.0 ps at FF, 1.53% static drop, 47.38
mW on the workload, 11.1% SLVT. Its own checks passed, and its views again
matched release 1.1's abstract byte for byte.

Self-tests
----------

In the working folder, on the same layouts, ``make own-checks-selftest``,
``eco-checks-selftest``, ``compact-checks-selftest``,
``release-compare-selftest`` and ``fast-checks-selftest`` passed: each
check failed on its bad input, among them the clone check on a list that
names a load which is gone, the parent constraints' check on a dropped
budget, the SLVT census on a 5% budget and the grade's utilization bound
at 56.45%.
