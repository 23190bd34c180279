Run 22: metal-only ECO 2 and its sign-off (release 1.5)
=======================================================

The stage ran with ``make metal THREADS=8`` on release 1.4's final
database as make rebuilds it (9 s, routing and extraction included), from
the working tree of commit a01ce99, and was signed off with
``signoff run signoff/npa_metal.toml -j 8 --record`` (12 minutes). The
rows of ``npa-metal`` in ``signoff.csv`` come from this run. ``make
metal-own-checks``, ``make metal-views``, ``make metal-checks-selftest``
and ``make metal-mutants`` ran on the same build folder. The stage was run
again after its figure names changed (commit of this record); its DEF,
netlist and SPEF came out byte-identical, and the GDS differs only in its
time stamps. The mask list ran with the script of commit 42ae379 in run 23
and with that of commit f5e0086, which forms its keys more quickly, here:
the same verdicts, areas and shape counts, in 21 s.

The stage
---------

The mapping took the same 36 spares as the trial (run 21). The stage cut
the used pins from 20 tie nets, moved the tied C input of five AND3 and
one AO21 input to their group's tie-high net, set ``dont_touch`` again on
those 22 tie nets and on the 32 used gates, and gave no delay cell, since
every endpoint of the change met the 12 ps hold margin on estimates. It
then destroyed the wires of the 96 touched nets (36 of the change, 4 of
them the used flops' outputs that go on to the scan chains, 33 existing
flop outputs, 5 former D nets and 22 tie nets) and routed them again.
Detailed routing ended with 0 violations after two passes. Every cell,
fill included, kept its master, place and orientation.

On the stage's own extraction the new paths read:

=================================  =====================  =====================
Endpoint                           Setup at SS (ps)       Hold at FF (ps)
                                   trial / routed         trial / routed
=================================  =====================  =====================
``u_regs.s_axi_rdata[8]`` (ID)     229.4 / 227.0          49.1 / 50.0
``u_regs.s_axi_bresp[1]``          365.2 / 364.4          64.9 / 64.9
``u_ctrl.irq_status[0]``           408.4 / 408.8          36.5 / 36.3
``u_ctrl.irq_status[1]``           253.6 / 265.2          50.3 / 46.9
``u_ctrl.irq_status[2]``           245.3 / 265.9          55.7 / 47.8
toggle                             419.8 / 427.5          36.6 / 36.6
first copy                         680.1 / 678.1          22.2 / 22.8
second copy                        688.1 / 696.5          42.1 / 38.4
pulse                              611.7 / 627.1          37.0 / 37.3
=================================  =====================  =====================

The rehearsal's estimate for its register-file change was +126.4 ps at SS
and +32.8 ps at FF (run 19). The routed wires moved the new paths by at
most 20.6 ps from the trial's estimates. No neighbour's timing broke: the
block's worst paths at both corners and in both modes are release 1.4's.
In the views, the clk_reg minimum period moved from 964.7 to 981.3 ps at
SS, and the arcs of ``s_axi_rdata[2]`` by 4.6 ps. No other net was
rerouted (``frozen`` counts 96 nets, the touched ones), so the latter comes
from the coupling of new wires beside its net.

Sign-off
--------

