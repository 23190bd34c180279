Run 25: the memory derivative's layout and sign-off
===================================================

The kept floorplan of run 24 (trial 14) was built from the derivative's
copy through every stage of the release flow with ``make VARIANT=mem32
final gds`` at eight threads: scan, register copies, spares, clock trees,
stitching, routing, hold at its causes and the hold ECO on extracted wires,
then GDS. It ran on the working tree that became commits 0b26773 and
7cc1965; the later commits up to 544e19c change no input of the layout.
The sign-off ran twice on it: once with ``--record``, which wrote the
``npa-mem32`` rows of ``runs/signoff.csv``, and once more to compare with
them::

  SIGNOFF PASS npa-mem32: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS npa-mem32: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
  PASS  slack        setup/func/SS: 0.022041 ns ... hold/func/FF: 0.01292 ns
  PASS  ir           drop/VDD: 1.4697 % (at most 2), 10.3 mV at u_smp_a_even.u_slice0
  PASS  power        total: 47.57 mW on the run test=workload, mode func, corner TT
  PASS  record       16 of 16 items passed

The ``[frozen]`` start is release 1.5's final layout as a database written
from its DEF by ``make mem32-frozen-start`` (run 24 has why). The project's
own checks passed (``make mem32-own-checks``): the floorplan and placed
checks with every chain and every slice's pin side, clocks on every sink
with the 13 memory clock pins, the SLVT share, the clone list and stage
report against the final database, scan shift through the eight chains
(0 wrong bits), the four-state runs of the synthesized and final
netlists, the workload on the stitched netlist, and the spare census and
reach on every stage from the spare stage on. ``make mem32-checks-selftest``
showed each of them, and the view comparison, failing on its bad inputs.

======================================  ==============================  ==============================
Figure                                  Release 1.5 (run 22)            Derivative
======================================  ==============================  ==============================
Macros                                  6 (4 fakeram_256x64,            13 (12 fakeram7_256x32,
                                        fakeram_256x128,                fakeram7_128x64), 4,575
                                        fakeram7_128x64), 4,575         um2
                                        um2                             
Starting utilization                    53.29% (release 1.4)            53.49%
Cell density outside the macros,        48.4% (release 1.4)             51.9%
placed                                
Worst global-route window at a pin      82.6% (bank B)                  56.7% (``u_llr.u_slice2``);
edge                                                                    37.7% at an inner channel
Setup WNS / TNS at SS, func             +27.9 ps / 0                    +22.0 ps / 0
Setup WNS at SS, shift                  +7,563 ps                       +7,597 ps
Hold WNS at FF, func / shift            +11.3 / +11.3 ps                +12.9 / +12.9 ps
Insertion / skew, clk_core at SS        221.3 / 50.5 ps                 237.8 / 43.0 ps
Insertion / skew, clk_reg at SS         215.6 / 2.7 ps                  248.8 / 4.7 ps
Memory clock pins from the flops' mean  40 ps early (aim)               25 to 33 ps early
Static drop                             1.38% (9.5 mW of macros)        1.47% (13.0 mW of macros)
Wire length                             374,189 um                      377,436 um
Workload power                          42.79 mW                        47.57 mW
Macro part (Liberty + power table)      28.50 mW (19.00 + 9.5)          33.02 mW (20.02 + 13.0)
Cell part                               14.29 mW                        14.55 mW
Leakage, macros / all                   0.77 / 0.87 mW                  1.68 / 1.77 mW
SLVT share of cells                     5.1%                            5.2%
Hold buffers (all stages / hold ECO)    3,697 / 1,433 (release 1.4)     3,918 / 1,440
Spares                                  1,604 free, 36 used             1,860 listed, all free
Spare groups                            104 logic, 24 register          92 logic, 24 register,
                                                                        18 in inner channels
Reach of a logic group, worst cell      16.1 um (release 1.4)           18.7 um
DRC, router violations                  0, 0                            0, 0
======================================  ==============================  ==============================

The macro part beside release 1.5's is explained by the slices' access
rates. The activity at the gated clock pins shows each sample slice
clocked in 51% of the workload's cycles (1.147 G toggles a second against
clk_core's 2.252 G) and each LLR slice in 24%, so the 13 memories see as
many clock edges as six clocked every cycle (6.04 against 6), and their
Liberty power from the clock and data pins is 18.32 mW against 18.19 mW.
What remains is the drop analysis's power table, which sign-off adds to the
macro part (13.0 against 9.5 mW, the slices' 1.0 mW each), and the
Liberty's leakage of 0.129 mW a macro (1.68 against 0.77 mW). Ungated,
the twelve slices would have drawn 3.03 mW each at their clock pins, 36.4
mW in all in place of 15.3 mW.

The hold buffers are counted by ``make mem32-hold-report``: 599 at memory
inputs (589 in release 1.4) and 2,175 at scan inputs (2,060). The setup
margin is 5.9 ps below release 1.5's; the worst path is a lane's sample
product (``u_softsym.ss_soft[15]`` to ``lane_slice[2].id_partial_b[2][12]``),
not a memory path. One spare flop was sized to a stronger drive by timing
repair (``spare_lg003_flop0``, SDFHx2), which the census accepts as for
release 1.4.

Not checked on this layout: the rehearsal of metal-only changes on its
spares, and timing of the memory paths at SS and FF views of the slices,
which the kit does not have (their delays are typical, derated by 10%).
