Run 29: releases 1.0 to 1.7 from a clean clone
==============================================

``make signoff THREADS=8`` was run in a fresh clone of commit 37f94a5 with
an empty ``build/`` folder, an empty home folder and ``RUN_LABEL="run
29"``. It rebuilt and signed off releases 1.0 to 1.6 with their own checks
and views as run 26 did, then built the power recovery from its copy
(``make lp``), signed off ``npa-lp``, ran its function draw's check and
proofs, its own checks, the access rates with their self-test, the power
parts with their self-test and the self-tests of its checks, built its
views with the comparison against release 1.5's, and last compared
releases 1.0 to 1.6 with the runs that released them. It ended with exit
status 0 after 127 minutes 27 seconds (7,647 s), alone on the machine, in
at most 9.2 GB of memory.

The eight verdicts, each with the record check comparing every figure with
``runs/signoff.csv`` (runs 08, 10, 13, 16, 19, 22, 25 and 28)::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-mem32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS sign-off, own checks and hand-off of releases 1.0 to 1.7; releases 1.0 to 1.6 as built before

``record`` passed 16 of 16 items in each, npa-lp's against run 28's rows.
``lock`` was not applicable, since the clone has no shared lock folder
beside it; ``signoff lock`` passed in the working folder (65 locked
files). The own checks of all eight levels passed, and so did each
comparison of views.

Releases as released
--------------------

``make release-compare`` found all 32 files of releases 1.0 and 1.1
identical to run 11's, all 16 of release 1.2 to run 14's, all 16 of
release 1.3 to run 17's, all 17 of release 1.4 to run 20's, all 18 of
release 1.5 to run 23's and all 17 of release 1.6 (its layout, spare list
and views) to run 26's::

    32 of 32 identical
    16 of 16 identical
    16 of 16 identical
    17 of 17 identical
    18 of 18 identical
    17 of 17 identical

The shared scripts' new settings for the power recovery (the floorplan
check's memory places, the placed check's gate reach, the stage report's
gate table and the hand-off timing reader that takes it) therefore left
every release as it was.

Release 1.7
-----------

The power recovery's figures are run 28's, every one that the record
check compares: setup +29.7 ps at SS in function mode and +7,575 ps in
shift mode, hold +12.6 ps at FF, 0.97% static drop (6.8 mV), 370,297 um of
wire, 0 router violations, the sign-off's clock skew figure 22.9 ps, port registers within
9.7 ps, 9,105 um2 of cells, and 31.41 mW on the workload against the
locked goal of 34.0 mW. ``make lp-power-parts`` gave the same parts as in
run 28::

    memory clock and data pins               7.07 mW
    memory leakage                           0.77 mW
    drop analysis's memory power             9.50 mW
    clock network                            4.28 mW
      of it clock gates                      0.45 mW
    flops, clock pins included               6.21 mW
      of it ungated functional flops         2.12 mW
      of it spare flops                      0.25 mW
    other cells                              3.58 mW
      cell leakage in the three above        0.09 mW
    total (sign-off power_mw)               31.41 mW
    PASS  parts add up to 31.41 mW against 31.41 mW

``make lp-access-rates`` measured the same rates on release 1.5's copy and
on the power recovery's (each sample bank 50.9%, the LLR store 24.0%, the
matrix store 3.6% of 8,542 core edges; 7.00 mW of gated clock-pin power
expected against 18.16 mW), and its self-test failed a run without the
LLR store's counts, as it should. ``make lp-views`` found the abstract
and the four constraint files with their 16 port delays as release 1.5's,
budgets moved by at most 14.0 ps, and 62,100 instances without fill and
taps (release 1.5: 62,193).

``29_release_1_7_digests.txt`` holds the digests of release 1.7's layout,
spare list and views from this run's build folder, written by
``release_digests.py write 1.7``, for a later comparison. Run 28's build
folder was not kept, so this run's layout could not be compared with it
byte for byte; the record check holds every figure of the sign-off equal
to run 28's.

Not run here: CI (run on a clean clone of the commit that records this
run; the README gives its time).
