Run 28: the power recovery's layout and sign-off (release 1.7)
===============================================================

The power recovery was built with ``make VARIANT=lp THREADS=8 all`` from
its copy (``build/npa_lp/src``, release 1.5's function with the three gated
wrappers) at commit ab2bb68, whose stage scripts and settings stay as they
are through commit 74a9a4b; later commits add checks, reports, pictures
and the hand-off timing reader. It is the first and only layout trial of
the level: it ran through the placed check, passed every verdict, and was
taken on through clock trees, routing and the hold ECO to GDS. The
sign-off ran twice on it: without ``--record``, SIGNOFF FAIL only on the
record check (``runs/signoff.csv`` had no npa-lp row, every other check
passed), then with ``--record``, SIGNOFF PASS with 29 checks passed and
the rows committed in 1437934. The project's own checks (``make
lp-own-checks``), the hold census (``make lp-hold-report``), the views
(``make lp-views``) and the power parts (``make lp-power-parts``) ran on
the same layout.

Trial 1: facing and gates at placement
--------------------------------------

Release 1.4's facings (sample banks and the LLR store east, matrix store
west) at release 1.4's places. The placed check's pin-side verdicts, with
each memory's clock net now one gate::

  PASS  pin_logic:u_llr.u_macro: its 268 connected cells lie east on average
  PASS  pin_logic:u_mtx.u_macro: its 139 connected cells lie west on average
  PASS  pin_logic:u_smp_a_even.u_macro: its 141 connected cells lie east on average
  PASS  pin_logic:u_smp_a_odd.u_macro: its 139 connected cells lie east on average
  PASS  pin_logic:u_smp_b_even.u_macro: its 142 connected cells lie east on average
  PASS  pin_logic:u_smp_b_odd.u_macro: its 151 connected cells lie east on average

No memory had to face west. The placer put each gate 1.83 to 6.53 um from
its memory's clock pin (the LLR store's the farthest); ``GATE_REACH`` now
holds them to 10 um. Each memory stands at its release 1.4 place (six
``place:`` verdicts), and starting utilization is 53.18% (release 1.4:
53.29%).

Before and after
----------------

Release 1.5's figures are from run 22 (sign-off of npa-metal) and run 27
(access rates); release 1.7's from this run.

======================================  ==============================  ==============================
Figure                                  Release 1.5                     Release 1.7
======================================  ==============================  ==============================
Access rates: banks, LLR, matrix        50.9%, 24.0%, 3.6% (clocked     the same (run 27), each
                                        every cycle)                    memory clocked only then
Setup WNS / TNS at SS, func             +27.9 ps / 0                    +29.7 ps / 0
Setup WNS at SS, shift                  +7,563 ps                       +7,575 ps
Hold WNS at FF, func / shift            +11.3 / +11.3 ps                +12.6 / +12.6 ps
Gating checks, worst of six (final      none                            setup +418.3 ps, hold +75.1 ps
layout, flow extraction)
``ce_in`` paths, worst of six           (in the macro stage)            setup +412.2 ps, hold +24.7 ps
Insertion / skew, clk_core at SS        221.3 / 50.5 ps                 229.8 / 49.2 ps
Insertion / skew, clk_reg at SS         215.6 / 2.7 ps                  229.6 / 3.1 ps
Memory clock pins from the flops'       about 40 ps early (aim)         23 to 36 ps early
mean, SS
Static drop                             1.38%                           0.97%
Wire length                             374,189 um                      370,297 um
Workload power                          42.79 mW                        31.41 mW (-26.6%)
Memory clock and data pins              18.22 mW                        7.07 mW
Memory leakage                          0.77 mW                         0.77 mW
Drop analysis's memory power            9.50 mW                         9.50 mW
Clock network (of it clock gates)       4.43 mW (0.43)                  4.28 mW (0.45)
Flops, clock pins included              6.24 mW                         6.21 mW
(of it ungated functional / spare)      (2.13 / 0.25 mW)                (2.12 / 0.25 mW)
Other cells                             3.62 mW                         3.58 mW
Cell leakage (in the three above)       0.09 mW                         0.09 mW
SLVT share of cells                     5.1%                            5.0%
Hold buffers (all stages / hold ECO)    3,697 / 1,433 (release 1.4)     3,905 / 1,422
Spares                                  1,604 free, 36 used             1,614 listed, all free
Spare groups                            104 logic, 24 register          102 logic, 24 register
Reach of a logic group, worst cell      16.1 um (release 1.4)           18.9 um
DRC, router violations                  0, 0                            0, 0
======================================  ==============================  ==============================

