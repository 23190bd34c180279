Run 08: hold at FF, taken to its causes
=======================================

Runs 06 and 07 passed hold at FF with +4.0 ps, after 7,293 hold buffers,
about one for every 1.3 scan flops. This run counted those buffers, read
the worst hold paths on the extracted final layout, and changed the flow
at each cause it found. It is ``make`` followed by ``signoff run
signoff/npa.toml -j 8 --record`` on commit 29d6e9f, with ``make
hold-report`` for the counts and paths.

Before
------

``make hold-report`` on the layout of runs 06 and 07 counted the hold
buffers of the final database by the endpoint that each serves and by the
stage that inserted it::

    endpoint               cts  global_route     total
    input_port              62             2        64
    memory                 394           134       528
    scan_in               4892           811      5703
    scan_enable              0             1         1
    flop                   643           354       997
    all                   5991          1302      7293

Four in five served a scan input. The worst ten hold paths at FF were the
same in both modes, with ``scan_en`` held as sign-off holds it::

    4.0  scan_in[5] (input port)            -> u_matrix.access_read_data[28] SI
    8.4  u_capture.staging_even[32]         -> u_smp_b_odd.u_macro
   10.0  u_solver.g_result[5]...value_q[0]  -> u_matrix.second_data[25]
   10.5  u_solver.g_result[3].word_q[36]    -> u_matrix.mtx_data[27]
   10.9  u_solver.g_result[1]...value_q[15] -> u_matrix.second_data[31]
   11.0  u_pass.shadow_tap_a[3]             -> lane_slice[3]...id_partial_a[1][10]
   11.0  u_solver.g_result[1].word_q[44]    -> u_matrix.second_data[62]
   11.2  lane_slice[1]...id_partial_b[0][4] -> lane_slice[3]...id_partial_b[1][13]
   11.2  context_slice[1]...ac_sum[23]      -> context_slice[6]...ac_sum[20]
   11.3  u_solver.g_result[3].word_q[39]    -> u_matrix.second_data[54]

Causes
------

The thin margin. Hold was repaired to 12 ps after the clock trees and
after global routing, both times on estimated wires. The extracted wires
of the routed layout read up to 9 ps worse, so nine of the ten paths above
sit between 8 and 12 ps. The worst one, a scan input port, also lost its
margin because the port budgets count from the mean clock arrival, which
the constraints measure when they are read. The flow read them before the
wires, while sign-off reads them after its extraction, so the repair and
sign-off counted that budget from registers whose clocks arrive 2.5 ps
apart.

The buffer count. The chains were stitched by location alone, so
neighbours in a chain often sat behind different clock gates. Such a hop
sees the skew between two branches of the tree, up to 30 ps, and its scan
input needs a buffer. A hop between two flops of one branch keeps about
18 ps of hold slack at FF with none.

Fixes
-----

- Within each chain's stripe the flops of one clock gate now follow each
  other, the gates in the order of their height and each run through in
  alternate directions (``flow/scan_stitch.tcl``). The chains are 9%
  longer (38,771 um against 35,412 um of scan wire).
- A hold ECO on the routed database (``flow/hold_eco.tcl``, stage
  ``5_3_hold_eco``) extracts the wires, reads them at both corners,
  repairs hold to the same 12 ps, places only the new cells, and routes
  their nets again.
- Constraints are read again after any SPEF, so every later session counts
  port budgets from the extracted clock arrival, as sign-off does.
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
  the ban on weak drives kept out. On the new chains they gave about the same
  hold and buffer count as BUFx2 and BUFx4 with 25% less buffer area
  (200.8 um2 against 266.4 um2, two trial builds).

The ECO found 7.5 ps at FF on the extracted wires before its repair and
13.7 ps after, with 1,395 new buffers, 2,780 nets routed again, no router
violation and setup unchanged at +20.1 ps.

After
-----

::

    endpoint               cts  global_route     route_eco     total
    input_port              32             1             0        33
    memory                 358            94            66       518
    scan_in                564           155          1145      1864
    scan_enable              0             2             0         2
    flop                   361           302           184       847
    all                   1315           554          1395      3264

The worst ten hold paths at FF are now all flop to flop in the solver,
the LLR window and the matrix port, at 13.7 and 13.8 ps in both modes.

=====================================  ===========  ===========
Figure                                 Runs 06, 07  Run 08
=====================================  ===========  ===========
Hold slack at FF (sign-off)            +4.0 ps      +12.9 ps
Setup slack at SS (sign-off)           +19.8 ps     +26.3 ps
Hold buffers                           7,293        3,264
Hold buffer area                       580.8 um2    200.8 um2
Standard-cell area (sign-off)          9,135.3 um2  8,755.8 um2
Workload power (sign-off)              42.64 mW     42.15 mW
Port registers from the mean arrival   7.1 ps       12.7 ps
clk_core skew at SS (own check)        51.7 ps      59.2 ps
IR drop (sign-off)                     1.37%        1.37%
=====================================  ===========  ===========

Hold at FF in sign-off (+12.9 ps) reads 0.8 ps below the flow's own
report (+13.7 ps), because sign-off extracts the wires itself. The spread
of the port registers and the skew of clk_core grew but stay well inside
their limits of 30 ps and 80 ps.

Not done: the estimate of the scan hops' wires was not brought closer to
extraction, so the ECO still adds 1,145 of the scan input buffers that
the repair on estimates judged unneeded.

Other results of the run
------------------------

The sign-off's verdict on commit 29d6e9f::

    PASS  slack        36 of 36 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS npa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now include the frozen outline (25,637 um2 against 25,630 to
25,645). ``make own-checks``, ``make handoff`` and ``make
own-checks-selftest`` all passed. The outline check holds the die to the
frozen numbers, and in the selftest a floorplan moved by one site failed
it::

    FAIL  outline: die 196.236 x 130.680 um, frozen at 196.182 x 130.680 um

The first ``make handoff`` of this layout failed in the check of the
parent's constraints, for two reasons. The fresh session warned
(``NULL stands for nothing``) where the check looked up the net of two
adder outputs left open, and the check required the session's setup slack
within 5 ps of sign-off's either way, while the flow's extraction now reads
setup 6.3 ps worse than sign-off's own. The lookup skips open outputs now,
and only a reading better than sign-off's by more than 5 ps fails, since a
worse one is on the safe side. Both fixes are in commit 4bf9d13, after
which the hand-off and its checks passed.

On this layout ``make equiv-clones`` and ``make equiv-stitch`` proved the
register copies and the scan stitching, and their selftests found every
broken netlist unequal (about a minute in all).
