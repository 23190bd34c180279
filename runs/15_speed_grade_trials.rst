Run 15: trials of the speed grade at placement and at the final layout
======================================================================

These trials chose the grade's RTL change and thresholds. Each ran the flow
from synthesis of release 1.1's source, with or without a patch from
``fast/``, to placement (``make fast-place``, about 40 s at THREADS=8) or to
the final layout (``make fast-final``, about two minutes), in
``build/npa_fast`` or with ``RUN`` and a setting given on the command line.
Each was judged with the flow's own per-stage report at SS with the grade's
clocks (scan flops, clock gates, on-chip variation and uncertainty in) and
the SLVT census by unit (``make fast-unit-vt``). The trials ran on the
working tree of commit 8067808, with the patches of ``fast/`` as commit
e6961d3 adds them, or the dropped variants named below. Slacks are in ps.
"Synthesis" is synthesis's own estimate before any repair, "placed" the
flow's report after repair and detailed placement, and "final" the flow's
report on the extracted final layout.

Trial 1: release 1.1 at 800 ps
------------------------------

Release 1.1's routed layout timed at the grade's clocks (``make
fast-release-timing``): -68.9 ps, TNS -26.1 ns, 1,210 failing endpoints
(ac 888, solver 151, pr 87, id 79, ss 3, other 2), with 4.7% SLVT. The
table is in the specification, section "Speed grade (release 1.3)".

Trial 2: release 1.1's source for 800 ps on LVT and RVT
-------------------------------------------------------

``SYNTH_VT_TAGS="L R"``: synthesis at -77.1 ps (56,017 cells, 9,395
registers), starting utilization 54.19%, placed +14.5 ps with 9.0% SLVT,
all of it from placement's repair. Stage worst: solver 14.5 (M0's operand
register to its carry-save rows), id 25.2 (soft symbol to target product),
pr 37.7 (noise to raw product), ac 38.2, ss 61.9, nz 68.6. After global
placement, before repair, nz was at -37.8 ps and ``norm_bits`` at
-14.5 ps. These paths called for the RTL changes.

Trial 3: release 1.1's source, SLVT in synthesis
------------------------------------------------

The grade's settings without a patch: synthesis at -60.2 ps (54,034 cells),
starting utilization 53.55%, placed +20.1 ps, final +15.2 ps setup and
+13.6 ps hold, 10.6% SLVT (13.7% after synthesis). A sign-off run of this
layout (``--out build/signoff-fast-b1``, not recorded) passed every check
but the record, which had no rows yet: setup +20.8 ps at SS, hold +13.0 ps
at FF, IR drop 1.53%, workload power 47.27 mW with 0.92 mW of leakage. So
the grade closes without an RTL change, with 15 to 21 ps in hand.

Trial 4: the RTL changes one at a time
--------------------------------------

=========================  =========  ======  =====  =====  =====  =====  ======  =====  ======
Trial (placed)             Synthesis  Util.   ss     id     nz     pr     ac      Solv.  SLVT
=========================  =========  ======  =====  =====  =====  =====  ======  =====  ======
Trial 2, L R               -77.1      54.19%  61.9   25.2   68.6   37.7   38.2    14.5   9.0%
Solver stages, L R         -115.4     55.13%  37.9   27.7   45.8   23.6   37.0    33.2   6.2%
Solver stages, L R SL      -171.8     54.35%  42.6   31.1   49.5   27.3   24.8    38.0   11.3%
Lanes, Booth in id, L R    -139.8     55.61%  51.2   27.9   53.2   30.4   33.8    28.3   7.2%
Lanes, nz selects, L R     -184.6     55.33%  44.2   33.4   32.8   26.2   31.4    28.1   8.3%
Lanes, carry-save, L R     -120.3     54.33%  45.7   30.7   90.8   28.4   36.2    31.4   8.6%
Lanes, carry-save, L R SL  -81.2      53.63%  42.5   27.2   46.6   32.1   24.1    30.8   10.3%
=========================  =========  ======  =====  =====  =====  =====  ======  =====  ======

The solver's extra multiplier stage took the solver from the worst stage
(14.5 ps) to 33.2 ps. Its new registers have 73 to 99 ps in hand and the
normalization 80 to 134 ps. The log-determinant's sum register left the
7 x 6 bit multiply before it as the solver's worst path in the SLVT trial
(38.0 ps placed). Synthesis's own estimate got worse on the solver's
writeback paths (p3 step to the slots, -115 ps), which it could not
explain and which have 92 to 125 ps after placement.

Of the lane moves, a hand-built Booth multiplier for the target products
(12 flops a lane) was slower at synthesis than synthesis's own (27.1 and
-43.0 ps against 76.2 ps on the id_partial paths), and Booth selects of
each lane's noise registered in nz (16 flops a lane) improved pr_raw at
synthesis (63.8 against 48.1 ps) but lost after placement (26.2 against
37.7 ps), since each select flop drives about 36 loads. Both were dropped.
The carry-save ideal signal (6 flops a lane) freed id_ideal (from 31.0 to
242 ps) and nz (from 68.6 to 90.8 ps). The two paths that set the id and pr
figures, the products themselves, are unchanged, and their figures move by
10 to 20 ps between trials with placement alone.

Trials 5 and 6: both patches
----------------------------

==========================  ========  =======  ======  =====  ======  ======  =====
Trial                       Cells     Util.    Placed  Final  Hold    SLVT    GR
==========================  ========  =======  ======  =====  ======  ======  =====
3, no patch, L R SL         54,034    53.55%   +20.1   +15.2  +13.6   10.6%   -
5, both patches, L R SL     55,023    54.56%   +22.2   +27.3  +13.4   13.3%   95%
6, both patches, L R        56,854    55.10%   -       +18.1  +13.7   9.0%    92%
==========================  ========  =======  ======  =====  ======  ======  =====

Cells and utilization are synthesis's and the floorplan's; GR is the
tightest window of global route. Trial 5's final stages: solver 27.3
(M1's partial sum to its product), id 27.7, pr 30.0, ac 32.1, ss 38.7,
with 9,935 registers (516 more in the solver, 24 in the lanes). Trial 6
follows the order that the review asked for, with SLVT only from repair,
and ends at pr 18.1, solver 20.3, id 22.4, ac 24.7. Its netlist is 1.0%
larger, since synthesis builds the late paths of larger cells where it
cannot take SLVT.

The grade keeps trial 5: 9 ps more setup margin than trial 6 and 12 ps
more than trial 3, for 13.3% of the cells in SLVT against the budget of
28%, 8.0 points of it in the accumulators. Its first global route had 2
gcell edges over the adjusted capacity east of the LLR store's north-east
corner (free tracks remained), and the route after the stage's repair had
none. Detailed routing then ended without violations.

Not tried: cutting the lanes' own products (two halves added in id_ideal,
about 216 flops), a register inside the log-determinant's multiply, and
a threshold trade after routing (SLVT back to LVT where slack allows).
