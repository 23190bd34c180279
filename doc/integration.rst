Patina-NPA integration
======================

``npa`` is delivered as one hard block on ASAP7: a 196.182 um by 130.680 um
rectangle with its signal pins on M4 and M5 along all four edges, its supply
pins on M9, and six SRAM macros inside. It runs on two synchronous clocks,
``clk_core`` at 888.88 ps and ``clk_reg`` at 1,777.76 ps. These notes give
what the owner of the parent design needs in order to place, power, clock
and time the block.

Every figure below comes from run 08 of the run records, a build of commit
29d6e9f with its sign-off. Run 09, ``make signoff`` in a clean clone of the
release commit 391ccd8, gave the same figures and the same views, apart
from the time stamps inside the GDS. Layout figures are from ``make final``
(``build/npa/6_final/``), the views and their checks from ``make handoff``
(``build/npa/7_handoff/``), and the project's own checks from ``make
own-checks`` (``build/npa/checks/``). Budgets and memory power are from the
sign-off limits, not from a run.

Outline and pins
----------------

The die is 196.182 um by 130.680 um (25,641 um2), with its origin at the
lower left corner and no rotation. The core sits 2.16 um inside it and was
53.02% full at the floorplan (``make own-checks``,
``build/npa/checks/floorplan.log``). Signals route on M1 to M7 inside the block, and
M8 and M9 carry its power grid, so the abstract blocks M1 to M9 over the
whole outline and the parent routes around the block.

Pins are placed by edge (x and y in um from the lower left corner of the
die):

=====  =====  =====  =============================  ===================
Edge   Layer  Pins   Ports                          Span
=====  =====  =====  =============================  ===================
West   M4     66     ``smp_valid``, ``smp_first``,  y = 63.1 to 112.9
                     ``smp_data[63:0]``
North  M5     139    ``llr_*``                      x = 82.4 to 115.5
East   M4     71     ``mtx_*``                      y = 42.1 to 53.1
South  M5     128    clocks, resets, ``scan_*``,    x = 53.1 to 143.1
                     ``s_axi_*``, ``irq``
=====  =====  =====  =============================  ===================

The two clock pins are next to each other in the middle of the south edge
(``clk_core`` at x = 99.948 um, ``clk_reg`` at x = 100.044 um), so the
parent can bring both trees in from one side. Every pin is a 24 nm by 84 nm
shape at the die edge, as the abstract gives it.

Power
-----

``VDD`` and ``VSS`` are pins on M9, nine vertical straps each, 1.6 um wide,
running from y = 2.151 um to y = 128.529 um. The straps of one net repeat
every 21.6 um, ``VSS`` at x = 6.232 um and ``VDD`` at x = 17.032 um for the
first ones. Inside the block they feed an M8 and M7 mesh at the same pitch,
M5 and M6 straps every 5.4 um and the M1 and M2 rails. Each macro has its
own M5 straps down to its M4 supply pins.

M9 is the block's top metal, so the parent joins the straps from Pad through
V9. A macro grid over the instance with Pad straps across the block's M9
straps and an ``add_pdn_connect`` between M9 and Pad places the vias. The
parent must not run M9 of its own across the block, because the abstract
blocks all of M9 over the outline.

Static drop inside the block is held to 2% on each net at sign-off, and
run 08 measured 1.37% (9.6 mV of 0.7 V) with the memories at the powers
below. That figure is taken from the block's own M9 pins, with ideal
supplies there, so the 2% is the block's share alone. The parent's own
drop from its bumps to those pins adds to it, and the parent's budget for
that drop is the chip's total less the block's 2%. For the parent's drop
analysis, the block drew 42.2 mW on the workload at SS (sign-off ``power``,
run 08), of which the memories draw:

=================  ====================  ======  =============
Macro              Instances             Count   Power (mW)
=================  ====================  ======  =============
fakeram_256x64     ``u_smp_a_even``,     4       1.5 each
                   ``u_smp_a_odd``,
                   ``u_smp_b_even``,
                   ``u_smp_b_odd``
fakeram_256x128    ``u_llr``             1       2.5
fakeram7_128x64    ``u_mtx``             1       1.0
=================  ====================  ======  =============

That is 9.5 mW for the six memories. Each macro is named
``<instance>.u_macro`` in the netlist.

Clocks
------

``clk_reg`` must be divided from ``clk_core`` in the parent, with its rising
edges on every other rising edge of ``clk_core``. The two clocks are one
group, and every path between them is timed inside the block, so there is
no synchronizer. Both trees inside the block aim at the same insertion
delay, and the parent balances the two clock pins against each other.

Insertion delay and skew over every sink, the six macro clock pins
included, on the extracted final layout (``make final``,
``build/npa/6_final/clocks_slow.rpt`` and ``clocks_fast.rpt``):

