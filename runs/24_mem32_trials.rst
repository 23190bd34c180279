Run 24: trials of the memory derivative's floorplan and clock trees
===================================================================

Sixteen trials of the memory derivative were built with ``make
VARIANT=mem32`` from its copy (release 1.5's function with the 256x32
slices), in release 1.5's outline with its pins held in place, and judged
at placement with the floorplan and placed checks, the congestion map
after a fresh global route (``make mem32-congestion-map``, windows of 2.28
um, each slice's pin edge named) and the picture. Trials 1 and 5 were
routed and trial 5 signed off as well. All ran on the working tree before
commits 0b26773 and 7cc1965, which hold the kept trial's scripts and
settings; trials 6 to 16 ran in build folders of their own under
``/var/cache/mem32-trials``. A trial took under two minutes to detailed
placement at four threads, and the full flow under two minutes at eight.

Region areas
------------

The region areas of release 1.4's placed layout (``make
spare-region-area``) gave the first channels: with the banks and the LLR
store 5.4 um wider each, the sample channel and the gap to the LLR store
went from 21.6 to 17.28 um, which puts release 1.4's cells at 52.5% west of
the store and 53.4% east of it in the derivative's free area (the plan's
table).

Clock trees (trials 1 to 5)
---------------------------

Trial 1 took each memory's clock gate out of the tree with its slices and
hung the gate's clock pin on the leaf of the tree whose arrival best met
the slices' aim, 40 ps before the flops' mean, as the release does with a
macro. The gates (ICGx1) sat where the placer put them, 24 to 56 um from
their taps, and took 26 to 75 ps from clock to gated clock::

  memory gate u_llr.u_clock_gate.u_icg of 4 macros clocked from clknet_2_0_0_clk_core, 40.2 um away, 177.6 ps off its aim of 191.4 ps
  memory gate u_smp_a_odd.u_clock_gate.u_icg of 2 macros clocked from clknet_leaf_14_clk_core, 48.0 um away, 92.6 ps off its aim of 193.0 ps

The routed layout met setup (+27.7 ps at SS) and hold (+14.0 ps at FF) in
the flow's extraction, but its slices' clocks came 10 to 67 ps after the
flops' mean (289.8 ps at ``u_llr.u_slice2`` against 222.5 ps), so the skew
of clk_core was 102.3 ps against the limit of 80 ps, and the hold ECO added
2,464 buffers where release 1.4's added 1,433. Trial 2 sized the gates up
(ICGx3) and ranked the taps again by the delay that the first choice
showed; trial 3 repeated that up to three times, and trial 4 tried ten
taps a round in place of five. In trial 4 four gates came within 7 ps of
their aim, but reader A's even bank stayed 37 ps late, because the only
taps early enough are the trunk's, 90 to 120 um away. The skew at the
tree stage grew from 66.1 to 74.2 ps over the three trials, as each gate
that took a trunk tap loaded the trunk.

Trial 5 leaves each gate and its slices in the tree, so the builder
balances them as it does the flops behind every other gate. Its slices
arrived at 199 to 208 ps against a mean of 228 ps on the routed layout
(skew 51.8 ps), the hold ECO added 1,446 buffers, and setup was +20.5 ps.
Its sign-off passed every check but ``frozen``, whose start was release
1.5's database as the router writes it (``Error: incompatible database
schema revision 0.139 > 0.129``), and ``record``, which had no rows yet.
The start is now release 1.5's final DEF written as a database by the open
layout tool (``make mem32-frozen-start``), and ``--only frozen`` passed on
it (4 of 4 items).

Facing (trials 5 to 16)
-----------------------

Trial 5's placed check failed the pin-side verdict on six slices::

  FAIL  pin_logic:u_llr.u_slice0: its 76 connected cells lie west on average
  FAIL  pin_logic:u_smp_b_even.u_slice0: its 77 connected cells lie west on average

In trial 7, reader B's west slices read into cells 6.5 um west of their
middle and its east slices into cells 9.4 um east, while both took their
write data and address from the west (reader B's aligner spread from 33.8
to 65.1 um, with the lanes between the readers). The LLR store's read loads lay west of it and
its address logic east. In release 1.4's placed layout 126 of the LLR
macro's 128 read loads lie west of it too; it passed on its write data and
on the clock pin's net, which before the trees are built reaches every
flop. A slice behind its gate has a clock net of one cell, so the
derivative's verdicts rest on its signal pins. Leaving the clock pin out of
the verdict was tried and dropped: release 1.4 still passed, but release
1.0's bank B failed in CI on commit 6b0a005 (``FAIL  pin_logic:u_smp_b_even.u_macro:
its 138 connected cells lie west on average``). Trials 12 to 16 were judged
with the clock pin left out, which changes no slice's verdict (the kept
layout passes both ways).

=====  ============================================  ==========  =========  ==========  =====================
Trial  Floorplan (channel / gap in um)               Pin side    Windows    Placed WNS  Other
                                                     failures    80/100%
=====  ============================================  ==========  =========  ==========  =====================
5      all east, 17.28 / 17.28                       6           49 / 2     +35.5 ps
6      all east, 17.28 / 21.6                        6           67 / 1     +28.2 ps
7      all east, 12.96 / 21.6                        5           54 / 1     +25.6 ps
8      back to back, 12.96 um strip, 17.28 / 12.96   0           67 / 1     +35.1 ps    bank B past the west
                                                                                         third (70.16 um)
9      back to back, 12.96 um strip, 15.12 / 15.12   6           80 / 0     +31.4 ps
10     back to back, 12.96 um strip, 16.2 / 12.96    4           72 / 16    +37.7 ps
11     back to back, 11.88 um strip, 17.28 / 12.96   4           65 / 9     +30.5 ps
12     all east, 21.6 / 21.6                         8           34 / 3     +33.1 ps
13     all east, 19.44 / 21.6                        -           -          -           spare stage stopped
14     A east, B and LLR west, 17.28 / 17.28         0           50 / 1     +30.0 ps    kept
15     A east, B and LLR west, 16.2 / 18.36          0           53 / 0     +36.4 ps
16     A east, B and LLR west, 18.36 / 16.2          0           34 / 1     +36.8 ps
=====  ============================================  ==========  =========  ==========  =====================

The back-to-back trials stood each pair's west slice facing west and its
east slice facing east with only the halos between them, and a strip west
of reader A for the west slices' logic. One passed, and the three others
failed on slices whose write and read sides pull opposite ways, which a
floorplan cannot keep apart; two of them also filled the gap between
reader B and the store to over 100% in 9 and 16 windows. Trial 13's spare
stage stopped: ``no room for a logic group within reach of the cell at
4.482 65.369``, a cell in reader A's stack gap more than 20 um from both
groups of the inner channel, so each inner channel now takes three groups.

With reader B's and the LLR store's slices facing west, toward the logic
that they talk to, every floorplan and placed verdict passed at three
channel splits. Trial 14, the measured split, is kept. Its global route
ends without overflow, the slices' pin edges reach at most 56.7%
(``u_llr.u_slice2``, against 82.6% at release 1.4's tightest pin edge), and
the one window over 100% is the strip above the LLR store where the north
pins' wires come down, as in every trial.

The static-drop estimate of the kept trial's placed layout (``make
mem32-ir-estimate``, cell power from propagated activity without the
memories) reads 3.20% against 2.81% on release 1.4's, a comparison of
grids only; the sign-off measures the drop with the memories' power (run
25).

Not run on the trials: the rehearsal of metal-only changes, and the own
checks past the placed check.
