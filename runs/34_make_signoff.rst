Run 34: make signoff of the listed misses' commit, stopped at release 1.7.1
===========================================================================

``make signoff THREADS=8 RUN_LABEL="run 34"`` ran in a fresh clone of
commit f653dbb (the listed misses and the quiet self-tests) with an empty
``build/`` folder and an empty home folder, from 15:27 UTC. Beside it ran
run 33's stopped clean run (its first 20 minutes), CI on a clean clone of
the same commit (its first 64 minutes), and, from 17:28 to 17:54, ``make
mem32 lp lpfix mem32fix fastfix THREADS=8 RUN_LABEL="run 34"`` in the same
clone, which built those five layouts ahead of the run with the commands
that it runs itself. On this machine each level's sign-off took 30 to 40
minutes (12 to 15 in runs 29 to 32), and the run was stopped after 5 hours
6 minutes, when its sign-off of release 1.7.1 met run 35's in the same
folder (``SIGNOFF ERROR: another run is using build/signoff/npa-lpfix``).
It did not reach releases 1.7.1's, 1.6.1's and 1.3.1's checks, the port
benches, the sign cases or ``make release-compare``, so it gives no final
verdict.

Verdicts, each with its record check at 16 of 16::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL npa-metal (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-mem32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.5's ``equiv`` ended in error: "80 of 9544 registers' next states
are undecided", the lanes' partial products ``id_partial_a``. Its SAT run
(``build/signoff/npa-metal/equiv/abc.log`` empty, stopped after about 11
minutes) took 541 s when run again alone on the same inputs, with another
sign-off running beside it; in run 22 the whole check took 722 s. Commit 166f329
gives release 1.5's configuration ``patience = 2``, and run 35 signs it
off with it.

The own checks of releases 1.0 to 1.7 all passed (``PASS own checks``,
``PASS ECO own checks`` and so on), and so did the views, the mutant
proofs of releases 1.6, 1.7 and 1.3, release 1.7's access rates and power
parts and its self-tests, these two as one line each on the console::

    PASS lp-power, log build/signoff-selftests/lp-power.log
    PASS lp-checks-selftest, log build/signoff-selftests/lp-checks-selftest.log

The console held no expected failure of a self-test. It did hold the
mutant proofs' bad claims, which must be refuted and were: the checker's
``DONE (FAIL, rc=2)`` lines and make's ``Error 1`` lines for each. Commit
4219a59 sends the mutant proofs of make signoff to
``build/signoff-selftests/`` too; no run has shown that commit's console.