======  ========  =====  ========  =========  ========  ========
Corner  Clock     Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
======  ========  =====  ========  =========  ========  ========
SS      clk_core  9,028  160.9     207.4      220.1     59.2
SS      clk_reg   322    222.7     224.2      225.4     2.7
FF      clk_core  9,028  94.3      121.6      131.0     36.7
FF      clk_reg   322    130.1     131.4      132.3     2.2
======  ========  =====  ========  =========  ========  ========

The limits are 350 ps of insertion and 80 ps of skew, and ``make
own-checks`` holds both clocks to them at both corners. The memories'
clock pins are aimed 40 ps ahead of the flops' mean, to ease their input
hold, so they are the earliest sinks of ``clk_core``.

Skew between the two clock pins in the parent comes straight off the
paths between the clocks. Each release's own crossing reports
(``build/LEVEL/7_handoff/crossings_ss.rpt`` and ``crossings_ff.rpt``,
written by the views' target) give the worst setup and hold slack of those
paths on its own timing, in ps, as runs 30 and 31 built them (the layouts
and views that those runs compared equal to the runs that released them):

=======  ==================  ==================  ==================  ==================  =====  =======
Release  SS core to reg      SS reg to core      FF core to reg      FF reg to core      Later  Earlier
         setup, hold         setup, hold         setup, hold         setup, hold
=======  ==================  ==================  ==================  ==================  =====  =======
1.0      237.3, 65.7         111.4, 92.5         548.4, 25.1         486.9, 34.7         25.1   34.7
1.1      194.1, 71.7         109.9, 93.2         531.5, 25.9         486.3, 34.9         25.9   34.9
1.2      290.5, 70.6         81.9, 94.9          566.1, 26.8         484.0, 38.3         26.8   38.3
1.3      170.8, 51.8         125.7, 77.1         455.8, 18.6         433.7, 32.9         18.6   32.9
1.3.1    148.3, 58.4         98.2, 91.5          462.0, 21.0         432.3, 35.4         21.0   35.4
1.4      299.6, 43.2         105.8, 82.8         578.1, 17.7         491.9, 30.1         17.7   30.1
1.5      247.1, 43.4         105.7, 82.9         555.6, 17.8         491.9, 30.1         17.8   30.1
1.6      155.0, 77.4         138.2, 76.8         510.4, 23.8         501.2, 32.8         23.8   32.8
1.6.1    235.3, 49.8         87.0, 91.3          548.1, 17.9         482.0, 35.1         17.9   35.1
1.7      314.1, 53.5         107.3, 84.0         581.7, 19.0         491.2, 31.3         19.0   31.3
1.7.1    232.1, 51.6         125.0, 89.1         545.0, 19.1         480.9, 32.7         19.1   32.7
=======  ==================  ==================  ==================  ==================  =====  =======

``clk_reg`` may arrive at its pin later than ``clk_core`` arrives at its
own by at most the Later column, the least of the hold slack from clk_core
to clk_reg and the setup slack from clk_reg to clk_core at both corners,
and earlier by at most the Earlier column, the least of the other two. For
release 1.0 that is about 25 ps later and 35 ps earlier; every later
release has its own row. These paths sit wholly inside the timing views,
which can't show them, so the parent must hold this skew by its own tree.

Port budgets
------------

Each port has a window in its clock's cycle. An input budget is the latest
time after the clock edge at which the parent may change the input (its
``set_input_delay -max``), and an output budget is the time that the parent
takes after the output's pin before the next edge (``set_output_delay
-max``). The earliest time is 0 for every port: the block meets hold on an input
that changes at the edge, and its outputs ask no hold of the parent. The
edge is counted at the mean arrival of the block's registers, not at the
clock pin, so a parent that times the port from its own clock tree adds the
block's insertion delay. The standalone constraints (below) do exactly
that, with these mean arrivals of the registers (run 08):

======  ========  ==========  =========
Corner  Clock     Early (ps)  Late (ps)
======  ========  ==========  =========
SS      clk_core  173.1       207.4
SS      clk_reg   194.9       224.2
FF      clk_core  102.6       121.6
FF      clk_reg   115.2       131.4
======  ========  ==========  =========

Under the 5% derates an input's ``-max`` budget counts from the late
arrival and its ``-min`` budget from the early one. An output budget has
the arrival taken off in the same way.

=======================================  ========  ===========  ============
Ports                                    Clock     Input (ps)   Output (ps)
=======================================  ========  ===========  ============
``smp_*``                                clk_core  450
``llr_*``                                clk_core  350          350
``mtx_ready``                            clk_core  350
``mtx_*`` (the outputs)                  clk_core               330
``rst_core_n``, ``scan_en``,             clk_core  350          350
``scan_in[6:0]``, ``scan_out[6:0]``
``s_axi_*``                              clk_reg   800          800
``irq``                                  clk_reg                800
``rst_reg_n``, ``scan_in[7]``,           clk_reg   350          350
``scan_out[7]``
=======================================  ========  ===========  ============

