Run 12: trials of the compact derivative at placement and global route
========================================================================

These trials chose the derivative's floorplan and grid. Each ran the flow
from synthesis of release 1.1's source to global route in about 75 s at
THREADS=8 (``make compact-place`` and the global-route stage of
``build/npa_compact``, or the same with ``RUN`` and one setting given on the
command line), and was judged there with ``make compact-region-area``,
``make compact-ir-estimate`` and ``make compact-congestion-map``. The
first three trials ran on the working tree just before commit cda2f8c, the
others on the working tree before the commit that adds this record, which
holds the settings that they kept. Release 1.0's
placed layout, measured the same way, is the reference.

Trial 1: the first floorplan
----------------------------

The outline of the specification (177.930 x 118.530 um), the sample channel
at 18.9 um and the gap to the LLR store at 16.2 um, the store one track
pitch below the north edge as in release 1.0, the top grid pitch at
19.44 um, and every other setting the release's. The floorplan counted
65.11% (53,160 cells, 7,565.7 um2, 684.9 um2 of scan growth, 2,887 taps).

=====================  ==================  ==================
Region                 Release 1.0 placed  Trial 1 placed
=====================  ==================  ==================
West of the LLR store  40.2%               59.5%
Beneath the store      54.3%               61.9%
East of the store      49.0%               63.5%
Core                   46.4%               62.3%
=====================  ==================  ==================

The regions stayed within 1.2 points of the core's density, so the macro
positions held (C3). Timing was not the issue: the placed layout had
+30.1 ps of setup slack at SS with scan flops, clock gates, OCV and
uncertainty in, the clock trees +17.8 ps, and global route +24.8 ps of
setup and +12.0 ps of hold. Global route was, after its repair::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (84.4, 115.1) (86.6, 117.4) um: 96% of what detailed routing can fill

The map and the router's congestion report put every edge over capacity
at the LLR store: along its pin edge (x = 86.6 um, the last gcell column
over the store, where only M6 runs east and west) and in the die's margin
above its north-west corner (capacity 50, use 51). The nets there are LLR
port bits coming out from above the store and lane products
(``pr_product``) placed west of the store on their way to the
distribution registers (``ds_product``) east of it. The banks' pin edges
were at 69 to 76% and the channel beneath the store at 86%.

Trial 2: a higher placement density (not kept)
----------------------------------------------

With ``PLACE_DENSITY`` at 0.70 instead of 0.62 the placer could keep
connected logic closer together. Global route still ended with 6 edges over
the adjusted capacity (11 before its repair), the tightest window again
over the store's pin edge at 96%, and placed slack was +28.4 ps. Density was
not the cause, so the release's 0.62 stays.

Trial 3: the store a halo below the north edge (kept)
-----------------------------------------------------

Trial 1 with the LLR store 1.032 um below the north edge
(``LLR_TOP_GAP``), inside its 1.08 um halo, which keeps cells out of the
strip above it. The strip adds about 50 east-west tracks on M2, M4 and M6
where the crossing traffic ran short. Global route then ended with no
overflow before and after its repair (no congestion report written), the
tightest window at 93% (80.9, 109.4), and setup +16.3 ps and hold +12.0 ps.
The floorplan check still finds the store within its halo of the north
edge.

Trial 4: pins in release 1.1's order
------------------------------------

Trials 1 to 3 let the placer order the pins along each edge. With the pins
in release 1.1's order, moved with their windows (``PIN_PLACES``), trial
3's floorplan placed with +25.1 ps at SS, and global route gave +13.3 ps of
setup and +12.0 ps of hold but ended one track over the adjusted capacity::

    violation type: Horizontal congestion
        srcs: net:_006641_ net:_006679_ net:_006703_ net:_013077_ net:_018822_ net:_019303_ net:net2249
        comment: capacity:6 usage:7 congestion:1
        bbox = (70.1100, 109.4400) - (70.6800, 110.0100) on Layer -

The edge is the store's west edge, where M6 is the only east-west layer.
Its nets are again lane products (``pr_product`` at x 48 to 64 um) on their
way to the distribution logic east of the store (x 89 to 141 um).

Trial 5: a smaller M6 reserve over the store (not kept)
-------------------------------------------------------

Over the store no pin or cell needs room, so M6 there could keep a smaller
reserve than the 25% of every layer elsewhere. With 10% over the store
(a region adjustment in global route), global route ended with 10 edges over
capacity, not fewer, and the change was taken out of the flow.

Trial 6: a narrower gap to the store (not kept)
-----------------------------------------------

With the gap to the LLR store at 10.8 um (the store 5.4 um further west)
fewer lane cells would fit west of the store, but the west region became
denser instead: 178 edges over capacity before repair and 10 after, the
tightest window at 102% (65.0, 101.5), placed slack +24.9 ps.

Trial 7: a wider gap to the store (kept)
----------------------------------------

With the gap at 18.9 um (the store at x = 73.386 um, 5.4 um west of release
1.0's) global route ended with no overflow before and after its repair, the
tightest window at 93% (74.1, 109.4). Setup was +29.2 ps placed and
+10.6 ps at global route, hold +12.0 ps. On the placed layout the regions
hold 61.8% west of the store, 62.3% beneath it and 62.5% east of it, against
62.3% for the core. This is the floorplan of the derivative (run 13).

Grid: the top pitch
-------------------

The static drop on VDD was estimated on trial 1's placed layout with the
top pitch at 19.44 um and again at release 1.0's 21.6 um, by the same
method as on release 1.0 (cell power from propagated activity at SS,
without the macros' own share, fed over the M9 pins):

==============================  ========  ======================
Layout                          Estimate  Worst node (um)
==============================  ========  ======================
Release 1.0 placed, 21.6 um     4.33%     162.1, 112.1
Trial 1, 21.6 um                3.27%     5.4, 9.5
Trial 1, 19.44 um               2.59%     5.6, 112.1
==============================  ========  ======================

The 19.44 um pitch reads about a fifth less than 21.6 um, and both read less
than release 1.0, so M5 and M6 keep their pitch (C2). Scaled by release
1.0's sign-off figure (1.37%), 2.59% is about 0.8%. On the placed
layouts of trials 3 and 7 the estimate read 4.45% at the south-west corner
and 4.22% at the south edge (144.7, 3.5 um), about 1.4% scaled, which shows
how much it depends on where the worst node falls. The sign-off measures the drop
(run 13).

The lock with a derivative miss listed
--------------------------------------

With a row ``npa-compact:ir`` in ``tb/pending``, ``signoff lock`` and
``signoff run signoff/npa.toml --only lock`` both passed (C1), since the
locked pending list holds the row ``*``. The row was taken out again.

What was not done
-----------------

The congestion map (``flow/congestion_map.py``) counts a net in every gcell
that its guides cover, so it reads higher than the router's own figure,
most along the north edge, where it reports windows above 100% that the
router puts below 94%. It serves to locate windows, and the router's
tightest-area figure is the measure. No trial with a lying LLR store was
run, since the standing store routed (C4).
