Run 30: the size check of every level at the planned 52,000 cells
=================================================================

``make signoff THREADS=8 RUN_LABEL="run 30"`` was started in a fresh clone
of commit 7b7246b, which copies in the lock that holds ``cells = 52000``
in all six limits files (sign-off holds the synthesized netlist to 1.5
times it, 78,000 cells), with an empty ``build/`` folder and an empty home
folder. It was stopped after 70 minutes, in the memory derivative's steps
after its sign-off, when a command meant for another job ended the run's
make; it did not reach the power recovery or the release comparison. The
seven sign-offs that it finished all passed, each with the record check at
16 of 16 against the recorded rows::

    SIGNOFF PASS npa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-mem32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The size check's item ``cells`` on each, from each report (cells of the
synthesized netlist without buffers and ties, against 78,000)::

    npa          53,951
    npa-eco      52,936
    npa-compact  54,361
    npa-fast     55,801
    npa-spare    55,731
    npa-metal    52,910
    npa-mem32    55,362

The power recovery's (``npa-lp``) size check ran in run 31, on the same
commit's scripts, in the working build folder that took over this run's
build folder.

Not run here: the rest of ``make signoff`` from the memory derivative's
draw check on, among it the power recovery and ``make release-compare``;
CI.
