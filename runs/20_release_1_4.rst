Run 20: releases 1.0 to 1.4 from a clean clone
==============================================

``make signoff THREADS=8`` was run in a fresh clone of commit b169ca3 with
an empty ``build/`` folder and ``RUN_LABEL="run 20"``. It rebuilt release
1.0 from synthesis to GDS and signed it off with its own checks and views,
applied the ECO of release 1.1 and did the same, built the compact
derivative, the speed grade and the spare-cell layout from synthesis to
GDS, signed off each, ran their own checks and built their views with the
comparison against release 1.1's, and last compared releases 1.0 to 1.3
with the runs that released them (``make release-compare``). It ended with
exit status 0 after 77 minutes 23 seconds, beside a CI run on another clone
for its first 16 minutes.

The five verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10, 13, 16 and 19)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of releases 1.0 to 1.4; releases 1.0 to 1.3 as built before

``record`` passed 16 of 16 items in each. ``lock`` was not applicable,
since the clone has no shared lock folder beside it; ``signoff lock``
passed in the working folder (62 locked files).

Releases as released
--------------------

``make release-compare`` found all 32 files of releases 1.0 and 1.1
identical to run 11's, all 16 of release 1.2 identical to run 14's and all
16 of release 1.3 identical to run 17's, the clean build of its release
commit::

    32 of 32 identical
    16 of 16 identical
    16 of 16 identical

The GDS files are not in the comparison, since they carry time stamps.

Release 1.4
-----------

The spare level's DEF, netlist, SPEF, spare list, LEF and Liberty views
are byte for byte those of run 19, so its figures there stand for this run:
setup +27.9 ps at SS, hold +11.3 ps at FF, 1.38% static drop, 42.79 mW on
the workload, 200 spare flops and 1,440 spare gates. Its own checks passed
(the census at eight stages, the reach and the rehearsal among them), and
its views again matched release 1.1's abstract byte for byte.

Self-tests
----------

In the working folder, on the same layouts, ``make own-checks-selftest``,
``eco-checks-selftest``, ``compact-checks-selftest``,
``fast-checks-selftest``, ``spare-checks-selftest`` and
``release-compare-selftest`` passed: each check failed on its bad input,
among them the spare census on each of 12 bad layouts, the reach with a
logic group taken out, the rehearsal on its doubled changes, the copies'
proof on a spare joined to the design, and release 1.4's utilization bound
at 53.98%.

CI
--

``.ci/run`` on a clean clone of b01cfc1 with an empty home folder and
``CI_JOBS=4`` gave ``40 passed, 0 failed`` in 931 s (15.5 minutes), beside
this run. Its lanes ran three at a time on the 15 cores; the longest steps
were release 1.1's extra mutant proofs (393 s) and the three function
sign-offs (269 to 336 s).
