Run 10: functional ECO 1, the context counts
============================================

This run made release 1.1: the routed release 1.0 layout with the context
counts of the last solve readable at CTX_COUNT0 to CTX_COUNT7. It is ``make
eco eco-synth`` on the ECO stage of the commit that adds this record, which
runs ``flow/eco_counts.tcl`` on ``6_final.odb`` of the release, then
``signoff run signoff/npa_eco.toml -j 8 --record`` (**SIGNOFF PASS**, 29
checks), ``make eco-own-checks``, ``make eco-handoff`` and ``make
eco-checks-selftest``, which all passed. Release 1.0 was rebuilt unchanged by
the same ``make``. The layout took eleven tries at the ECO stage, each
about 20 s; the faults that the earlier ones showed are below.

What was added
--------------

The ECO stage finds the count bits, the register file's address, state and
reset registers and the response registers by name, and adds 327 cells of
logic and 6 repair buffers (``eco_cells.rpt``)::

    105 SDFHx1   104 copies and their reset register
    104 NOR2xp33 the copies' D gates, beside the count bits
     52 AOI22x1, 17 AND4x1, 9 AND3x2, 8 INVx1  selection and decode
     12 AO21x1, 6 AND2x2, 1 AO211x2, 3 AND3x1, 1 NOR3x1, 2 NOR2x1, 1 AO31x2
      1 ICGx4    the copies' clock gate, beside its leaf buffer
      5 BUFx12f  leaf buffers under the gate
      3 HB1xp67/HB2xp67  hold repair of scan hops
      3 BUFx8, BUFx3, BUFx2  slew repair of the copies' reset net

``doc/eco.png`` shows where they went: the copies and their D gates in and
around the accumulator array, the selection among them, and the decode and
gates in front of the read data registers in the register file to the
south east. The 105 new scan flops joined chain 2 after count bit 0 of
context 0, the flops of one leaf buffer after each other, and chain 2 grew
from 1,289 to 1,394 flops (``make eco-scan-sim`` shifts through it).

Frozen check and figures
------------------------

================================  ============  ============
Figure                            Release 1.0   Release 1.1
================================  ============  ============
Cells added / removed              -             333 / 0
Cells moved / resized              -             0 / 0
Nets routed again (sign-off)       -             553
Setup slack at SS (sign-off)       +26.3 ps      +26.3 ps
Hold slack at FF (sign-off)        +12.9 ps      +12.6 ps
Cell area                          8,755.8 um2   8,815.5 um2
Utilization (sign-off)             55.38%        55.62%
Workload power                     42.152 mW     42.162 mW
Static drop (sign-off)             1.37%         1.37%
clk_core skew, SS / FF (own)       59.2 / 36.7   59.2 / 36.7 ps
Registers                          9,344         9,395
================================  ============  ============

The frozen check passed with its exceptions: the new gate and its five
buffers (``u_count_gate*``), the 104 copies under it and their reset
register on the control unit's leaf. The fill taken out under the new
cells is not counted by the check: the ECO stage took out 488 fillers and
put 350 new ones in the gaps (``eco_fill_removed`` and ``eco_fill_added``
in ``8_eco.figures``). The ECO stage counted
494 nets with a new or lost pin; the sign-off counts 553 whose wires
changed, since the router also moved a few neighbouring wires. The worst
hold path of the block is now a scan hop between two copies
(``context_counts[8]`` to ``context_counts[21]``, +12.6 ps); the worst
setup path is the release's, in the solver's multiplier.

New paths
---------

``make build/npa_eco/8_eco/eco_paths.rpt`` times each group of new paths in
each mode at each corner, in a session of its own, on the stage's own
extraction (func shown; shift gives the same hold and 9.2 ns or more of
setup)::

    group                 SS setup  SS hold  FF setup  FF hold
    count to copy            630.4     55.0     744.7     21.0
    copy to read data        544.5     97.9     713.0     34.8
    scan into the copies     576.4     37.7     719.3     13.5
    gate enable              477.9    233.0     657.4    122.5
    solver from the counts   161.7    104.5     495.2     41.9

The copy-to-read-data paths cross from clk_core to clk_reg with one core
period, less uncertainty, OCV and skew, across about 30 um. The worst new
hold is a scan hop into the copies at 13.5 ps (the sign-off reads +12.6 ps
there).

