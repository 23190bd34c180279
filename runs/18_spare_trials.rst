Run 18: trials of the spare cells at placement and global route
===============================================================

Two trials of the spare level were built with ``make VARIANT=spare`` from
release 1.1's source, in the released floorplan with release 1.1's pins,
and judged at placement and global route against release 1.0's layout at
the same stages (release 1.1 is an ECO on that routed layout, so its
placement and global route are release 1.0's). Timing is the flow's stage
report at SS with scan flops, clock gates, on-chip variation and
uncertainty in. Both trials ran on the working tree before commit 52464ca;
trial 2 is that commit's spare stage. Each full flow took under two
minutes at eight threads.

Trial 1: a plain grid
---------------------

The first spare stage put a logic group on every point of a 13.3 um grid
that a group could reach within a third of the pitch, clear of macros with
their halos, pin channels and the copies of the distribution registers,
and added groups where a cell stood more than 20 um from every logic group.
Register groups went among the register file's and the solver control's
flops by k-means.

The first stitching stopped at once: a spare flop's QN had no net, so the
stage that strings the chain through each flop's QN net had nothing to take
(``ODB-0440 Attempt to connect iterm spare_lg093_flop0/SI to a null net``).
The spare stage now gives every spare flop's QN a net of its own.

With that, the layout placed and routed. Its picture showed about ten
logic groups in rows that the placer had left empty along the core's edges
and around the register file, where no change would need them. The
rehearsal on its final layout found one 40 um window (64.2 to 104.2 by 2.2
to 42.2 um) with 7 free spare flops, below the class's 8, and the census
found that the tree builder's legalization had moved one spare flop by
12.4 um. A sign-off of this layout passed every check but ``record``,
which had no rows of ``npa-spare`` yet.

Trial 2: empty rows skipped
---------------------------

A grid point is now skipped where fewer than 100 cells of the design stand
in the 20 um square around it (``SPARE_MIN_CELLS``), and the reach rule
adds groups where cells are. This took three logic groups off the empty
rows and kept the others in place.

==============================  ================  ================  ================
Figure                          Release 1.0       Trial 1           Trial 2 (kept)
==============================  ================  ================  ================
Logic / register groups         -                 107 / 24          104 / 24
Spare flops (clk_reg)           -                 203 (48)          200 (48)
Spare gates / tie cells         -                 1,476 / 262       1,440 / 256
Spare area, share of cells      -                 221.0 um2, 2.60%  216.5 um2, 2.55%
Utilization at the floorplan    53.02%            53.29%            53.29%
Utilization with spares         -                 55.21%            55.19%
Utilization after placement     53.88%            55.38%            55.43%
Setup WNS at placement (SS)     +24.4 ps          +26.5 ps          +27.3 ps
Setup WNS at global route (SS)  +13.3 ps          +11.1 ps          +13.7 ps
Tightest global-route window    87%               92%               91%
Global-route overflow           none              none              none
Flow's final setup / hold       +20.0 / +13.7 ps  +19.2 / +13.4 ps  +19.8 / +13.0 ps
Worst 40 um window, free flops  -                 7                 9
==============================  ================  ================  ================

The utilization at the floorplan is release 1.1's source before any spare
(53.02% is release 1.0's). Trial 2's stage report at placement, against
release 1.0's::

    stage   endpoints  failing  worst_ps   (release 1.0)
    id            582        0      27.3   29.5
    pr            790        0      29.9   24.4
    ac           2024        0      46.4   38.6
    solver       3202        0      29.0   24.7
    cells 57722  LVT 42.8%  RVT 51.3%  SLVT 5.9%   (55,274, 4.5% SLVT)

The spares took no timing from the design: setup at placement and global
route is within a few ps of release 1.0's in both trials, and the worst
stages are the same. The tightest global-route window rose from 87% to
91%, at the LLR store's west edge (92.3, 46.7 um), where lane products
cross the store, with no overflow. Reach at placement in trial 2: every
cell within 16.2 um of a logic group, every clk_core flop within 18.7 um
and every clk_reg flop within 9.0 um of a spare flop of its clock.

Trial 2 went on to routing and sign-off (run 19).
