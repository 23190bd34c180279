Run 23: releases 1.0 to 1.5 from a clean clone
==============================================

``make signoff THREADS=8`` was run in a fresh clone of commit 42ae379 with
an empty ``build/`` folder and ``RUN_LABEL="run 23"``. It rebuilt and
signed off releases 1.0 to 1.4 with their own checks and views as run 20
did, then mapped ECO 2 onto release 1.4's final database in memory (``make
metal-trial``), made the metal-only change (``make metal``), synthesized
the patched copy, signed off ``npa-metal``, ran its own checks and built
its views with the comparison against release 1.4's, and last compared
releases 1.0 to 1.4 with the runs that released them. It ended with exit
status 0 after 81 minutes 39 seconds, beside a CI run on another clone for
its first 40 minutes.

The six verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10, 13, 16, 19 and 22)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of releases 1.0 to 1.5; releases 1.0 to 1.4 as built before

``record`` passed 16 of 16 items in each. ``lock`` was not applicable,
since the clone has no shared lock folder beside it; ``signoff lock``
passed in the working folder.

Releases as released
--------------------

``make release-compare`` found all 32 files of releases 1.0 and 1.1
identical to run 11's, all 16 of release 1.2 to run 14's, all 16 of
release 1.3 to run 17's, and all 17 of release 1.4 (its layout, spare list
and views) to run 20's, the clean build of its release commit b169ca3::

    32 of 32 identical
    16 of 16 identical
    16 of 16 identical
    17 of 17 identical

Release 1.5
-----------

The trial and the stage took the same 36 spares as in runs 21 and 22, and
the ECO's DEF, netlist, SPEF, list of used spares, synthesized reference
netlist, LEF and Liberty views are byte for byte those of run 22, so its
figures there stand for this run: 0 cells added, removed, moved or
resized, 96 nets rerouted, setup +27.9 ps at SS, hold +11.3 ps at FF,
1.38% static drop, 42.79 mW on the workload. Its own checks passed, among
them the census with the used spares and the mask list (M2 to M7 and V1
to V6 changed, nothing below M1), and its views again matched release
1.4's abstract byte for byte.

The mask list in this run is the script of commit 42ae379. Commit f5e0086
changed only how it keys placements, and gave the same verdicts, areas
and shape counts on run 22's layout (21 s).

Self-tests
----------

In the working folder, on run 22's layouts, ``make metal-checks-selftest``
passed (the census on five bad ECO layouts and lists, the mask list on a
GDS with one cell moved, the placed check on a DEF with a wire on M8, the
view comparison on a moved pin), as did ``make metal-mutants`` and
``metal-mutants-selftest``.

CI
--

``.ci/run`` on a clean clone of 42ae379 with an empty home folder and
``CI_JOBS=4``, beside this run, gave ``47 passed, 1 failed`` in 2,402 s:
the PDR proof of extra draw 4-23 ran out of its 2,400 s budget (it had
taken 23 s to 789 s before). Commit 43ea2eb gave that proof one more fact
and three more claims, all proved in the same job, after which it took 12
s to 229 s in seven runs. CI was then run again on a clean clone of
20db5e2, alone on the machine: ``48 passed, 0 failed`` in 716 s (11.9
minutes), with the extra mutant proofs in 252 s (draw 4-23 in 8 s) and
this release's function sign-off in 231 s.