Each input is taken as driven by a BUFx4_ASAP7_75t_R and each output as
loading 10 fF. In scan shift, at 100 MHz on both clock pins, every port has
2,000 ps each way. The two low bits of ``s_axi_awaddr`` and
``s_axi_araddr`` are not read, because the registers are 32-bit words.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and synchronous to their own
clocks. The block registers each at the port but does not synchronize it,
so the parent must release each reset from its own clock's domain, within
the 350 ps budget above. What each reset does, alone and together, is given
in the interface document (Patina-NPA interface, section Resets).

The parent must also guarantee the clock relation. ``clk_reg`` is
``clk_core`` divided by two, in phase, with every ``clk_reg`` rising edge on
a ``clk_core`` rising edge and the skew between the two pins within the
limits above. A parent that stops or starts ``clk_reg`` must do so without
a short pulse. Nothing in the block checks the relation, so a
``clk_reg`` of another phase or frequency breaks every crossing between the
domains without any error being flagged.

Scan
----

Every flop is a scan flop (SDFHx, with QN only), stitched into eight
chains, each of one clock domain. In shift mode ``scan_en`` is held at 1,
which also opens every clock gate, and both clock pins carry the 100 MHz
shift clock with their edges aligned. A chain shifts from ``scan_in[i]``
through its flops in the order of the layout's chain listing
(``build/npa/3_place/scan_chains.txt``) to ``scan_out[i]``, with a buffer at
each port. Every flop inverts, so a chain of odd length returns its pattern
inverted. ``make scan-sim`` shifts a pattern through every chain of the
final netlist and passed in run 08.

=====  ========  =====  ==============  ================================
Chain  Clock     Flops  Scan wire (um)  Inverts
=====  ========  =====  ==============  ================================
0      clk_core  1,288  4,853           no
1      clk_core  1,289  5,071           yes
2      clk_core  1,289  7,745           yes
3      clk_core  1,289  6,955           yes
4      clk_core  1,289  4,037           yes
5      clk_core  1,289  3,938           yes
6      clk_core  1,289  4,727           yes
7      clk_reg   322    1,445           no
=====  ========  =====  ==============  ================================

Within its vertical stripe of the die, each chain runs through the flops of
one clock gate before the next, so that most hops stay on one branch of
the clock tree. The chain lengths follow from keeping one clock domain per
chain, since ``clk_reg`` has only 322 flops.

Hand-off views
--------------

``make handoff`` builds the views from the final database
(``build/npa/6_final/6_final.odb``) and its DEF, SPEF and netlist, into
``build/npa/7_handoff/``:

======================  ===========  ============================================
File                    Size         Contents
======================  ===========  ============================================
``npa.gds``             76.0 MB      Layout, a copy of the final GDS
``npa.lef``             64 kB        Abstract: size, 406 pins on their edges and
                                     layers, M1 to M9 blocked over the outline
``npa_ss.lib``          1.07 MB      Timing view at SS (0.63 V, 100 C)
``npa_ff.lib``          1.10 MB      Timing view at FF
``npa.v``               10.8 MB      Final netlist, fill and taps included
``npa.spef``            59.9 MB      Extracted parasitics of the final layout
``npa_func_ss.sdc``,    5 kB each    Standalone constraints for the parent, one
``npa_func_ff.sdc``,                 file for each mode and corner (below)
``npa_shift_ss.sdc``,
``npa_shift_ff.sdc``
``npa_timing.rpt``      19 kB        Timing report of the block (below)
``func.sdc``            4 kB         The flow's function-mode constraints
``shift.sdc``           3 kB         The flow's scan-shift constraints
``func_views.sdc``      4 kB         Constraints of the views (below)
``crossings_*.rpt``                  Slack between the two clocks (above)
``handoff.rpt``                      Check of every view
======================  ===========  ============================================

The abstract is written with every occupied layer blocked whole, since the
parent routes around the block. Each timing view is written in a session
with only its own corner loaded, because with both corners loaded the FF
view takes the SS clock-to-output and hides hold misses at the parent. The
views are of function mode, with ``scan_en`` held at 0, and their
constraints are ``func.sdc`` without its ``set_driving_cell`` line, because
the view would otherwise count that driver into every arc, and the parent
would read hold better than it is. The flow's own SDC files source the
sign-off's helper for the mean clock arrival, which is installed only on
the machine that built the block, so the parent uses the standalone files.

The standalone constraints hold the clocks, uncertainty, derates, case
analysis, drivers and loads of the flow's files, and every port budget as
a plain ``set_input_delay`` or ``set_output_delay`` against the clock at the
block's pin, with the mean arrivals above added. Nothing is sourced. They
are written from the final database by ``flow/parent_sdc.tcl``, one corner a
session, and their first line says so. Setup is timed with the SS file and
hold with the FF file. ``tests/check_parent_sdc.py`` loads ``npa.v``,
``npa.spef``, the kit's Liberty and each file in a fresh timing session and
requires:

- no warning once the constraints are read,
- worst setup at SS and hold at FF within 2 ps of the flow's own session on
  the same netlist and SPEF, and within 5 ps of the final report,
- every input port's slack within 2 ps of the flow's,
- no reading better than sign-off's by more than 5 ps.

