Run 26: releases 1.0 to 1.6 from a clean clone
==============================================

``make signoff THREADS=8`` was run in a fresh clone of commit 544e19c with
an empty ``build/`` folder, an empty home folder and ``RUN_LABEL="run
26"``. It rebuilt and signed off releases 1.0 to 1.5 with their own checks
and views as run 23 did, then built the memory derivative from its copy
(``make mem32``), wrote release 1.5's final layout as the derivative's
frozen start (``make mem32-frozen-start``), signed off ``npa-mem32``, ran
its own checks and built its views with the comparison against release
1.5's, and last compared releases 1.0 to 1.5 with the runs that released
them. It ended with exit status 0 after 104 minutes 12 seconds (6,252 s),
beside a CI run on another clone for its first 19 minutes.

The seven verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10, 13, 16, 19, 22 and 25)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-mem32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of releases 1.0 to 1.6; releases 1.0 to 1.5 as built before

``record`` passed 16 of 16 items in each. ``lock`` was not applicable,
since the clone has no shared lock folder beside it; ``signoff lock``
passed in the working folder (64 locked files). The own checks of all
seven levels passed, and so did each comparison of views.

Releases as released
--------------------

``make release-compare`` found all 32 files of releases 1.0 and 1.1
identical to run 11's, all 16 of release 1.2 to run 14's, all 16 of
release 1.3 to run 17's, all 17 of release 1.4 to run 20's, and all 18 of
release 1.5 (its layout, used-spare and touched-net lists and views) to run
23's, the clean build of its release commit 42ae379::

    32 of 32 identical
    16 of 16 identical
    16 of 16 identical
    17 of 17 identical
    18 of 18 identical

The scripts that now find memories by their wrappers' instances, and the
new settings whose defaults keep the releases' behaviour, therefore left
every release as it was.

Release 1.6
-----------

The derivative's synthesized netlist, stitched netlist's spare list, final
DEF, netlist and SPEF, LEF and Liberty views are byte for byte those of run
25, so its figures there stand for this run: setup +22.0 ps at SS, hold
+12.9 ps at FF, 1.47% static drop, 47.57 mW on the workload, of which
33.02 mW is the memories' part, and the ``[frozen]`` check with no change
to ports, pins, pin order or outline against release 1.5.
``26_release_1_6_digests.txt`` holds the digests of release 1.6's layout,
spare list and views from this run's build folder, written by
``release_digests.py write 1.6``, for a later comparison.

Self-tests
----------

In the working folder, on run 25's layout, ``make mem32-checks-selftest``
passed: the floorplan check on a flipped matrix store and on a netlist 4%
larger, the census on its twelve bad layouts, the reach on its two, the
proof of the spare stage on broken copies and spares joined to the design,
and the view comparison on a pin moved by a track.

CI
--

``.ci/run`` on a clean clone of 544e19c with an empty home folder and
``CI_JOBS=4`` gave ``62 passed, 0 failed`` in 1,122 s beside this run,
among them the derivative's function sign-off (349 s), its draw's check
and proofs, and its lane through detailed placement (266 s).

Not run: the rehearsal of metal-only changes on the derivative's spares.
