Run 01: lane count from trial synthesis
=======================================

The first synthesis of the complete RTL was run at LANES = 2, 3 and 4
(``make lanes``), at the mission clock with every register kept, to choose
the lane count against the planned 52,000 cells.

=====  ======  =========  ==========  ===============
LANES  Cells   Registers  Area (um2)  Cells less buffers and ties
=====  ======  =========  ==========  ===============
2      37,517  8,310      10,198      37,507
3      43,332  8,800      10,981      43,105
4      53,387  9,290      12,000      53,196
=====  ======  =========  ==========  ===============

LANES = 4 lands 2% above the plan and LANES = 3 17% below it, so LANES is 4.
The accumulators grow with the lane count (about 3,700 cells a lane), and
the solver, at about 12,900 cells, is well above its first-cut estimate of
8,000 because of the 1,024 result registers and the 8:1 read of the sums.
Nothing was padded or cut.

At LANES = 4 the accumulate loop has a four-input compressor. Synthesis of
the datapath alone missed the 450 ps loop budget by 48 ps with one copy of
each context-match register, which is why the flow copies the distribution
registers after placement (run 03).

The LANES = 2 build still meets the decoder's schedule: ``make sim-lanes2``
gives a turnaround of 2,260 cycles against 2,300.
