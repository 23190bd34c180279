Run 32: releases 1.7.1, 1.6.1 and 1.3.1 from a clean clone
==========================================================

In a fresh clone of commit a8efdf3 with an empty ``build/`` folder and an
empty home folder, with ``RUN_LABEL="run 32"``, a script ran: ``make
lpfix`` and ``make fastfix`` side by side (7 threads each), then ``make
mem32fix`` beside ``make portfix-frozen-starts`` (which built releases
1.7, 1.6 and 1.3 to their final layouts), the three sign-offs without
``--record`` (release 1.7.1's and 1.3.1's side by side at ``-j 7``, then
release 1.6.1's at ``-j 8``), each level's views (``make VARIANT=LEVEL
handoff``), the digest check of each against run 31's, ``make
port-benches`` and ``make sign-cases``. It ended after 2,440 s with every
step at exit status 0::

    SIGNOFF PASS npa-lpfix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-fastfix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS npa-mem32fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each record check passed 16 of 16 against run 31's rows, and ``lock`` was
not applicable, since the clone has no shared lock folder beside it. The
digests of each layout, spare list and views equal run 31's::

    1.7.1: 17 of 17 identical
    1.6.1: 17 of 17 identical
    1.3.1: 16 of 16 identical

``make port-benches`` passed (every run passing on the three mended copies
and failing on the sources of releases 1.0 to 1.7), and so did ``make
sign-cases``.

Not run here: releases 1.0 to 1.6's sign-offs and own checks (run 30),
the three levels' own checks, view comparisons and self-tests (run 31),
CI (run on a clean clone of the same commit; the README gives its time).
