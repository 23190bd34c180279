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

The second part was running when this record was first written; its results follow when it ends.