In run 08 the fresh session read 20.01 ps of setup at SS and 13.75 ps of
hold at FF in function mode, against 20.0 ps and 13.7 ps in the final
report, and the check was seen to fail on a file with the budget of
``scan_in[5]`` removed. Sign-off, which extracts the wires itself, read
26.3 ps and 12.9 ps. Outputs get no credit for the clock path that they
share with the capturing register, so an output port's slack reads up to
21 ps worse with these files than in the block's own timing.

The timing report ``npa_timing.rpt`` is written from the final database
with the extracted wires, SS in one session and FF in another. It gives,
for both modes, worst slack, total negative slack and endpoint counts by
clock pair, the worst path of each port group from the port to the first
register and from the last register to the port with the share of the
budget that the block uses, the per-stage table of the front end and the
solver, and the insertion delay and skew of both clocks. Its header names
the commit and the run that wrote it. For example, the sample inputs use
274 ps of their 439 ps window at SS, and ``mtx_ready`` 460 ps of 539 ps.

The sanity check (``tests/check_handoff.py``) compares each view with the
final DEF. On the current views it finds:

- The LEF's SIZE equals the die, and all 406 DEF pins are PINs of the same
  shape, layer and direction (west M4 66, north M5 139, south M5 128,
  east M4 71). ``VDD`` and ``VSS`` have their nine M9 straps each.
- Both Liberty files have cell ``npa`` with all 404 signal ports.
  ``clk_core`` and ``clk_reg`` are clocks with tree-delay arcs, and every
  input has setup and hold arcs and every output a clock-to-output arc,
  apart from ``scan_en`` (held) and the four unread address bits.
- The mean clock-to-output arc is 266.4 ps at SS and 141.7 ps at FF, so each
  view has its own corner.
- The GDS, netlist and SPEF equal the final ones, the GDS has the one top
  cell ``npa`` within the die, and the netlist and SPEF carry the 404 ports.

Release 1.1
-----------

Release 1.1 adds the context counts (CTX_COUNT0 to CTX_COUNT7, ID version 2)
by an ECO on the routed release 1.0 layout. ``make eco-handoff`` builds its
views from the ECO's database into ``build/npa_eco/7_handoff/``, with the
same checks as above, and ``tests/compare_views.py`` compares them with
release 1.0's (``changes.rpt`` there). The parent sees no change of outline,
pin, port, layer or supply, and the flow's constraints are the same files.
What differs, in run 10 (the same in run 11, the clean build of release 1.1):

=======================  ============================================================
View                     Change from release 1.0
=======================  ============================================================
``npa.lef``              none: the same file
``func.sdc``,            none: the same files
``shift.sdc``,
``func_views.sdc``
``npa.v``, ``npa.spef``  333 cells more (58,982 to 59,315 without fill and taps),
                         333 nets more
``npa.gds``              the new cells and wires inside the block; 76.0 to 76.6 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; values move by at most
                         10.0 ps (clock to ``s_axi_rdata[9]``), most by under 1 ps
``npa_ff.lib``           the same ports and tables; at most 13.6 ps (the clk_reg
                         minimum period), then 3.9 ps (clock to ``s_axi_rdata[9]``)
``npa_*_*.sdc``          the same port delays; budgets move by at most 0.8 ps at SS
                         and 0.4 ps at FF, with the mean clock arrivals
``npa_timing.rpt``       new figures: setup at SS 20.0 ps, hold at FF 13.5 ps in the
                         flow's extraction; sign-off reads +26.3 ps and +12.6 ps
=======================  ============================================================

Port budgets, clocks, resets and scan are used as in release 1.0. The
clk_core insertion delay and skew over every sink (220.1 ps and 59.2 ps at
SS) and the port registers' spread from the mean arrival (12.7 ps) are as
before. Scan chain 2 holds 105 more flops (1,394), so a shift of the chains
takes 1,394 clk_core cycles in place of 1,289. Workload power rises by
0.01 mW to 42.16 mW, and the static drop stays at 1.37%.

Compact derivative (release 1.2)
--------------------------------

The compact derivative is release 1.1's function in a smaller outline, for
a slot about 18% smaller: a 177.930 um by 118.530 um rectangle (21,090 um2).
Its ports, clocks, registers and targets are release 1.1's. ``make
compact-views`` builds its views from its own final database into
``build/npa_compact/7_handoff/`` with the same checks as above, and
compares them with release 1.1's (``changes.rpt`` there). These figures
come from run 13, on commit d040b45.

Every pin keeps its edge, its layer and its place in the order along its
edge. The pins move with their windows as the outline shrinks:

=====  =====  =====  ==============================  ================================
Edge   Layer  Pins   Span in release 1.1             Span in the derivative
=====  =====  =====  ==============================  ================================
West   M4     66     y = 63.084 to 112.908 um        y = 57.228 to 102.252 um (scaled)
North  M5     139    x = 82.380 to 115.500 um        x = 76.956 to 110.076 um (-5.424)
East   M4     71     y = 42.060 to 53.100 um         y = 36.108 to 47.148 um (-5.952)
South  M5     128    x = 53.100 to 143.052 um        x = 43.980 to 133.932 um (-9.120)
=====  =====  =====  ==============================  ================================

