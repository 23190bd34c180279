Run 35: release 1.5 with twice the time-outs, and release 1.7.1's part
======================================================================

Both ran in fresh clones of commit 166f329 whose ``build`` is a link to
run 34's build folder, while run 34 went on.

1. ``signoff run signoff/npa_metal.toml -j 8 --out
   /var/cache/metalfix_out`` (release 1.5 with ``patience = 2``), beside
   run 34's sign-offs of releases 1.6 and 1.7, in 2,877 s::

       PASS  equiv        6 of 6 items passed, 2853 s
       PASS  record       16 of 16 items passed, 0 s
       SIGNOFF PASS npa-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

2. Release 1.7.1's part of ``make signoff``: its frozen start, ``signoff
   run signoff/npa_lpfix.toml -j 6``, its draw, ``make -s
   lpfix-own-checks`` with the listed misses, the judge's ``--judged``
   pass, ``make port-benches``, ``make sign-cases`` and ``make
   lpfix-checks-selftest``.

Its results, beside nothing else after run 34 was stopped::

    SIGNOFF PASS npa-lpfix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    draw m-90, m-91, m-97 in build/signoff/npa-lpfix/mutants/mutants.csv: survived
    MISS npa-lpfix rehearsal rehearsal/slow/rehearsal_slow.rpt (listed): FAIL class: 5 windows of 40 um hold fewer than 8 free flops or 30 free gates
    ... (the eight listed lines, slow and fast)
    OPEN lpfix own checks: every check passed but the listed misses: rehearsal

The sign-off took 2,971 s with its record check at 16 of 16 (setup +58.7
ps at SS, hold +12.7 ps at FF, 31.86 mW, as in run 31); the own checks
took 119 s and ended with exit status 0, and ``tests/listed_miss.py
--judged`` found every listed line judged.

Then, run directly rather than through ``make signoff`` (so their
expected failures reached the log of the script): ``make port-benches``
passed in 1,081 s ("PASS the port bench on releases 1.7.1, 1.6.1 and
1.3.1, and each of its runs fails on releases 1.0 to 1.7"), and ``make
sign-cases`` in 15 s. ``make lpfix-checks-selftest`` ran the floorplan,
places, gate-reach and utilization self-tests and::

    PASS the census failed on each of its 12 bad layouts
    PASS the reach check failed on each of its 2 bad layouts
    PASS the rehearsal failed on every change taken twice
    PASS every broken copy and every spare joined to the design was found unequal

and then failed at its last part, the view comparison on a moved pin,
because release 1.7.1's views had not been built in this run (``make
lpfix-views`` was not run): it could not run, and counts as failed here.
