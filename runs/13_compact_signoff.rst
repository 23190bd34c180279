Run 13: layout and sign-off of the compact derivative
=====================================================

This run laid out the derivative to GDS and signed it off. It is ``make
compact`` (synthesis of release 1.1's source to GDS in ``build/npa_compact``,
75 s at THREADS=8) on commit d040b45, then ``signoff run
signoff/npa_compact.toml -j 8 --record`` (**SIGNOFF PASS npa-compact**, 28
checks, 10 min 37 s), ``make compact-own-checks``, which passed, and ``make
compact-views``, which built the views and compared them with release
1.1's. Release 1.0 and release 1.1 were rebuilt by the same scripts and
``make release-compare`` found all 32 of their layouts, netlists,
parasitics and views identical to run 11's.

Release 1.1 against the derivative
----------------------------------

Figures are the sign-off's (run 10 for release 1.1, this run for the
derivative) unless the line names another source. TNS is 0 wherever WNS is
positive.

=========================================  ====================  ====================
Figure                                     Release 1.1 (run 10)  Compact (run 13)
=========================================  ====================  ====================
Die                                        196.182 x 130.680 um  177.930 x 118.530 um
Die area                                   25,637 um2            21,090 um2
Core area                                  24,244 um2            19,828 um2
Starting utilization (floorplan)           53.02%                65.11%
Final utilization (sign-off)               55.62%                68.32%
Cell area without fill and taps            8,815.5 um2           8,887.3 um2
Logic cells                                52,936                54,361
Hold buffers (cells named by hold repair)  3,267                 3,699
Of them added by the hold ECO (flow)       1,395                 1,405
Copies of distribution registers           54                    30
Setup WNS at SS, func / shift              +26.3 / +7,544 ps     +24.7 / +7,556 ps
Setup TNS at SS (flow, extracted)          0                     0
Hold WNS at FF, func / shift               +12.6 / +12.6 ps      +13.0 / +13.0 ps
Wire length                                362,352 um            375,161 um
Vias                                       562,118               581,230
Tightest global-route window (router)      87% at (54.7, 69.5)   93% at (74.1, 109.4)
Overflow at the end of global route        0                     0
Static drop, VDD and VSS                   1.37% (9.59 mV)       1.39% (9.74 mV)
Insertion delay at SS, clk_core / clk_reg  220.1 / 226.3 ps      229.1 / 227.1 ps
Skew at SS, clk_core / clk_reg (own)       59.2 / 2.9 ps         48.2 / 4.3 ps
Port registers from the mean arrival       12.7 ps               15.1 ps
Power on the workload                      42.16 mW              42.31 mW
SLVT share (own)                           4.7%                  5.1%
DRC violations, router violations          0, 0                  0, 0
=========================================  ====================  ====================

The release 1.1 numbers for the hold buffers, copies and global route come
from release 1.0's layout, which the ECO left unchanged apart from its own
333 cells. The insertion delay and skew are the project's own clock report
(every sink, the memories' clock pins included).

The derivative is 17.7% smaller in die area with the same timing targets
met: setup is 1.6 ps lower at SS, hold 0.4 ps higher at FF, and the static
drop 0.02 points higher, well inside 2%, with the top straps at 19.44 um
and M5 and M6 as released. The denser core needed 3.5% more wire and 432
more hold buffers. The copy step found loads spread beyond its 20 um
radius on 29 distribution registers and made 30 copies, where release 1.0
made 54 of 53. Synthesis of
release 1.1's source gave 53,160 cells; scan, copies, repair and hold
buffers took that to 54,361 logic cells.

Scan chains and clocks
----------------------

The eight chains hold 1,300 or 1,301 flops on clk_core and 322 on clk_reg;
the 104 copies of the context counts and their reset register are on chain
2, a clk_core chain. ``make compact-own-checks`` shifted through every
chain (0 wrong bits), ran the four-state reset check on the synthesized and
the final netlist and the workload on the stitched netlist with release
1.1's bench, and checked clocks, SLVT share, the clone list, the stage
report and the floorplan (65.11% held to 64.5 to 65.5%, macro halos and
orientation, pin edges, layers, chains).

Sign-off report
---------------

The sign-off's summary of this run (``build/signoff/npa-compact``), notes
left out::

    signoff 1.6d: npa-compact (block, asap7); logs in build/signoff/npa-compact
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  corners      11 of 11 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  exceptions   3 of 3 items passed, 346 s
    PASS  constrained  19 of 19 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 359 s
    PASS  routing      5 of 5 items passed, 427 s
    PASS  power        4 of 4 items passed, 452 s
    PASS  macros       15 of 15 items passed, 489 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  drc          3 of 3 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  rtl          7 of 7 items passed, 630 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_turnaround_cycles=1236 bench_latency_cycles=11 synth_cells=55855 die_area_um2=21090 core_area_um2=19828 cell_area_um2=8887.3 wire_length_um=3.7516e+05 power_mw=42.313 period_ns=0.88888 setup_slack_ns=0.024742 hold_slack_ns=0.013013 timed_endpoints=39232 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS npa-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A slew fault on the way
-----------------------

The first sign-off of the derivative (on the floorplan of trial 3) failed
``electrical``::

    fail slew/func/SS: 2 pins over; worst hold6845/Y 0.3855 ns (at most 0.32), hold6844/Y 0.376 ns (at most 0.32)

Both were HB1xp67 delay cells that hold repair after the clock tree had put
on the write data that the two banks of reader A share, beside the even
bank's pin, so that each drove 44 um of wire to the odd bank. The flow's own
estimate showed the same two pins at 410 ps, and no step after hold repair
repaired slew. The hold repair of the flow now checks slew and load after
it, and where a violation is left it repairs those nets and hold once more
(commit 641cf8c); releases 1.0 and 1.1 have no such violation, so their
layouts did not change. On the derivative the clock-tree stage found 9
slew violations after hold repair and left none.

The clone check failed once too: timing repair had rebuilt one load gate of
a copy (an inverter and a NAND2 became an OR2 under a new name), so a
listed load no longer existed. The check now accepts a listed load whose
cell is gone when the copy drives an unlisted load in its place, and
reports how many (none in this run). The sign-off's equivalence check
covers the function of the changed netlist.

What the parent sees
--------------------

``make compact-views`` compared the derivative's views with release 1.1's
(``build/npa_compact/7_handoff/changes.rpt``)::

    note  outline: 196.182 x 130.680 um -> 177.930 x 118.530 um, area 25,637 -> 21,090 um2
    PASS  pin_names: 406 pins, 0 added or removed
    PASS  pin_edges: 0 pins on another edge or layer []
    PASS  pin_order:north: 139 pins, order along the edge kept
    note  pin_order:north: positions move by -5.424 to -5.424 um; span 82.380-115.500 -> 76.956-110.076 um
    note  arcs_ss: 1604 of 1604 tables moved, at most 180.12 ps; 158 with a new index
    note  budgets:npa_func_ss.sdc: largest change 5.86 ps

The integration notes give the whole comparison.

What was not done
-----------------

The sign-off's DRC samples windows of the die, as for the releases, and
the memories' paths are estimates from typical-only views. The record
check was not compared in this run, since ``--record`` wrote the
derivative's first rows to ``runs/signoff.csv``.