The clock pins are at x = 90.828 um (``clk_core``) and 90.924 um
(``clk_reg``) on the south edge. ``VDD`` and ``VSS`` are again nine
vertical M9 straps each, 1.6 um wide, from y = 2.151 um to y = 116.379 um,
now every 19.44 um: ``VSS`` from x = 5.692 um and ``VDD`` from x =
15.412 um.

What else differs from release 1.1:

=======================  ============================================================
View                     Change from release 1.1
=======================  ============================================================
``npa.lef``              the new size, pins and M9 straps, as above
``func.sdc``,            none: the same files
``shift.sdc``,
``func_views.sdc``
``npa.v``, ``npa.spef``  a new layout: 60,094 cells without fill and taps (59,315 in
                         release 1.1), 66,211 nets
``npa.gds``              a new layout; 77.4 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; every value moves, by at
                         most 180 ps (the clk_reg minimum period, 914.7 to 1,094.8 ps
                         against the 1,777.8 ps period), then 140 ps (clock to
                         ``scan_out[3]``)
``npa_ff.lib``           the same ports and tables; at most 87 ps (the transition at
                         ``irq``)
``npa_*_*.sdc``          the same port delays; budgets move by at most 5.9 ps at SS
                         and 2.1 ps at FF, with the mean clock arrivals
``npa_timing.rpt``       setup at SS 17.7 ps, hold at FF 13.4 ps in the flow's
                         extraction; sign-off reads +24.7 ps and +13.0 ps
=======================  ============================================================

The timing views are new characterizations of a new layout, so the parent
must time the derivative with its own views. Insertion delay over every sink
is 229.1 ps for clk_core and 227.1 ps for clk_reg at SS (220.1 and 226.3 ps
in release 1.1), skew 48.2 ps and 4.3 ps, and the port registers lie within
15.1 ps of the mean arrival. The scan chains hold 1,300 or 1,301 flops on
clk_core and 322 on clk_reg, so a shift takes 1,301 clk_core cycles.
Workload power is 42.31 mW and the static drop 1.39%.

Speed grade (release 1.3)
-------------------------

The speed grade is release 1.1's function for a channel at 1.25 GHz: the
parent drives clk_core at 800 ps and clk_reg at 1,600 ps, still divided
1:2 at the top with rising edges together, and the block drops into release
1.1's slot. ``make fast-views`` builds its views from its own final
database into ``build/npa_fast/7_handoff/`` with the same checks as above
and compares them with release 1.1's (``changes.rpt`` there). These
figures come from run 16 and the clean run 17.

The abstract is release 1.1's byte for byte: the same outline, 406 pins at
the same places on the same layers, and the same M9 supply straps. What
the parent sees differ:

=======================  ============================================================
View                     Change from release 1.1
=======================  ============================================================
``npa.lef``              none: the same file
``func.sdc``,            the two clock lines (800 ps, and 1,600 ps with its rising
``func_views.sdc``       edge at 0 and falling edge at 800 ps); the port budgets
                         keep their absolute values
``shift.sdc``            none: the same file
``npa.v``, ``npa.spef``  a new layout: 61,670 cells without fill and taps (59,315 in
                         release 1.1), 67,579 nets
``npa.gds``              a new layout; 79.0 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; every value moves, by at
                         most 143.2 ps (clock to ``scan_out[3]``); the minimum
                         periods are 779.5 ps for clk_core and 888.3 ps for clk_reg
                         (868.9 and 914.7 ps in release 1.1)
``npa_ff.lib``           the same ports and tables; at most 82.5 ps (the transition
                         at ``s_axi_rdata[23]``)
``npa_*_*.sdc``          the same port delays at the grade's clocks; budgets move by at
                         most 4.35 ps at SS and 2.02 ps at FF, with the mean clock
                         arrivals
``npa_timing.rpt``       setup at SS 20.5 ps, hold at FF 13.6 ps in the flow's
                         extraction; sign-off reads +28.4 ps and +13.0 ps
=======================  ============================================================