The solver's read of the counts lost 10.5 ps at SS, from 172.2 ps in
release 1.0 to 161.7 ps (worst path ``context_slice[5].ac_count[4]`` to
``u_solver.f0_count_fraction[8]``). Most of it is the new load on the
count flop: 0.9 fF more on QN gives 5.2 ps at the flop and a slower edge
that costs the next gates about 3 ps more. The other 2 ps are the new gate
on the leaf that clocks the context gates (2.3 fF more on that leaf), which
the launching count flop sees and the solver's capturing flop does not.

Wire use where the 13 selected bits cross from the array to the register
file (``crossing.rpt``, window x 128 to 152, y 3 to 20 um)::

    layer  tracks_um  release_um  eco_um  release_pct  eco_pct
    M2         10578        1735    1827         16.4     17.3
    M3         11333        2512    2795         22.2     24.7
    M4          8500        2191    2520         25.8     29.7
    M5          8500         836    1043          9.8     12.3
    M6          6375         599     832          9.4     13.1
    M7          6375         131     149          2.0      2.3
    13 ECO nets in the window, 292 um

The crossing is far from full, and global routing reported no overflow.

Equivalence
-----------

The sign-off's equiv check proved the ECO's final netlist equal to the
patched RTL after synthesis (``build/npa_eco/1_synth/npa.v``): 9,453 of
9,453 registers' next states, 113 outputs, every clock, reset and macro
input, with ``scan_en`` at 0 and the scan outputs left out. None of its
compare points rests on random cycles (its ``points.txt`` is empty). The
rtl check against the patched RTL proved 8,895 of 9,457 registers and left
562 compare points on 64 random runs of 20,000 cycles, with no difference.
They are listed in ``runs/10_rtl_random_points.txt``: the lanes' partial
products and raw products (529) and a few solver registers (33), as in
release 1.0 (557), and none of the ECO's registers or of the register
file.

Faults found on the way
-----------------------

- The first layout decoded the counts at byte address bit 5 in place of
  bit 7. The sign-off's equivalence check failed on ``s_axi_rdata[12:0]``,
  ``s_axi_rresp`` and ``s_axi_bresp[0]`` (16 registers), and a gate-level
  run of the patched bench on the ECO netlist showed a write to 0x02C
  answered SLVERR. The decode was corrected in the stage.
- With the gate's 104 clock pins on the gate itself, the sign-off read
  81.6 ps of clock slew at TT against its 60 ps limit. The gate now drives
  five BUFx12f, each among about 21 copies.
- The copies' reset register hung first on the gate's leaf. It was then the
  earliest clk_core sink (120.8 ps at SS), and the own clock check read
  99.8 ps of skew against 80. It now hangs on the leaf of the control
  unit's reset register, and skew is back at 59.2 ps.
- A gate first hung on the ungated leaf nearest the counts arrived 60 ps
  after the counts at FF, and hold repair wanted 447 buffers. The gate now
  hangs on a leaf that clocks the context gates.
- The first layout that closed cost the solver's read of the counts
  21.6 ps: the ICGx8DC put 5.7 fF on that leaf 50 um away, and NOR2x1 D
  gates put 1.4 fF on the count flops. An ICGx4 beside the leaf buffer,
  NOR2xp33 D gates and keeping the release wires of nets that only gain a
  pin brought the loss to 12.0 ps.
- With the new flops stitched in a plain nearest-neighbour walk, hops
  between two of the five leaf buffers left a scan hop at +10.8 ps of
  hold (sign-off) after 10 hold buffers. Stitching the flops of one leaf
  buffer after each other, as the release chains do, gave +12.6 ps with 3
  buffers, and the solver's loss fell to 10.5 ps.

Unchecked and open
------------------

- The solver's read of the counts still loses 10.5 ps at SS. It keeps
  161.7 ps of slack; any new load on the count flops costs some delay.
- Paths through the memories remain estimates, as in release 1.0.
- Mutant draws with seeds 1, 2 and 4, outside the sign-off's draw, left
  13 survivors in release code. Two got new checks in the context_counts
  run; the other eleven are argued, not proved, to change nothing at the
  ports (testbench README, extra draws). The sign-off's own draw catches 30
  of 30 and 17 of 20 in control, as in release 1.0.
- The views of release 1.1 (``make eco-handoff``, ``changes.rpt``) have the
  same pins, ports, arcs and budgets as release 1.0's; the timing arcs move
  by at most 10.0 ps at SS and 13.6 ps at FF, and the budgets by at most
  0.8 ps.
