Runs
====

Every run that decided something has a record in this folder. Slack is the
worst at the slow corner (SS) for setup and at the fast corner (FF) for
hold, in ps; area is the standard-cell area without fill and taps.

===  ========  ====================  ========  =====  ========  ========  =====  ==========  ========================
Run  Commit    Stage reached         WNS (ps)  TNS    Hold      Overflow  DRC    Area (um2)  Record
===  ========  ====================  ========  =====  ========  ========  =====  ==========  ========================
01   898ca98   synthesis, LANES 2-4  -         -      -         -         -      12,000      ``01_lane_count.rst``
02   9aaeb1b   RTL bench             -         -      -         -         -      -           ``02_latency_marker.rst``
03   2059de8   route, GDS            +10.6     0      +9.1      0         0      9,107       ``03_first_placement.rst``
04   551556f   four-state RTL run    -         -      -         -         -      -           ``04_reset_unknowns.rst``
05   6039da9   sign-off (FAIL)       +16.4     0      +8.6      0         0      9,107       ``05_clone_polarity.rst``
06   ec3cbb2   sign-off (PASS)       +19.8     0      +4.0      0         0      9,135       ``06_clean_signoff.rst``
07   152ac15   make signoff (PASS)   +19.8     0      +4.0      0         0      9,135       ``07_make_signoff.rst``
08   29d6e9f   sign-off (PASS)       +26.3     0      +12.9     0         0      8,756       ``08_hold_at_cause.rst``
09   391ccd8   make signoff (PASS)   +26.3     0      +12.9     0         0      8,756       ``09_release.rst``
10   51b4ffc   ECO, sign-off (PASS)  +26.3     0      +12.6     0         0      8,816       ``10_context_counts_eco.rst``
11   51b4ffc   make signoff, both    +26.3     0      +12.6     0         0      8,816       ``11_release_1_1.rst``
12   cda2f8c   compact, global rte   +10.6     0      +12.0     0         -      -           ``12_compact_trials.rst``
13   d040b45   compact, sign-off     +24.7     0      +13.0     0         0      8,887       ``13_compact_signoff.rst``
14   aad4eaa   make signoff, three   +24.7     0      +13.0     0         0      8,887       ``14_release_1_2.rst``
15   8067808   grade, trials         +27.3     0      +13.4     0         -      -           ``15_speed_grade_trials.rst``
16   7221dab   grade, sign-off       +28.4     0      +13.0     0         0      9,210       ``16_speed_grade_signoff.rst``
17   6c63f01   make signoff, four    +28.4     0      +13.0     0         0      9,210       ``17_release_1_3.rst``
18   52464ca   spares, global rte    +13.7     0      +12.0     0         -      -           ``18_spare_trials.rst``
19   f5847a1   spares, sign-off      +27.9     0      +11.3     0         0      9,134       ``19_spare_signoff.rst``
20   b169ca3   make signoff, five    +27.9     0      +11.3     0         0      9,134       ``20_release_1_4.rst``
21   a01ce99   ECO 2, mapping trial  -         -      -         -         -      9,134       ``21_metal_trial.rst``
22   a01ce99   ECO 2, sign-off       +27.9     0      +11.3     0         0      9,134       ``22_metal_signoff.rst``
23   42ae379   make signoff, six     +27.9     0      +11.3     0         0      9,134       ``23_release_1_5.rst``
24   7cc1965   mem32, trials         +30.0     -      -         0         -      -           ``24_mem32_trials.rst``
25   7cc1965   mem32, sign-off       +22.0     0      +12.9     0         0      9,108       ``25_mem32_signoff.rst``
26   544e19c   make signoff, seven   +22.0     0      +12.9     0         0      9,108       ``26_release_1_6.rst``
27   6a19dd5   access rates, RTL     -         -      -         -         -      -           ``27_lp_access_rates.rst``
28   ab2bb68   power rec., sign-off  +29.7     0      +12.6     0         0      9,105       ``28_lp_signoff.rst``
29   37f94a5   make signoff, eight   +29.7     0      +12.6     0         0      9,105       ``29_release_1_7.rst``
30   7b7246b   make signoff, cut     +22.0     0      +12.9     0         0      9,108       ``30_size_limit.rst``
31   f81c860   port mends, sign-off  +58.7     0      +12.7     0         0      9,175       ``31_port_mends.rst``
32   a8efdf3   port mends, clean     +58.7     0      +12.7     0         0      9,175       ``32_port_mends_clean.rst``
33   f653dbb   1.7.1 own checks      -         -      -         -         -      9,175       ``33_listed_miss.rst``
34   f653dbb   make signoff, cut     +29.7     0      +12.6     0         0      9,105       ``34_make_signoff.rst``
35   166f329   1.5 again, 1.7.1      +27.9     0      +11.3     0         0      9,134       ``35_metal_patience.rst``
===  ========  ====================  ========  =====  ========  ========  =====  ==========  ========================

Run 01's area is the synthesized netlist at LANES = 4 before layout. Runs
03 to 09 give the sign-off's or the flow's extracted figures on the final
layout; run 03 is the flow's own report, runs 05 to 09 the sign-off's.
The overflow is that of the final global route. Runs 02 and 03 were made
on the working tree just before the commits named.

``signoff.csv`` holds the figures of run 08 for release 1.0 (``npa``), of
run 10 for release 1.1 (``npa-eco``) and of run 13 for the compact
derivative (``npa-compact``), written by the sign-off's record option, so
later runs of the same layouts are compared with them. Run 10
is the ECO on the routed layout of run 08's flow; its slack and area are
the sign-off's on the ECO layout.

