Run 19: layout and sign-off of the spare cells (release 1.4)
============================================================

The spare level was built with ``make spare THREADS=8`` (synthesis to GDS
in 85 seconds) from the working tree that became commits 52464ca and
f5847a1, whose flow and settings are those of the commit that adds this
record, and signed off with
``signoff run signoff/npa_spare.toml -j 8 --record`` (11 minutes). ``make
spare-own-checks``, ``make spare-views``, ``make spare-checks-selftest``
and ``make VARIANT=spare hold-report`` ran on the same build folder. The
rows of ``npa-spare`` in ``signoff.csv`` come from this run. The census's
place limits were widened afterwards (commit b169ca3), and the census was
run again on this layout with them.

Sign-off
--------

The summary of the sign-off report::

    PASS  structure    7 of 7 items passed, 30 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  gatesim      24 of 24 items passed, 508 s
    PASS  drc          3 of 3 items passed, 521 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 604 s
    PASS  rtl          7 of 7 items passed, 639 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS npa-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration includes the locked limits of releases 1.0 and 1.1 as
they stand, so the clocks, port budgets and the released die are release
1.1's. The structure check accepts the spares' open outputs and tied
inputs without an entry, and the rtl check compares the netlist with the
RTL with scan_en at 0, where no spare is observable. It leaves 562 of
29,094 compare points on random cycles, the lanes' partial and raw
products as in release 1.1. The mutant draw is release 1.1's, with the
same three survivors (90, 91, 97), whose proofs CI runs. DRC ran on 56 of
the die's 280 windows.

Release 1.1 against release 1.4
-------------------------------

Sign-off figures, but for the rows named otherwise. Release 1.1's come from
run 10 and its own reports (``build/npa_eco``).

=====================================  ========================  ========================
Figure                                 Release 1.1               Release 1.4
=====================================  ========================  ========================
Setup WNS at SS, func / shift          +26.3 / +7,544 ps         +27.9 / +7,564 ps
Setup TNS at SS                        0                         0
Hold WNS at FF, func / shift           +12.6 / +12.6 ps          +11.3 / +11.3 ps
Flow's final report, setup / hold      +20.0 / +13.5 ps          +19.8 / +13.0 ps
Cell area                              8,815.5 um2               9,133.5 um2
Logic cells, registers (sign-off)      52,936, 9,395             55,731, 9,652
Cells LVT / RVT / SLVT                 23,770 / 32,741 / 2,798   24,543 / 34,449 / 3,195
SLVT share                             4.7%                      5.1%
Spare flops / gates / tie cells        none                      200 / 1,440 / 256
Spare gates by kind                    none                      NAND2 208, NOR2 256, AOI22 200, AO21 104, AND3 104, AND4 24, XOR2 104, INV 232, BUF 104, delay 104
Spare area, share of cell area         none                      216.5 um2, 2.55% (spare stage)
Utilization at the floorplan           53.02% (release 1.0)      53.29%
Utilization with spares                -                         55.19% at the spare stage, 55.43% placed
Hold buffers (``hold-report``)         3,267                     3,697
Register copies                        54                        57
Wire length                            362,352 um                373,587 um
Tightest global-route window           87%                       91%
Static IR drop                         1.37%                     1.38%
clk_core insertion / skew at SS        220.1 / 59.2 ps           221.3 / 50.5 ps
clk_reg insertion / skew at SS         226.3 / 2.9 ps            215.6 / 2.7 ps
Port registers from the mean arrival   12.7 ps                   11.8 ps
Workload power / leakage               42.16 / 0.86 mW           42.79 / 0.87 mW
Clock network power                    4.04 mW                   4.43 mW
DRC, router violations                 0, 0                      0, 0
=====================================  ========================  ========================

Release 1.1's utilization at the floorplan is release 1.0's, as its ECO
came after routing; with release 1.1's source the floorplan reads 53.29%.

The spare flops are 200 sinks more on the clock trees, all of them ungated,
against 9,452 sinks that mostly sit behind clock gates which the workload
opens a part of the time. The clock network's power rises by 0.39 mW
(9.7%), where the plan expected about 1% of the flops' clock power; total
power rises by 1.5%. Leakage rises by 1%. The flow's hold repair adds 430
buffers over release 1.1's, 2,060 of the 3,697 at scan inputs, where an
ungated spare flop sits between gated neighbours in a chain (the plan
expected this).

Hold buffers by endpoint and the stage that added them::

    endpoint               cts  global_route     route_eco     total
    input_port              10             1             0        11
    memory                 433           109            47       589
    scan_in                751           199          1110      2060
    scan_enable              0             1             1         2
    flop                   376           384           275      1035
    all                   1570           694          1433      3697

