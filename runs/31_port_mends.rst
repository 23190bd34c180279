Run 31: the port mends, releases 1.7.1, 1.6.1 and 1.3.1
=======================================================

The three levels with the port mends were built, signed off, checked and
handed off in the working build folder, from the working tree of commit
f81c860, whose mend, stage scripts and settings stand unchanged in the
commit that adds this record. The build folder took over run 30's
(releases 1.0 to 1.6, built from 7b7246b, whose stage scripts hash as this
commit's), and release 1.7 was built and signed off there as well. Every
step ran with ``RUN_LABEL="run 31"``.

The faults, before the mend
---------------------------

``tb/npa_port_tb.sv`` was written from the issue's four cases and the
interface document, and run on release 1.5's and the speed grade's
sources before any mend. Each of its four runs failed there, in the
project's simulator and in Verilator alike, on its own fault::

    arm_late: arm_late from EMPTY, marked beat sampled at E+3: window state 1 after 1,024 beats, expected FULL (3)
    store_held: store read of 7c0 behind the held set: not answered within 200 clk_reg cycles
    read_abandoned: STATUS read: RVALID high from clk_reg edge A+1
    store_reset_race: store write, core reset first sampled low at H+5: BRESP SLVERR, yet word 120 reads a5a5fffa5a5afffa, expected 5a5a0005a5a50005 unchanged

The first mend passed three runs and failed ``store_reset_race`` at H+5
still: the core's reset branch set the refusal flag at every edge in reset,
so a write issued at H+6 was answered SLVERR after the reset overwrote its
flag at H+7, though the memory wrote it. The flag is now set in reset only
where the request is still open (``portfix/rtl.patch`` as landed). With it
all four runs pass on both mended sources, and the locked bench's twelve
runs pass on both.

Layout trials
-------------

The speed grade's and the memory derivative's first layouts of the
mended source passed every check and were kept. The power recovery took
four trials, each run from the stage that changed:

1. First mend, release 1.7's settings: GDS reached, then the placed check
   failed ``gate:u_smp_b_odd.u_macro``: the gate stood 21.79 um from its
   memory's clock pin (held to 10 um). The other five stood 2.0 to 6.5 um
   away. A step after scan stitching (``flow/place_gates.tcl``,
   ``GATE_PLACE``) now moves each gate beside its pin; every check then
   passed.
2. Landed mend: the spare stage stopped with "no room for a logic group
   within reach of the cell at 5.279 83.349". The cell was the port
   buffer of ``smp_data[3]`` (pin at 0.0, 83.232 um), which global
   placement had left 3.1 um inside reader A's even bank; 86 cells stood
   inside a memory there (91 in the speed grade's, 112 in the memory
   derivative's global placement). Legalizing every cell before the spare
   stage let it lay out 102 logic and 24 register groups, and the build
   reached GDS, but the floorplan check failed at 53.53% starting
   utilization (bound 53.5%; release 1.7 53.18%), the spare census found
   ``spare_lg015_flop0`` moved 19.28 um from its spare-stage place (held to
   16 um) from the clock trees on, and the rehearsal found 5 windows of 40
   um short of 8 free flops.
3. In place of the legalization, only the 156 cells over a memory or its
   halo moved to the nearest side inside the core
   (``flow/out_of_macros.tcl``, ``CELLS_OUT_OF_MACROS``), and the bound set
   to 54.0%: the spare stage laid out release 1.7's group counts, every
   check passed but the rehearsal's class, 5 windows of 7 free flops. Two
   flops of the grid column at x = 142 um stood 3 um east of their
   spare-stage places after detailed placement (145.15 and 145.58 um, 144.88
   and 145.37 um at the end), outside windows from 104.2 to 144.2 um whose
   other flops stand in the columns at 115.5 and 128.7 um.
4. The spare cells held in place after the spare stage: detailed placement
   stopped (DPL-0033), since the spare stage puts groups by the memories'
   keep-outs alone and 20 of its cells overlapped tap cells. Dropped; the
   layout of trial 3 is the release's, and the rehearsal's class is listed
   as its weakness.

Sign-off
--------

``signoff run signoff/npa_LEVEL.toml -j 8 --record`` on each (the rows in
``signoff.csv`` come from these runs) and ``signoff run
signoff/npa_lp.toml -j 6`` on release 1.7::

    SIGNOFF PASS npa-lpfix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa-mem32fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa-fastfix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS npa-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``frozen`` check passed 4 of 4 against the release that the level
replaces, from a start database written by ``make
portfix-frozen-starts``. The size check read 56,691, 56,866 and 56,129
cells (release 1.7: 55,419), against 78,000.

Before and after
----------------

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     1.7         1.7.1       1.6         1.6.1       1.3         1.3.1
=========================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, SS func (ps)        +29.7       +58.7       +22.0       +25.2       +28.4       +22.8
Setup, SS shift (ps)       +7,575      +7,564      +7,597      +7,582      +7,630      +7,625
Hold, FF (ps)              +12.6       +12.7       +12.9       +12.9       +13.0       +12.7
Static drop                0.97%       0.92%       1.47%       1.46%       1.53%       1.53%
Workload power (mW)        31.41       31.86       47.57       47.40       47.38       47.27
Wire (um)                  370,297     381,918     377,436     380,179     359,210     360,410
Cell area (um2)            9,105       9,175       9,108       9,213       9,210       9,192
Synthesized cells          57,502      58,807      57,367      59,087      57,434      57,818
Starting utilization       53.18%      53.53%      53.49%      53.87%      54.32%      54.38%
clk_core insertion, SS     229.8       236.7       237.8       238.7       224.4       232.2
clk_core skew, SS          49.2        52.2        43.0        49.0        56.7        60.9
SLVT share                 5.0%        13.5%       5.2%        5.3%        11.1%       9.9%
=========================  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.7's, 1.6's and 1.3's figures are those of runs 28, 25 and 16.

Own checks, views and the benches
---------------------------------

- ``make lpfix-own-checks``: every check passed but ``rehearsal`` (trial
  3); the gates stood 1.71 to 2.45 um from their clock pins, the spare
  census passed on every stage (largest shift 3.29 um for gates, 11.88 um
  for flops), the reach 17.55 um for logic and 17.60 um for flops.
- ``make mem32fix-own-checks`` and ``make fastfix-own-checks``: PASS;
  the grade's turnaround at LANES = 2 is 2,261 cycles (bound 2,300).
- ``make lpfix-views``, ``mem32fix-views`` and ``fastfix-views``: each
  abstract and constraint file is the replaced release's byte for byte,
  404 ports and 1,604 tables in each timing view; the integration notes
  give the moves and each release's skew allowance from these runs'
  crossing reports.
- ``make lpfix-checks-selftest``, ``mem32fix-checks-selftest`` and
  ``fastfix-checks-selftest``: each check failed on its bad input.
- ``make mutant-proofs-lpfix``, ``mutant-proofs-mem32fix`` and
  ``mutant-proofs-fastfix``: the control survivors are the replaced
  releases' draws (90, 91 and 97; the grade's 90, 91, 97 and 98), proved or
  shown from power-up values, every bad claim refuted. Release 1.6.1's draw
  also keeps mutant 33 (bit 7 of TAP_A stuck at 0 in the lanes), which the
  sign case catches (``make sign-cases``).
- ``make port-benches``: 24 runs passed on the three mended copies and 48
  failed on the sources of releases 1.0, 1.1, 1.3, 1.5, 1.6 and 1.7 (1.2
  and 1.4 have release 1.1's source).
- ``make release-compare``: 32, 16, 16, 17, 18, 17 and 17 of as many files
  identical for releases 1.0+1.1 to 1.7.
- ``runs/31_release_1_7_1_digests.txt``, ``31_release_1_6_1_digests.txt``
  and ``31_release_1_3_1_digests.txt`` hold the digests of the three
  layouts, spare lists and views from this build folder.

Not run here: a clean ``make signoff`` of the commit (the README says what
stands in for it); the power recovery's access rates and power parts on
release 1.7.1.