The summary of the sign-off report::

    PASS  frozen       6 of 6 items passed, 138 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 587 s
    PASS  rtl          7 of 7 items passed, 603 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  ir           2 of 2 items passed, 672 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS npa-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` compared the final DEF with release 1.4's: ports, pins, pin
order, outline, base layers and the clock tree with 0 changes and no
exception, and the goals read cells added, removed, moved and resized 0,
and nets rerouted 96 (at most 300). ``equiv`` proved the ECO's netlist
equal to the patched RTL synthesized again, register by register, with
the four used spare flops matched to the RTL's toggle, copies and pulse;
``rtl`` left 560 of 29,102 compare points on random cycles, the lanes'
partial products as in release 1.4. The bench ran on RTL and, in
``gatesim``, on both netlists. The sign-off's mutant draw took none of the
acknowledge's statements (its survivors are release 1.1's 90, 91 and 97),
so ``make metal-mutants`` mutates each of them: 11 of 11 caught, by runs
``axi`` (7), ``core_reset`` (2), ``collisions`` and ``workload``.

Release 1.4 against release 1.5
-------------------------------

Sign-off figures, but for the rows named otherwise. Release 1.4's come
from run 19.

=====================================  ========================  ========================
Figure                                 Release 1.4               Release 1.5
=====================================  ========================  ========================
Spares used                            none                      36: AND3 5, AND4 7, AO21 1, FLOP 4, INV 4, NAND2 5, NOR2 8, XOR2 2
Groups used                            none                      12: lg009, lg010, lg011, lg020, lg021, rf00, rf03, rf04, rf07, rf08, rf09, rf10
Cells added, removed, moved, resized   -                         0, 0, 0, 0
Nets rerouted (``frozen``)             -                         96
Masks changed (``metal-masks``)        -                         M2 to M7 and V1 to V6; none below M1, M1 unchanged
Setup WNS at SS, func / shift          +27.9 / +7,564 ps         +27.9 / +7,563 ps
Setup TNS at SS                        0                         0
Hold WNS at FF, func / shift           +11.3 / +11.3 ps          +11.3 / +11.3 ps
New paths, setup SS / hold FF          rehearsal +126.4 / +32.8  +227.0 / +22.8 ps (trial +229.4 / +22.2)
Wire length                            373,587 um                374,189 um
Static IR drop                         1.38%                     1.38%
clk_core insertion / skew at SS        221.3 / 50.5 ps           221.3 / 50.5 ps
clk_reg insertion / skew at SS         215.6 / 2.7 ps            215.6 / 2.7 ps
Workload power / leakage               42.79 / 0.87 mW           42.79 / 0.87 mW
DRC, router violations                 0, 0                      0, 0
Free spares                            1,640: 200 flops, 1,440   1,604: 196 flops, 1,408 gates
                                       gates
Worst 40 um window, free               9 flops, 105 gates        9 flops, 105 gates
=====================================  ========================  ========================

The worst windows lie away from the change (60 to 100 um and 106 to
146 um in x), so they keep release 1.4's counts; the window around the
register file and control lost 4 flops and 32 gates.

Own checks and views
--------------------

``make metal-own-checks`` passed: the placed check on the routed database
with eight chains (seven of 1,326 flops on clk_core, 370 on clk_reg, the
four used spare flops in them) and no signal wire above M7 (read from the
DEF), insertion delay and skew on every sink (9,288 clk_core and 370
clk_reg sinks, 221.3/50.5 and 215.6/2.7 ps at SS), the SLVT share (5.1%),
the clone list and the stage report against the ECO's database, shift
through every chain (0 wrong bits), the four-state runs on the synthesized
and the ECO's netlist, the workload on the ECO's netlist with the level's
bench, the census with the used spares (16 verdicts; 36 used cells listed
and used, every other spare tied and open, 1,604 free) and the mask list.
``make metal-checks-selftest`` showed the census failing on five bad
inputs (a used spare left out of the used list, an unused flop and gate
added to it, a line cut short, a cut tie net's ``dont_touch`` cleared, a
used flop's next scan input moved), the mask list on a GDS with one cell
moved by a site, the placed check on a DEF with a signal wire moved to M8,
and the view comparison on a pin moved by a track.

``make metal-views`` wrote the views from the ECO's database and compared
them with release 1.4's: the LEF and both SDCs are identical, the same 404
ports and 1,604 timing tables in both Liberty views, 435 tables moved at
SS (at most 16.5 ps, the clk_reg minimum period) and 432 at FF (at most
7.3 ps), budgets by at most 0.10 ps, the netlist has the same 62,193
cells, and the SPEF 25 nets more: the change's 32 new nets, less the
tie-high nets of seven register groups whose only load was the AND4 that
the change took (a net with no load has no parasitics to write).

Not run: a simulation of the ECO's netlist with delays, and a DRC of the
whole GDS (the sign-off's deck ran on 56 of 280 windows).