The parent must time the grade with its own views, at its own clocks.
Insertion delay over every sink is 224.4 ps for clk_core and 226.9 ps for
clk_reg at SS (220.1 and 226.3 ps in release 1.1), skew 56.7 ps and
2.4 ps, and the port registers lie within 9.8 ps of the mean arrival. The
scan chains hold 1,371 or 1,372 flops on clk_core and 322 on clk_reg, so a
shift takes 1,372 clk_core cycles at the shift clock of 100 MHz, as
before. Workload power is 47.38 mW, of which 0.92 mW is leakage, and the
static drop 1.53% with the memories' analysis power scaled by 1.25/1.125
(1.667, 2.778 and 1.111 mW). The parent's supply must carry about 12% more
current than for release 1.1.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.1's function in a new layout that carries spare
cells for metal-only ECOs: 104 logic groups on a 13.3 um grid and 24
register groups in the register file and the solver's control, 200 spare
flops and 1,440 spare gates with their own tie cells, 2.55% of the cell
area. Their inputs are tied and their outputs open, so they do nothing in
function mode, and the spare flops sit in the scan chains like every other
flop. The clocks, ports, budgets, pins, outline and latency are release
1.1's, and the block drops into release 1.1's slot. A later fix of the
class that the spares serve (up to 30 gates and 8 flops in any 40 um
window, 60 gates and 16 flops in the register file or the solver's
control) changes only metal and via layers; the specification gives the
class and the rehearsal that shows it (``doc/plan.rst``, Spare cells).
``make spare-views`` builds the views from the final database into
``build/npa_spare/7_handoff/`` with the same checks as above and compares
them with release 1.1's (``changes.rpt`` there). These figures come from
run 19 and the clean run 20.

=======================  ============================================================
View                     Change from release 1.1
=======================  ============================================================
``npa.lef``              none: the same file
``func.sdc``,            none: the same files
``shift.sdc``
``npa.v``, ``npa.spef``  a new layout: 62,193 cells without fill and taps (59,315 in
                         release 1.1), 66,870 nets; the spares are named
                         ``spare_<group>_<kind><n>``, their ties
                         ``spare_<group>_tiehi`` and ``spare_<group>_tielo``
``npa.gds``              a new layout; 79.9 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; every value moves, by at
                         most 142.4 ps (clock to ``scan_out[3]``); the minimum
                         periods are 869.0 ps for clk_core and 964.7 ps for clk_reg
                         (868.9 and 914.7 ps in release 1.1)
``npa_ff.lib``           the same ports and tables; at most 54.7 ps (the transition
                         at ``mtx_data[61]``)
``npa_*_*.sdc``          the same port delays; budgets move by at most 10.69 ps at SS
                         and 7.00 ps at FF, with the mean clock arrivals
``npa_timing.rpt``       setup at SS 19.8 ps, hold at FF 13.0 ps in the flow's
                         extraction; sign-off reads +27.9 ps and +11.3 ps
=======================  ============================================================

Insertion delay over every sink, the spare flops included, is 221.3 ps for
clk_core and 215.6 ps for clk_reg at SS (220.1 and 226.3 ps in release
1.1), skew 50.5 ps and 2.7 ps, and the port registers lie within 11.8 ps
of the mean arrival. The scan chains hold 1,326 flops on clk_core and 370
on clk_reg, so a shift takes 1,326 clk_core cycles at the shift clock of
100 MHz. Workload power is 42.79 mW (42.16 mW in release 1.1), of which
0.87 mW is leakage; the 200 ungated spare flops add 0.39 mW of clock
power. The static drop is 1.38%.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with metal-only ECO 2: IRQ_STATUS is
write-one-to-clear and ID reads version 3. Every cell, spare and fill
included, stands where release 1.4 put it, so a part built from release
1.4's base layers takes the change in the metal and via layers M2 to M7 and
V1 to V6 (the mask list of ``make metal-masks``; nothing below M1 changes,
nor M1 itself). The block drops into release 1.4's slot: the same
abstract, pins, clocks, constraints, budgets and latency. ``make
metal-views`` builds the views from the ECO's database into
``build/npa_metal/7_handoff/`` with the same checks as above and compares
them with release 1.4's (``changes.rpt`` there). These figures come from
run 22.

=======================  ============================================================
View                     Change from release 1.4
=======================  ============================================================
``npa.lef``              none: the same file
``func.sdc``,            none: the same files
``shift.sdc``
``npa.v``, ``npa.spef``  the same 62,193 cells; 36 spares rewired into the change, whose
                         nets are named ``eco_irq_ack_*``; 66,895 nets in the SPEF
``npa.gds``              metal and via shapes of 96 nets; 79.9 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; 435 tables move, by at
                         most 16.5 ps; the minimum periods are 869.0 ps for clk_core
                         and 981.3 ps for clk_reg (964.7 ps in release 1.4)
``npa_ff.lib``           the same ports and tables; at most 7.3 ps
``npa_*_*.sdc``          the same port delays; budgets move by at most 0.10 ps
``npa_timing.rpt``       setup at SS 19.8 ps, hold at FF 13.0 ps in the flow's
                         extraction; sign-off reads +27.9 ps and +11.3 ps
=======================  ============================================================

What the parent's firmware sees differ is in the interface document:
ID reads 0x4E50_0304 at LANES = 4, and a write to IRQ_STATUS (0x020) is
answered OKAY and clears each of bits [2:0] written as 1 when WSTRB[0] is
set, where release 1.4 answered SLVERR and changed nothing. In core reset
such a write is still answered SLVERR. A driver can therefore acknowledge
one cause at a time and keep the six event counters, which only CLEAR
zeroes. A driver written for release 1.4 that never writes IRQ_STATUS sees
no difference but the version; one that wrote it and expected SLVERR now
gets OKAY. Insertion delay, skew, drop and power are release 1.4's
(221.3/50.5 ps and 215.6/2.7 ps at SS, 1.38%, 42.79 mW). 1,604 spares stay
free, and the worst 40 um window still holds 9 free flops and 105 free
gates, so the class of change that release 1.4 serves can still be made
away from the register file; around it, 4 flops and 32 gates are spent.