The memories' figure follows from their access rates: the expected gated
clock-pin power was 7.00 mW (run 27) and the layout gives 7.07 mW with the
data pins, against 18.22 mW clocked every cycle. The saving, 11.15 mW,
is nearly all of the difference; the clock network lost the six
memories' own clock buffers of release 1.5 (4.43 to 4.28 mW with the six
gates added). The static drop falls with the memories' power at the
supplies, while the drop analysis's table keeps its 9.5 mW. Release 1.5's
parts come from its sign-off's per-instance table by the same script.

The hold census (``make lp-hold-report``) counts 593 buffers at memory
inputs (589 in release 1.4), 2,105 at scan inputs and 1,195 at flops. No
gating check needed a hold buffer (``clock_gate`` 0 at every stage).

Own checks
----------

``make lp-own-checks`` passed: the floorplan check (outline, utilization,
places, facings, channels, pins) and the placed check with all eight
chains (9,624 scan flops) and the gates' reach; scan shift through every
chain; clocks on every sink with the six memory clock pins (9,259 clk_core
and 371 clk_reg sinks; gates' clock pins not counted); SLVT 5.0%; the
clone list (27 copies) and the stage report against the final database;
the four-state runs of the synthesized and final netlists; the workload on
the stitched netlist (BENCH PASS); the census on every stage, the reach
(logic 18.93 um, flops 18.74 um on clk_core and 5.45 um on clk_reg) and
the metal-only rehearsal (every change fits its window). The sign-off's
clock check puts every port register within 9.7 ps of the mean clock
arrival (``port_skew_ns``).

The rehearsal's accumulator change reads -34.3 ps of setup at SS on this
layout (+48.4 ps on release 1.4): its new cells and nets span 672.9 ps,
and the longest existing net it joins is 111.7 um. The rehearsal judges
the spares' places, not this timing, and passes; a metal-only change of
that class near the accumulators would need its spares' sizes or a shorter
tap, and is listed as a weakness.

Views
-----

``make lp-views`` against release 1.5's: LEF identical (pins, outline,
obstructions), ``func.sdc`` and ``shift.sdc`` identical, the same 404
ports and 1,604 tables at SS and FF; every table moves, at most 139.6 ps at
SS (``scan_out[4]`` clock to output) and 68.2 ps at FF (``s_axi_rdata``
transitions); the clk_reg minimum period moves by 112.4 ps; budgets by at
most 14.0 ps.

Sign-off, excerpt
-----------------

The second sign-off run (``signoff run signoff/npa_lp.toml -j 8
--record``)::

  PASS  frozen       4 of 4 items passed, 133 s
  PASS  slack        36 of 36 items passed, 199 s
  PASS  equiv        6 of 6 items passed, 246 s
  PASS  macros       15 of 15 items passed, 475 s
  PASS  bench        16 of 16 items passed, 745 s
  PASS  clocks       16 of 16 items passed, 773 s
  PASS  power        4 of 4 items passed, 792 s
  PASS  ir           2 of 2 items passed, 891 s
  PASS  drc          3 of 3 items passed, 961 s
  PASS  mutants      2 of 2 items passed, 1038 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS npa-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of that run: power_mw 31.41, setup_slack_ns 0.029697,
hold_slack_ns 0.012609, ir_drop_pct 0.97, wire_length_um 370,297,
synth_cells 57,502, cell_area_um2 9,105.3, die_area_um2 25,637,
bench_latency_cycles 11, bench_turnaround_cycles 1,236, mutants 100%,
control mutants 85% (17 of 20; survivors 90, 91 and 97, proved or shown by
``make mutant-proofs-lp``).

Not checked on this layout: timing of the memory paths at SS and FF views
of the macros, which the kit does not have (their delays are typical,
derated by 10%), as for every release.