Run 12 is a set of trials of the compact derivative, each judged at global
route; its row gives the kept trial (trial 7), made on the working tree
before commit d040b45, which holds its settings. Runs 13 and 14 give the
derivative's figures; run 14 also rebuilt and signed off releases 1.0 and
1.1, with the figures of runs 08 and 10. ``11_release_digests.txt`` holds
the digests of run 11's release layouts and views, written by
``tests/release_digests.py``, against which ``make release-compare``
checks a rebuild. ``14_release_1_2_digests.txt`` holds those of release
1.2 from run 14's build folder, written by the same script
(``release_digests.py write 1.2``).

Runs 15 and 16 are the speed grade's (release 1.3) at clk_core 800 ps. Run
15 is a set of trials; its row gives the kept trial (trial 5) in the flow's
final report, made on the working tree of 8067808 with the RTL patches of
e6961d3. Run 16's row is the sign-off's, on the layout of 7221dab's tree,
and ``signoff.csv`` holds its ``npa-fast`` figures. Run 17 rebuilt and
signed off all four layouts from a clean clone; its row gives the grade's
figures, equal to run 16's, and the three releases' equal runs 08, 10 and
13.
``17_release_1_3_digests.txt`` holds the digests of release 1.3's layout
and views from run 17's build folder (the clean build of the release
commit 6c63f01), written by ``release_digests.py write 1.3``; ``make
release-compare`` checks a rebuild of release 1.3 against them.

Runs 18 and 19 are the spare cells' (release 1.4). Run 18 is a pair of
trials judged at placement and global route; its row gives the kept trial
(trial 2) at global route in the flow's report, made on the working tree
before commit 52464ca. Run 19's row is the sign-off's, on the layout of the
working tree that became commits 52464ca and f5847a1, and ``signoff.csv``
holds its ``npa-spare`` figures. Run 20 rebuilt and signed off all five
layouts from a clean clone; its row gives release 1.4's figures, equal to
run 19's, and the other releases' equal runs 08, 10, 13 and 16.

Runs 21 and 22 are the metal-only ECO 2 (release 1.5) on release 1.4's
final layout. Run 21 maps the change onto the free spares in memory and
times its new paths on placement estimates; it changes no layout, so its
row gives only the area, which is release 1.4's. Run 22's row is the
sign-off's on the ECO's layout, made on the working tree of commit
a01ce99, and ``signoff.csv`` holds its ``npa-metal`` figures.
``20_release_1_4_digests.txt`` holds the digests of release 1.4's layout,
spare list and views from run 20's build folder (the clean build of the
release commit b169ca3), written by ``release_digests.py write 1.4``;
``make release-compare`` checks a rebuild of release 1.4 against them.
Run 23 rebuilt and signed off all six layouts from a clean clone; its row
gives release 1.5's figures, equal to run 22's, and the other releases'
equal runs 08, 10, 13, 16 and 19.

Runs 24 and 25 are the memory derivative's (release 1.6). Run 24 is a set
of sixteen trials of its floorplan and clock trees; its row gives the kept
trial (trial 14) at placement in the flow's report, with the overflow of
the congestion map's fresh global route, made on the working tree before
commits 0b26773 and 7cc1965, which hold its scripts and settings. Run 25's
row is the sign-off's on the layout of that tree, and ``signoff.csv``
holds its ``npa-mem32`` figures. ``23_release_1_5_digests.txt`` holds the
digests of release 1.5's layout, used-spare and touched-net lists and views
from run 23's build folder (the clean build of the release commit
42ae379), written by ``release_digests.py write 1.5``; ``make
release-compare`` checks a rebuild of release 1.5 against them.
Run 26 rebuilt and signed off all seven layouts from a clean clone; its row
gives release 1.6's figures, equal to run 25's, and the other releases'
equal runs 08, 10, 13, 16, 19 and 22. ``26_release_1_6_digests.txt`` holds
the digests of release 1.6's layout, spare list and views from run 26's
build folder, written by ``release_digests.py write 1.6``.
Run 29 rebuilt and signed off all eight layouts from a clean clone of
37f94a5; its row gives release 1.7's figures, equal to run 28's, and the
other releases' equal runs 08, 10, 13, 16, 19, 22 and 25.
``29_release_1_7_digests.txt`` holds the digests of release 1.7's layout,
spare list and views from run 29's build folder, written by
``release_digests.py write 1.7``.

Run 30 is ``make signoff`` in a clean clone of 7b7246b (the lock with the
planned 52,000 cells), stopped in the memory derivative's steps after
seven sign-offs; its row gives the last layout that it signed off, release
1.6's. Run 31 builds and signs off releases 1.7.1, 1.6.1 and 1.3.1 in the
build folder that took over run 30's; its row gives release 1.7.1's
figures (release 1.6.1: +25.2 ps, +12.9 ps, 9,213 um2; release 1.3.1 at
800 ps: +22.8 ps, +12.7 ps, 9,192 um2), and
``31_release_1_7_1_digests.txt``, ``31_release_1_6_1_digests.txt`` and
``31_release_1_3_1_digests.txt`` hold the digests of the three layouts,
spare lists and views from its build folder.

Run 32 builds and signs off releases 1.7.1, 1.6.1 and 1.3.1 in a clean
clone of a8efdf3; its layouts, spare lists and views equal run 31's
digests, and its row equals run 31's.

Run 33 builds release 1.7.1 again in the working build folder (its layout
equal to run 31's digests) and runs its rehearsal at both corners and its
own checks against the listed misses; a clean ``make signoff`` of a054a31
begun under the same label was stopped after 30 minutes.

Run 34 is ``make signoff`` in a clean clone of f653dbb, stopped before
release 1.7.1; its row gives the last layout that it signed off, release
1.7's. Run 35 signs off release 1.5 again with ``patience = 2`` on run
34's build folder (its row) and runs release 1.7.1's part of ``make
signoff`` there.