Release 1.6
-----------

Release 1.6 is the memory derivative: release 1.5's function in a new
layout whose sample banks and LLR store are built of 256x32 slices from the
kit's fakeram7 family, with release 1.5's ports, pin shapes and places, pin
order and outline. The block drops into release 1.5's slot with the same
abstract pins, clocks, constraints, registers, ID and latency; its timing
views and budgets are those of a new layout. ``make mem32-views`` builds
the views from the final database into ``build/npa_mem32/7_handoff/`` with
the same checks as above and compares them with release 1.5's
(``changes.rpt`` there). These figures come from run 25 and the clean run
26.

=======================  ============================================================
View                     Change from release 1.5
=======================  ============================================================
``npa.lef``              none: the same file, pins, outline and obstructions
``func.sdc``,            none: the same files
``shift.sdc``
``npa.v``, ``npa.spef``  a new layout: 61,944 cells without fill and taps (62,193 in
                         release 1.5), 13 memories (six in release 1.5), 66,705 nets
``npa.gds``              a new layout; 80.3 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; every table moves. Delays
                         move by up to 113 ps (clock to ``s_axi_awready``, longer),
                         constraints by up to 114 ps (setup at ``mtx_ready``,
                         smaller) and transitions of the AXI outputs by up to 175
                         ps. The minimum periods are 872.9 ps for clk_core and 984.0
                         ps for clk_reg (869.0 and 981.3 ps)
``npa_ff.lib``           the same ports and tables; transitions by up to 313 ps, delays
                         by up to 110 ps, both at the AXI outputs
``npa_*_*.sdc``          the same port delays; budgets move by up to 18 ps on clk_core
                         and 33 ps on clk_reg at SS, with the mean clock arrivals
``npa_timing.rpt``       setup at SS 16.0 ps, hold at FF 13.1 ps in the flow's
                         extraction; sign-off reads +22.0 ps and +12.9 ps
=======================  ============================================================

