Patina-NPA integration
======================

``npa`` is delivered as one hard block on ASAP7: a 196.182 um by 130.680 um
rectangle with its signal pins on M4 and M5 along all four edges, its supply
pins on M9, and six SRAM macros inside. It runs on two synchronous clocks,
``clk_core`` at 888.88 ps and ``clk_reg`` at 1,777.76 ps. These notes give
what the owner of the parent design needs in order to place, power, clock
and time the block.

Every figure below comes from run 06 of the run records, a clean build of
commit ec3cbb2. Layout figures are from
``make final`` (``build/npa/6_final/``), the views and their checks from
``make handoff`` (``build/npa/7_handoff/``), and the project's own checks
from ``make own-checks`` (``build/npa/checks/``). Budgets and memory power
are from the sign-off limits, not from a run.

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
run 06 measured 1.37% (9.6 mV) with the memories at the powers below. For
the parent's drop analysis, the memories draw:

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
SS      clk_core  9,028  165.4     205.6      217.1     51.7
SS      clk_reg   322    220.8     223.5      225.7     4.9
FF      clk_core  9,028  96.9      120.6      131.2     34.3
FF      clk_reg   322    128.7     130.8      132.4     3.7
======  ========  =====  ========  =========  ========  ========

The limits are 350 ps of insertion and 80 ps of skew, and ``make
own-checks`` holds both clocks to them at both corners. The memories'
clock pins are aimed 40 ps ahead of the flops' mean, to ease their input
hold, so they are the earliest sinks of ``clk_core``.

Skew between the two clock pins in the parent comes straight off the
paths between the clocks. Their worst slack on the block's own timing
(``make handoff``, ``build/npa/7_handoff/crossings_ss.rpt`` and
``crossings_ff.rpt``) is:

======  ===================  ==========  =========
Corner  Path                 Setup (ps)  Hold (ps)
======  ===================  ==========  =========
SS      clk_core to clk_reg  244.9       37.9
SS      clk_reg to clk_core  64.4        74.3
FF      clk_core to clk_reg  557.6       12.1
FF      clk_reg to clk_core  468.8       30.8
======  ===================  ==========  =========

So ``clk_reg`` may arrive at its pin at most about 12 ps later and about
30 ps earlier than ``clk_core`` arrives at its own. These paths sit wholly
inside the timing views, which can't show them, so the parent must hold
this skew by its own tree.

Port budgets
------------

Each port has a window in its clock's cycle. An input budget is the latest
time after the clock edge at which the parent may change the input (its
``set_input_delay -max``), and an output budget is the time that the parent
takes after the output's pin before the next edge (``set_output_delay
-max``). The earliest time is 0 for every port: the block meets hold on an input
that changes at the edge, and its outputs ask no hold of the parent. The edge is counted at the mean arrival of the
block's registers, not at the clock pin, so a parent that times the port
from its own clock tree adds the block's insertion delay from the table
above.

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
the 350 ps budget above. What
each reset does, alone and together, is given in the interface document
(Patina-NPA interface, section Resets).

Hand-off views
--------------

``make handoff`` builds the views from the final database
(``build/npa/6_final/6_final.odb``) and its DEF, SPEF and netlist, into
``build/npa/7_handoff/``:

======================  ===========  ============================================
File                    Size         Contents
======================  ===========  ============================================
``npa.gds``             78.3 MB      Layout, a copy of the final GDS
``npa.lef``             64 kB        Abstract: size, 406 pins on their edges and
                                     layers, M1 to M9 blocked over the outline
``npa_ss.lib``          1.07 MB      Timing view at SS (0.63 V, 100 C)
``npa_ff.lib``          1.10 MB      Timing view at FF
``npa.v``               11.1 MB      Final netlist, fill and taps included
``npa.spef``            60.9 MB      Extracted parasitics of the final layout
``func.sdc``            4 kB         Function-mode constraints, as sign-off reads
``shift.sdc``           3 kB         Scan-shift constraints
``func_views.sdc``      4 kB         Constraints of the views (below)
``crossings_*.rpt``                  Slack between the two clocks (above)
``handoff.rpt``                      Sanity check of every view
======================  ===========  ============================================

The abstract is written with every occupied layer blocked whole, since the
parent routes around the block. Each timing view is written in a session
with only its own corner loaded, because with both corners loaded the FF
view takes the SS clock-to-output and hides hold misses at the parent. The
views are of function mode, with ``scan_en`` held at 0, and their
constraints are ``func.sdc`` without its ``set_driving_cell`` line, because
the view would otherwise count that driver into every arc, and the parent
would read hold better than it is. The SDC files source the sign-off
helper for the mean clock arrival (``/opt/signoff/sdc.tcl``), which the
parent needs to read them.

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

Estimates and open items
------------------------

The memories have a typical view only. Their own delays are derated by 10%
each way at both corners, so every path that starts or ends at a memory is
an estimate. On the final layout at SS the worst of these has 600.7 ps of
slack from a memory output (stage ``mq``) and 156.5 ps into a memory input
(``make own-checks``, ``build/npa/checks/timing/timing.rpt``).

These were not run on the views:

- a parent that reads the abstract and routes and powers the block, with
  the Pad-to-M9 connection above,
- timing of a parent with the Liberty views against flat timing with the
  netlist and SPEF,
- a typical-corner view, and SS or FF views of the memories,
- drop analysis of the parent with the block's current.
