Run 16: layout and sign-off of the speed grade
==============================================

The speed grade's layout was built with ``make fast THREADS=8`` (synthesis
to GDS in about two minutes) from the working tree of commit 7221dab, whose
flow, settings and RTL patches are those of the commit that adds this
record, and signed off with ``signoff run signoff/npa_fast.toml -j 8
--record`` (16 minutes). ``make fast-own-checks``, ``make fast-views``,
``make fast-checks-selftest`` and ``make fast-hold-report`` ran on the same
build folder. The rows of ``npa-fast`` in ``signoff.csv`` come from this
run.

Sign-off
--------

The summary of the sign-off report::

    PASS  equiv        6 of 6 items passed, 141 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  corners      11 of 11 items passed, 164 s
    PASS  bench        16 of 16 items passed, 304 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 623 s
    PASS  sdc          21 of 21 items passed, 624 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 669 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 856 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS npa-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sdc check holds the clocks at the locked 0.8 and 1.6 ns. The mutant
check caught every data mutant and 16 of the 20 control mutants (limit
70%). The four survivors lie in the solver's control: three change the
same expressions as release 1.0's survivors 90, 91 and 97, and one the
enable of the multipliers' new stage (``tb/README.rst``, Speed grade
draw). The rtl check leaves 553 of 30,416 compare points on random cycles,
the lanes' partial and raw products and some solver registers, as in the
releases. DRC ran on 56 of the die's 280 windows.

Release 1.1 against the grade
-----------------------------

Sign-off figures, but for the rows named otherwise. Release 1.1's come from
run 10 and its own reports (``build/npa_eco``).

=====================================  ========================  ======================
Figure                                 Release 1.1               Speed grade
=====================================  ========================  ======================
clk_core / clk_reg                     888.88 / 1,777.76 ps      800 / 1,600 ps
Setup WNS at SS, func / shift          +26.3 / +7,544 ps         +28.4 / +7,630 ps
Setup TNS at SS                        0                         0
Hold WNS at FF, func / shift           +12.6 / +12.6 ps          +13.0 / +13.0 ps
Flow's final report, setup / hold      +20.0 / +13.5 ps          +20.5 / +13.6 ps
Registers (sign-off)                   9,395                     9,922
Cells (sign-off's logic cells)         52,936                    55,801
Cell area                              8,815.5 um2               9,209.7 um2
Starting utilization                   53.02%                    54.32%
Cells LVT / RVT / SLVT                 23,770 / 32,741 / 2,798   24,738 / 30,067 / 6,859
SLVT share                             4.7%                      11.1%
SLVT in accumulators / lanes / solver  1.30 / 1.27 / 1.64 pts    5.97 / 2.17 / 2.09 pts
Hold buffers (``make hold-report``)    3,267                     3,789
Register copies                        54                        41
Wire length                            362,352 um                359,210 um
Tightest global-route window           87%                       85%
Static IR drop                         1.37%                     1.53%
clk_core insertion / skew at SS        220.1 / 59.2 ps           224.4 / 56.7 ps
clk_reg insertion / skew at SS         226.3 / 2.9 ps            226.9 / 2.4 ps
Workload power / leakage               42.16 / 0.86 mW           47.38 / 0.92 mW
DRC, router violations                 0, 0                      0, 0
Turnaround at LANES = 4 / 2            1,236 / 2,260 cycles      1,237 / 2,261 cycles
=====================================  ========================  ======================

The SLVT points are shares of all cells. The SLVT census by unit and stage
(``make fast-unit-vt``) read 13.2% after synthesis, 9.8% at placement,
11.1% after the clock trees, 11.4% at global route and 11.1% on the final
layout; the accumulators hold 6.0 of the final 11.1 points, the lanes 2.2
and the solver 2.1. Power rises by 12%, close to the clock's 11%, and
leakage by 7%. The macros' analysis power is the locked, scaled figure.

Hold buffers by endpoint (``make fast-hold-report``): 2,077 at scan
inputs, 1,152 at flops, 549 at memory pins, 8 at input ports, 3 at clock
gates and scan_en, of which 1,663 came at the clock trees, 676 at global
route and 1,450 in the hold ECO on extracted wires.

Own checks and views
--------------------

``make fast-own-checks`` passed: the floorplan check (the released die,
54.32% against 52.5 to 56.0%, keep-outs, pin sides, macro orientation,
layers), the placed check with eight chains (seven of 1,371 or 1,372 flops
on clk_core, 322 on clk_reg), insertion delay and skew on every sink with
the six memory clock pins (224.4 and 56.7 ps for clk_core, 226.9 and
2.4 ps for clk_reg at SS), the SLVT share, the census by unit and stage,
the clone list against the routed database (41 copies, 128 listed loads
reached, no listed load gone), the stage report against a fresh one,
shift through every chain, the four-state netlists, the workload on the
stitched netlist at 0.8 ns, and the turnaround at LANES = 2 (2,261 cycles).
No stage rebuilt a load gate of a copy, so each stage's clone list equals
the clone stage's.

``make fast-views`` built the views from the final database and compared
them with release 1.1's: the LEF is identical (406 pins, the outline and
the supply straps), the 404 ports and 1,604 timing tables are the same,
every table moves (at most 143.2 ps at SS, clock to ``scan_out[3]``, and
82.5 ps at FF), and the standalone budgets move by at most 4.35 ps at SS
and 2.02 ps at FF. ``make fast-checks-selftest`` showed the utilization
bound fail at 56.45%, the SLVT census fail against a 5% budget and the view
comparison fail on a pin moved by one track.

Faults found on the way
-----------------------

The first layout with both patches registered all 372 bits of the
multipliers' new stage. 54 of them held a constant, and synthesis kept
them as registers. In function mode, with scan_en held at 0, the timer
treats such a register as constant, and the adders behind it took faster
arcs: the view check's session read hold at +7.49 ps at FF where the final
report, with scan_en free, read +13.40 ps, and the check failed on the 5 ps
bound (sign-off read +12.93 ps). A second round of the hold ECO with scan_en
held at 0 was tried and dropped: after the first round's extraction it
still added 1,334 buffers, mostly at scan inputs, where the two ways of
timing differ for no function-mode reason. The fix went to the cause: the
multiplier now follows its fixed bits through the tree at elaboration and
registers only the 318 bits that vary (commit 9b248fb). Function-mode hold
then read +13.63 ps, and no endpoint was under 12 ps in function mode only.

The layout after that fix read setup +20.5 ps in the flow's final report,
against +27.3 ps before, with the accumulate loop (ac, +20.5 ps) and the
solver (+21.6 ps) as the worst stages. Sign-off reads +28.4 ps.

The view check then failed on the input ports at SS by 0.27 ps over its
2 ps bound: the flow's budgets count from the one register that the
helper picks, which on this layout lies 2.27 ps off the mean arrivals at
SS (0.8 ps on release 1.0). The flow's session now records that offset,
and the check holds each input's gap to it within 2 ps (commit 7221dab).

Not run or not met
------------------

- The four surviving control mutants rest on proofs, not on the
  testbench, which stays locked (``tb/README.rst``).
- Paths through the memories are estimates (typical views), and DRC ran on
  a fifth of the die's windows, as for the releases.
- Leakage is the sign-off's figure at its default corner; no threshold was
  traded back after routing.