The rehearsal
-------------

``make spare-rehearsal`` on the final layout, with the SPEF for the layout's
nets and the placement estimate for the 193 new or changed nets::

    windows before: 995 of 40 um on a 2 um grid, 0 short of 8 flops or 30 gates
    worst window before by flops: 9 flops, 108 gates at 60.2 2.2 100.2 42.2 um
    change register_file: 16 flops and 57 gates, class 16 flops and 60 gates
    change register_file: spares taken 85 (AND3 3, AND4 7, AO21 5, AOI22 28, FLOP 16, INV 13, NAND2 1, NOR2 12), 25 of them in place of a missing function
    change accumulator_array: 8 flops and 24 gates, class 8 flops and 30 gates
    change accumulator_array: spares taken 34 (AO21 1, AOI22 8, BUF 1, FLOP 8, INV 1, NAND2 2, NOR2 5, XOR2 8), 3 of them in place of a missing function
    change register_file: longest new net 37.5 um (eco_register_file_select_value)
    change register_file: setup at slow, worst slack 126.4 ps, 146.1 ps of the path in the new cells and their nets
    change register_file: hold at fast, worst slack 32.8 ps
    change accumulator_array: longest new net 54.3 um (eco_accumulator_array_keep)
    change accumulator_array: setup at slow, worst slack 48.4 ps, 596.3 ps of the path in the new cells and their nets
    change accumulator_array: hold at fast, worst slack 24.9 ps
    rehearsal: every change fits its window

The register-file change takes most of its read-back OR gates as an AOI22
and an inverter, since the register groups hold no AO21; the array change
spends about 600 ps of its path in new cells, most of it in one inverter
that drives the load enable to eight groups across the window, which a real
ECO would split. After both changes, the window around the array holds 3
free flops. ``make spare-rehearsal-selftest`` took every change twice: both
failed for want of free spares (AO21 in the register file, clk_core flops,
AOI22 and XOR2 in the array window).

Own checks, census and views
----------------------------

``make spare-own-checks`` passed: the floorplan check (the released die,
53.29% against 52.5 to 53.5%, keep-outs, pin sides, macro orientation,
layers), the placed check with eight chains (seven of 1,326 flops on
clk_core, 370 on clk_reg, spare flops included), insertion delay and skew
on every sink, the 200 spare flops and the six memory clock pins included
(9,288 clk_core and 370 clk_reg sinks), the SLVT share, the clone list
against the routed database (57 copies, 183 listed loads reached), the
stage report against a fresh one, shift through every chain (0 wrong
bits), the four-state netlists, the workload on the stitched netlist, the
census at the eight stages from the spare stage to the final layout, the
reach and the rehearsal.

The census found the same 1,896 spare cells at every stage, gates and ties
within 4.70 um of their listed places and flops within 8.15 um, each
group's gates within 2.97 um of their first box, every gate output open,
every tie net holding only its own group's pins (3,296 tied pins), and each
spare flop's D on its tie, SE from scan_en, clock ungated from its port and
scan pins on its chain neighbours. Two spare flops were sized to SDFHx2 by
timing repair (``spare_lg000_flop0``, ``spare_lg099_flop0``); the census
accepts a flop of another drive. Reach on the final layout: every cell
within 16.1 um of a logic group, every clk_core flop within 18.7 um and
every clk_reg flop within 5.6 um of a spare flop of its clock.

``make spare-views`` built the views from the final database and compared
them with release 1.1's: the LEF is identical (406 pins, the outline and
the supply straps), the 404 ports and 1,604 timing tables are the same,
every table moves (at most 142.4 ps at SS, clock to ``scan_out[3]``, and
54.7 ps at FF, clock to ``mtx_data[61]``), and the standalone budgets move
by at most 10.69 ps at SS and 7.00 ps at FF. ``make spare-checks-selftest``
showed the utilization bound fail at 53.98%, the census fail on each of 12
bad layouts, the reach fail with a logic group or the spare flops around
the worst-served flop taken out, the rehearsal fail on its doubled changes,
the copies' proof find each broken copy and each spare joined to the design
unequal, and the view comparison fail on a pin moved by one track.

Not run or not met
------------------

- The rehearsal's new nets are estimated from their places, not extracted,
  and only the function mode was timed for them.
- The rehearsal's functions were not simulated: the read selection assumes
  the register file's state encoding as synthesized, and the array's
  compare result joins an accumulator bit only as a place to time it.
- The clock power of the spare flops is about ten times the plan's
  estimate (above).
- As in the releases, DRC checks a sample of windows, and memory paths rest
  on typical-only views.