The parent sees thirteen memory instances in place of six:
``u_smp_a_even.u_slice0`` and ``u_slice1`` to ``u_smp_b_odd.u_slice1`` (each
a fakeram7_256x32 with bits [32k+31:32k] of its bank's word), ``u_llr.u_slice0``
to ``u_llr.u_slice3`` and ``u_mtx.u_macro``. Each bank's and the LLR store's
slices take their clock through one clock gate of their own, so they are
clocked only in cycles with an access. Insertion delay over every sink, the
13 memory clock pins included, is 237.8 ps for clk_core and 248.8 ps for
clk_reg at SS (221.3 and 215.6 ps in release 1.5), skew 43.0 ps and 4.7 ps,
and the port registers lie within 5.8 ps of the mean arrival. The mean
arrivals, from which the budgets count, are 227.5 and 247.0 ps (209.2 and
214.4 ps). The scan chains hold 1,325 or 1,326 flops on clk_core and 372
on clk_reg, among them 206 spare flops, all free.

Workload power is 47.57 mW (42.79 mW in release 1.5), of which 33.02 mW is
the memories' part as sign-off counts it: their Liberty power of 20.02 mW
(19.00 mW) and the 13.0 mW of the drop analysis's power table (9.5 mW).
Leakage is 1.77 mW (0.87 mW), of which the memories' is 1.68 mW (0.77 mW),
the fakeram Liberty's 0.129 mW for each macro. The static drop is 1.47%
(1.38%), with 13.0 mW of memories. Firmware sees no difference: the
registers, the ID (0x4E50_0304 at LANES = 4), the interrupt acknowledge,
the latency of 11 cycles and the turnaround of 1,236 cycles are release
1.5's.

Release 1.7
-----------

Release 1.7 is the power recovery: release 1.5's function in a new layout
with each memory's clock gated by its access enable, with release 1.5's
ports, pin shapes and places, pin order, outline and memory instances
(``u_smp_a_even.u_macro`` to ``u_mtx.u_macro``, the same masters). Its
release commit is 37f94a5 (``v1.7``), whose clean ``make signoff`` is run
29 (release notes). ``make lp-views`` builds the views from the
final database into ``build/npa_lp/7_handoff/`` with the same checks as
above and compares them with release 1.5's (``changes.rpt`` there). These
figures come from run 28; run 29 gave the same comparison.

=======================  ============================================================
View                     Change from release 1.5
=======================  ============================================================
``npa.lef``              none: the same file, pins, outline and obstructions
``func.sdc``,            none: the same files
``shift.sdc``
``npa.v``, ``npa.spef``  a new layout: 62,094 cells without fill and taps (62,193 in
                         release 1.5), six memories and six memory clock gates
``npa.gds``              a new layout; 78.0 MB
``npa_ss.lib``           the same 404 ports and 1,604 tables; every table moves, at
                         most 139.6 ps (clock to ``scan_out[4]``); the clk_reg minimum
                         period moves by 112.4 ps
``npa_ff.lib``           the same ports and tables; moves of at most 68.2 ps, at the
                         ``s_axi_rdata`` transitions
``npa_*_*.sdc``          the same port delays; budgets move by at most 14.0 ps
=======================  ============================================================

Each memory now takes its clock through a clock gate of its own
(``u_smp_a_even.u_clock_gate`` and so on), so it is clocked only in
cycles with an access. Insertion delay over every sink, the six memory
clock pins included, is 229.8 ps for clk_core and 229.6 ps for clk_reg at
SS (221.3 and 215.6 ps in release 1.5), skew 49.2 ps and 3.1 ps, and the
port registers lie within 9.7 ps of the mean arrival. The scan chains hold
1,321 or 1,322 flops on clk_core and 371 on clk_reg, among them 198 spare
flops, all free.

Workload power is 31.41 mW (42.79 mW in release 1.5), of which 17.34 mW
is the memories' part as sign-off counts it: 7.07 mW at their clock and
data pins (18.22 mW), 0.77 mW of leakage and the drop analysis's 9.5 mW.
Leakage in all is 0.86 mW (0.87 mW). The static drop is 0.97% (1.38%),
with 9.5 mW of memories. Firmware sees no difference: the registers, the
ID (0x4E50_0304 at LANES = 4), the interrupt acknowledge, the latency of 11
cycles and the turnaround of 1,236 cycles are release 1.5's.

Releases 1.7.1, 1.6.1 and 1.3.1
-------------------------------

Each takes the place of the release that it mends, release 1.7, 1.6 or
1.3: the same ports, pin shapes and places, pin order, outline, memory
instances and clocks, and ``make lpfix-views``, ``mem32fix-views`` and
``fastfix-views`` build its views into ``build/npa_lpfix/7_handoff/``,
``build/npa_mem32fix/7_handoff/`` and ``build/npa_fastfix/7_handoff/``
with the same checks as above and compare them with that release's
(``changes.rpt`` there). These figures come from run 31.

=======================  =========================  =========================  =========================
View                     1.7.1 against 1.7          1.6.1 against 1.6          1.3.1 against 1.3
=======================  =========================  =========================  =========================
``npa.lef``,             none: the same files       none: the same files       none: the same files
``func.sdc``,
``shift.sdc``
``npa.v``, ``npa.spef``  62,658 cells without fill  63,325 (61,944)            61,791 (61,670)
                         and taps (62,100)
``npa_ss.lib``           same 404 ports and 1,604   same; at most 168.4 ps     same; at most 134.4 ps
                         tables; at most 214.9 ps
``npa_ff.lib``           same; at most 270.0 ps     same; at most 290.8 ps     same; at most 88.3 ps
``npa_*_*.sdc``          same port delays; budgets  budgets move at most       budgets move at most
                         move at most 14.5 ps       7.9 ps                     13.2 ps
=======================  =========================  =========================  =========================

Insertion delay over every sink at SS is 236.7 ps for clk_core and 244.8
ps for clk_reg in release 1.7.1 (skew 52.2 and 3.2 ps), 238.7 and 243.1 ps
in release 1.6.1 (49.0 and 2.9 ps) and 232.2 and 241.5 ps in release 1.3.1
(60.9 and 4.4 ps), with every memory clock pin counted. The skew allowed
between the two clock pins is each release's own row in the Clocks table.
Workload power is 31.86 mW, 47.40 mW and 47.27 mW (31.41, 47.57 and 47.38
mW before).

Firmware sees the mends and nothing else: a store access while the engine
is in SOLVE, OUTPUT or RESEND ends with SLVERR at once, a read or write
whose valid falls at its handshake edge gets no response, and a marked
beat in the cycle after an ARM's decision is beat 0 of the window (the
interface document). Registers, ID (0x4E50_0304 in releases 1.7.1 and
1.6.1, 0x4E50_0204 in release 1.3.1 at LANES = 4), latency and turnaround
are the mended release's.

Estimates and open items
------------------------

The memories have a typical view only. Their own delays are derated by 10%
each way at both corners, so every path that starts or ends at a memory is
an estimate. On the final layout at SS the registers behind the memory
outputs (stage ``mq``) have at least 572.9 ps of slack, and the memory
inputs at least 138.5 ps (``make own-checks``,
``build/npa/checks/timing/timing.rpt``, run 08).

The sign-off's DRC checks 56 of the die's 280 windows, as it does for a
die of this size, so the GDS has not been checked for DRC in full.

These were not run on the views:

- a parent that reads the abstract and routes and powers the block, with
  the Pad-to-M9 connection above,
- timing of a parent with the Liberty views against flat timing with the
  netlist and SPEF,
- a typical-corner view, and SS or FF views of the memories,
- drop analysis of the parent with the block's current.
