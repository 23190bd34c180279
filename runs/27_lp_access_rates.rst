Run 27: access rates of the six memories on release 1.5's workload
==================================================================

Before any layout of the power recovery, ``make lp-access-rates`` ran the
bench's workload on release 1.5's RTL (the copy in ``build/npa_metal/src``,
ECO 1 and ECO 2 applied) with a counter bound into each memory wrapper
(``tests/power/access_count.sv``), and again on the power recovery's copy
(``build/npa_lp/src``, the gated wrappers), at commit 6a19dd5's scripts.
Both runs passed the bench (turnaround 1,236, latency 11) and gave the same
counts. ``tests/power/access_rates.py`` turns them into rates and into the
clock-pin power of a memory clocked only when enabled, at the fakeram
models' 1.345 pJ an edge, two edges a cycle at 1.125 GHz (3.03 mW a
memory clocked every cycle). Its self-test drops the LLR store's counts
and fails.

============  ============  ================  =======  ==========  ==============
Memory        Core edges    Enabled           Writes   Rate        Clock pins,
                                                                   gated (mW)
============  ============  ================  =======  ==========  ==============
Bank A even   8,542         4,352             256      50.9%       1.54
Bank A odd    8,542         4,352             256      50.9%       1.54
Bank B even   8,542         4,352             256      50.9%       1.54
Bank B odd    8,542         4,352             256      50.9%       1.54
LLR store     8,542         2,048             1,024    24.0%       0.73
Matrix store  8,542         304               80       3.6%        0.11
All six                                                            7.00
============  ============  ================  =======  ==========  ==============

Clocked every cycle the six draw 18.16 mW at their clock and data pins,
as release 1.5's run record gives (about 18.2 mW of its 19.00 mW of
memory Liberty power). Gated, they draw 7.00 mW, 11.16 mW less, so
release 1.5's 42.79 mW would fall to about 31.6 mW before the six gates
and their clock branches are counted. The goal of 34.0 mW is in reach with
2.4 mW to spare, less than one ungated memory's 3.03 mW, so every memory
must be gated. The matrix store's rate (3.6%: 304 enabled cycles, 80 of
them writes, over four passes) is the measured figure that the plan left
open; its expected 0.15 mW becomes 0.11 mW.

The edge count equals the sign-off's activity run of release 1.5 (8,541
core clock cycles, run 22's ``activity/run.log``) to within the first edge.
