Patina-NPA specification
========================

Patina-NPA re-estimates the two-dimensional noise predictor of a two-reader
hard-disk read channel after every LDPC iteration. For each of 8 contexts,
named by the hard decisions at bits k-1, k and k+1, it accumulates
second-order noise statistics over a 4,096-bit training window, then solves
for a one-tap 2x2 cross-track predictor, the 2x2 covariance of the prediction
error, its inverse and its log2 determinant. The detector receives each new
set over a valid/ready port.

The block is flat (level and top module ``npa``), has one instance on the die
and is closed at 1.125 GHz at SS, 0.63 V, 100 C. It holds six SRAM macros and
about 52,000 standard cells. The reference model in ``model/`` implements this
document, and every result of the RTL is bit-exact to it.

Ports and registers are specified in the interface document (Patina-NPA
interface). This document gives the function, the pipeline, the memories,
the clocks, the floorplan and the sizes.

Normal operation
----------------

Firmware loads the initial matrix set into region R0 of the matrix store,
sets the reader offsets, the target taps and the minimum count, and arms
capture. The next sample beat marked as the first of a training window
starts capture, and 1,024 beats later the window is full. The decoder
writes the window's LLRs over the LLR port and pulses ``llr_iter_done`` at
the end of each iteration. Each iteration-done on a full window starts a
pass, which reads the whole window once and updates the 80 context
accumulators. When the pipeline has drained, the solver computes the new
set, writes it into the scratch region of the store and sends it to the
detector, 16 beats of 64 bits. The window stays full, so the next
iteration-done starts the next pass on the same samples with the new LLRs.

Number formats
--------------

All quantities are two's complement integers. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``sat_n(x)`` clamps x to
[-2^(n-1), 2^(n-1)-1].

============================  ==============================================
Quantity                      Format
============================  ==============================================
Sample x_r[k], reader r=A,B   signed 8 bits
LLR l[k]                      signed 8 bits, positive means bit 0
Soft symbol s[k]              signed 7 bits, -63 to 63 (63 stands for +1)
Hard decision h[k]            1 when l[k] < 0, else 0
Target tap t_r,j              signed 8 bits, j = 0, 1, 2
Ideal signal y_r[k]           signed 10 bits, -378 to 378
Noise n_r[k]                  signed 8 bits, saturated
Product                       signed 12 bits, rounded half up
Sum                           signed 24 bits
Count                         unsigned 13 bits
Reader offset d_r             signed, -16 to +16
Outputs                       signed 16 bits, Q2.13, saturating
============================  ==============================================

Training window
---------------

The window holds 4,096 bit positions, k = 0 to 4095, with one sample per
reader and one LLR per position. Sample beat b (b = 0 to 1,023 from the
beat marked first) carries x_A[4b+i] in ``smp_data[8i+7:8i]`` and
x_B[4b+i] in ``smp_data[32+8i+7:32+8i]``, i = 0 to 3. LLR word w carries
l[16w+i] in ``llr_data[8i+7:8i]``, i = 0 to 15.

Soft symbols
------------

The soft symbol is ``s[k] = sign(l[k]) * T[|l[k]|]``, with ``|-128| = 128``, and::

    T[m] = floor(63 * tanh(m / 32) + 0.5),  m = 0 to 128.

T rises from 0 to 63, which it reaches at m = 89. The RTL holds T as a
constant table that ``model/tanh_table.py`` prints, and the model computes
it from the formula.

Ideal signal and noise
----------------------

For reader r at bit k, with the reader's taps t_r,0 to t_r,2 and offset d_r::

    y_r[k] = (t_r,0 * s[k] + t_r,1 * s[k-1] + t_r,2 * s[k-2] + 32) >>> 6

    n_r[k] = sat_8(x_r[k + d_r] - y_r[k])

Products and sums
-----------------

A product of two noise values is rounded half up to 12 bits::

    prod(u, v) = (u * v + 8) >>> 4

Its range is -1,016 to 1,024. For a position k, the ten products are, in
this order:

=====  ========================  =====  ========================
Index  Product                   Index  Product
=====  ========================  =====  ========================
0      prod(n_A[k-1], n_A[k-1])  5      prod(n_B[k], n_A[k-1])
1      prod(n_A[k-1], n_B[k-1])  6      prod(n_B[k], n_B[k-1])
2      prod(n_B[k-1], n_B[k-1])  7      prod(n_A[k], n_A[k])
3      prod(n_A[k], n_A[k-1])    8      prod(n_A[k], n_B[k])
4      prod(n_A[k], n_B[k-1])    9      prod(n_B[k], n_B[k])
=====  ========================  =====  ========================

Products 0 to 2 of position k equal products 7 to 9 of position k-1, so a
lane takes them from its neighbour instead of multiplying again.

The context of position k is c[k] = 4*h[k-1] + 2*h[k] + h[k+1].

Position k is *counted* when every sample and LLR that it needs lies in the
window::

    3 <= k <= 4094, and for r = A and B:  0 <= k - 1 + d_r  and  k + d_r <= 4095

For each context c, sum S_c,i is the sum of product i over the counted
positions with c[k] = c, and the count N_c is the number of those
positions. The accumulators start each pass at zero. A sum never overflows,
since 4,092 products of at most 1,024 in magnitude stay below 2^22.

Solver
------

The solver turns each context's count and ten sums into two 64-bit words.
Every step is an exact integer operation, and the hardware may schedule the
steps in any order that gives the same integers. We write a, b, d for the
previous-noise matrix R00 = [[a, b], [b, d]], e, f, g, h for the cross
matrix R10 = [[e, f], [g, h]] and p, q, r for the current-noise matrix
R11 = [[p, q], [q, r]].

Normalization. M is the bitwise OR of the magnitudes ``|S_c,i|`` of the ten
sums, bitlen(M) is the number of bits that M needs (bitlen(0) = 0), and

::

    sh = max(0, bitlen(M) - 15)
    (a, b, d, e, f, g, h, p, q, r) = (S_0 ... S_9) >>> sh

so each normalized value lies in [-2^15, 2^15). Since every sum stays
below 2^22 in magnitude, sh is at most 7.

Reciprocal. For a positive integer v, recip(v) gives a mantissa y and an
exponent z with 1/v close to y * 2^-(17+z)::

    z = bitlen(v) - 1
    u = floor(v * 2^(17 - z))                  (2^17 <= u < 2^18)
    y = R[(u >> 12) & 31]
    repeat twice:
        t = (u * y) >> 17
        y = (y * (2^18 - t)) >> 17

The seed table is R[i] = ((2^24 div (65 + 2i)) + 1) div 2, i = 0 to 31, the
reciprocal at the middle of each interval in units of 2^-17. After two
Newton steps y lies within 1.001 units of 2^34 / u, a relative error of
about 2^-16 at most, on either side because of the truncating shifts.

Predictor. With det0 = a*d - b*b and (y0, z0) = recip(det0)::

    n00 = e*d - f*b        n01 = f*a - e*b
    n10 = g*d - h*b        n11 = h*a - g*b
    P_ij = sat_19((n_ij * y0) >>> (z0 + 1))

P_ij is the predictor in Q2.16. It is the least-squares solution of
e[k] = P e[k-1], that is P = R10 R00^-1.

Error covariance. In normalized units, times N::

    S00 = p - ((P00*e + P01*f) >>> 16)
    S01 = q - ((P00*g + P01*h) >>> 16)
    S11 = r - ((P10*g + P11*h) >>> 16)
    detS = S00*S11 - S01*S01

Inverse and log-determinant. With (y1, z1) = recip(detS), kN = N * y1 and
w = z1 + 5 + sh::

    Ci00 = sat_16((S11 * kN) >>> w)
    Ci01 = sat_16((-S01 * kN) >>> w)
    Ci11 = sat_16((S00 * kN) >>> w)
    L    = sat_16(lg(detS) + 1024 * (8 + 2*sh) - 2 * lg(N))

The covariance in squared sample LSBs is C = 16 * 2^sh * S / N, because
each product unit is 16 squared LSBs. Ci is 8 * C^-1 in Q2.13, so a
channel with noise sigma of 2 LSBs and no correlation reads 2.0, and one of
40 LSBs reads 0.005 (41 LSBs of the output). L is log2(det C) / 8 in Q2.13,
which stays below 4 for any noise that fits in 8 bits.

lg(v) is a Q.10 base-2 logarithm by 16-segment interpolation. For v >= 1,
with z = bitlen(v) - 1::

    fr = floor((v - 2^z) * 2^10 / 2^z)          (10 bits)
    lg(v) = 1024*z + B[fr >> 6] + ((D[fr >> 6] * (fr & 63)) >> 6)

where B[i] = floor(1024 * log2(1 + i/16) + 0.5) for i = 0 to 16 and
D[i] = B[i+1] - B[i]. lg(0) is 0; it is only met in failed contexts.

Failure. A context fails when any of these holds:

- N < MIN_COUNT (the register, copied at pass start);
- a <= 0, d <= 0 or det0 <= 0;
- S00 <= 0, S11 <= 0 or detS <= 0.

The diagonal tests are needed because rounding at low counts can give a
negative-definite matrix whose determinant is positive (design review R3).
A failed context keeps its two words from the current set: the solver reads
them from the store, writes them into the new set and sends them. Its bit in
FAIL_MASK is set.

Output words. For context c the set holds two words:

==========  =========  =========  =========  =========
Word        [63:48]    [47:32]    [31:16]    [15:0]
==========  =========  =========  =========  =========
0           P11 >>> 3  P10 >>> 3  P01 >>> 3  P00 >>> 3
1           L          Ci11       Ci01       Ci00
==========  =========  =========  =========  =========

Saturation. Each clamp by sat_19 or sat_16 in a context that does not fail
counts once in SAT_COUNT. At most 8 clamps per context, 64 per set.

Solver schedule. One context takes about 36 dependent multiplies through
two reciprocals. The solver interleaves the 8 contexts on two pipelined
multipliers: each step of its schedule issues the same operation for the 8
contexts on consecutive cycles, so a multiplier's three-stage latency is
hidden behind the other contexts. A solve takes at most 200 cycles.

Pipeline and latency
--------------------

A pass processes LANES bit positions per cycle, k = LANES*i to
LANES*i + LANES - 1 in cycle i, for ceil(4096 / LANES) cycles. Positions past
4095 are never counted. The stage plan below is fixed; stage registers carry
the stage tag in their names, which groups the per-stage timing report.

=====  ====  ===========================================================
Cycle  Tag   Work
=====  ====  ===========================================================
0      rd    Address and enable registers drive the sample banks
1      mq    Sample and LLR memory outputs registered at the macro pins
2      al    Sample select by offset, LLR window select
3      ss    tanh lookup, hard decisions, context index, counted flag
4      id    Target partial products
5      id    Target sum and rounding
6      nz    Noise, saturated to 8 bits
7      pr    Noise products, raw
8      pr    Products rounded to 12 bits, neighbour products
9      ds    Distribution registers near the accumulators
10     ac    Accumulate
=====  ====  ===========================================================

The latency from the sample-memory read to the accumulator update is 11
cycles: a position whose address is presented in cycle t updates the
accumulators at the end of cycle t + 10. The requirement allows 13. The
LATENCY register measures it on every pass (the interface document gives
the rule), and the testbench prints it as ``FIGURE latency_cycles``.

The accumulate is a one-cycle loop: the context-match enable, a LANES-input
compressor and the 24-bit adder. The distribution registers of stage ds
are duplicated from placed timing so that each copy sits among the
accumulators that it drives.

Turnaround
----------

At LANES = 2 the new set is out within 2,300 cycles of iteration-done, with
``mtx_ready`` held high: 2 cycles to start, 2,048 to read, 11 of latency, at
most 200 to solve, and 16 output beats, 2,277 in all. At LANES = 3 and 4 the
read takes 1,366 and 1,024 cycles. The TURNAROUND register and the testbench
measure it as the interface document says.

Memories
--------

================  ===============  ===========================================
Instance          Macro            Contents
================  ===============  ===========================================
u_smp_a_even      fakeram_256x64   Reader A, words 0, 2, ... 510 (address w/2)
u_smp_a_odd       fakeram_256x64   Reader A, words 1, 3, ... 511
u_smp_b_even      fakeram_256x64   Reader B, even words
u_smp_b_odd       fakeram_256x64   Reader B, odd words
u_llr             fakeram_256x128  LLR word w at address w
u_mtx             fakeram7_128x64  Four regions of 32 words
================  ===============  ===========================================

Sample word w of a reader holds x[8w] to x[8w+7], x[8w+i] in bits
[8i+7:8i]. Beats 2w and 2w+1 form word w, which capture writes when the odd
beat arrives. The aligner of each reader reads, in one cycle, the even and
the odd word that together hold x[k+d] to x[k+d+LANES-1]. Addresses outside
the window wrap within a bank, and the samples read there belong to
positions that are not counted.

Every macro stands behind a wrapper (``npa_sram_*``). None has a write mask,
so the wrappers write whole words. The kit ships a stub for fakeram7_128x64
and a model that ORs writes for the others, so ``rtl/models/`` holds the
project's model of each macro, which the testbench and sign-off use.

Window states
-------------

The window is EMPTY, ARMED, CAPTURING or FULL. Arming (the ARM command, when
accepted) makes it ARMED from any state. A beat with ``smp_first`` set while
the window is ARMED is beat 0 and makes it CAPTURING; the 1,024th beat makes
it FULL. Beats at other times are refused and counted, and ``smp_first`` on a
beat during CAPTURING has no effect. A core reset empties the window. A pass
starts only on a FULL window, so a sample bank never sees a read and a write
in the same cycle.

The start marker ties beat 0 to bit 0 of the LLR window: without it, an arm
that takes effect in the middle of a training window would shift every
sample against its LLR by more than the offset range.

Set rotation
------------

The store holds four regions of 32 words; a set uses the first 16, context
c's word w at region*32 + 2c + w. R0 holds the initial set, which only
firmware writes. Two pointers, CUR and PREV, name regions, and PREV has a
valid bit. Scratch is the lowest-numbered of R1 to R3 that is neither CUR
nor PREV, so R0 is never scratch.

- New set: the solver writes scratch. When the last beat has gone out,
  PREV takes CUR's region, CUR takes scratch and PREV becomes valid.
- Rollback: swap CUR and PREV and resend the current set. Refused and
  counted when PREV is not valid.
- Restore: PREV takes CUR, PREV becomes valid, CUR points at R0, and the
  current set is resent.
- Core reset: CUR = R0, PREV = R0 and not valid.

Engine states and collisions
----------------------------

The engine is IDLE, in a PASS (from pass start until the pipeline has
drained), in a SOLVE, sending a new set (OUTPUT) or resending the current
set (RESEND). These rules settle every meeting of requests; the interface
document gives them cycle by cycle.

- An iteration-done while the window is not FULL is dropped and counted,
  in every engine state, and ``llr_ready`` stays as it was.
- An iteration-done on a FULL window in IDLE starts a pass. During a PASS
  it is dropped and counted. During SOLVE, OUTPUT or RESEND it is held, one
  deep; a second one while one is held is dropped and counted.
- ``llr_ready`` is low from an accepted or held iteration-done until the
  pass has read its last LLR word, and during a core reset.
- ARM is accepted when the engine is not in a PASS, no iteration-done is
  held, and none is accepted or held in the same cycle. Any other ARM is
  refused and counted.
- ROLLBACK and RESTORE are held, one deep, from pass start until the new
  set's last beat and during a RESEND, and in IDLE if an iteration-done
  starts a pass in the same cycle. A second command while one is held is
  refused and counted. A held command is applied in the cycle after the
  last beat, and its resend goes out before a held iteration-done starts a
  pass.
- The store serves the engine alone during SOLVE, OUTPUT and RESEND. An AXI
  access to it meanwhile is refused with SLVERR at once, so no access waits
  on the detector.
- Offsets, taps and MIN_COUNT are copied into core-side shadow registers at
  pass start; AXI writes during a pass apply to the next one.
- Status bits and counters live on the core side. A hardware event and a
  CLEAR in the same core cycle leave the event recorded.

Clocks, resets and modes
------------------------

========  ===========  ================================================
Clock     Period       Logic
========  ===========  ================================================
clk_core  888.88 ps    everything but the register file
clk_reg   1,777.76 ps  AXI4-Lite slave and register file
========  ===========  ================================================

clk_reg is divided from clk_core at the top, with its rising edges on every
other clk_core rising edge. The clocks are synchronous and every path
between them is timed, so no synchronizer is needed. A level crosses as it
is. Each command (ARM, ROLLBACK, RESTORE, CLEAR) is a toggle in the register
file that the core turns into exactly one core-cycle pulse, and each core
event is counted on the core side, where the register file reads it.

``rst_core_n`` and ``rst_reg_n`` are active low and synchronous to their own
clocks. Each is registered once at the port and again in each unit.

- A core reset alone aborts the pass, solve and output (``mtx_valid`` falls,
  and a set cut short never shows ``mtx_last``), clears the pipeline,
  accumulators, counters and held requests, resets the set pointers, empties
  the window and holds ``llr_ready`` low. The register file keeps its
  values. AXI accesses that need the core (CMD writes, store accesses) end
  with SLVERR.
- A register reset alone returns the AXI slave and the register file to
  their defaults, with every ready low while it lasts. A pass in flight
  finishes on its shadow copy.
- Neither reset issues a command. While either domain is in reset, and for
  two core cycles after the register reset ends, the core loads its copy of
  each toggle from the register file and makes no pulse.

Modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clock
ports). Every flop is a scan flop with a synchronous reset or none. Clock
gates (ICG cells behind ``npa_clock_gate``, test enable on ``scan_en``)
cover the accumulators per context, the pipeline per lane, the solver and
the register file. Eight chains, one clock domain per chain and about 1,000
flops each, run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched
by location after global placement, each chain a vertical stripe of its
domain, and within a stripe the flops behind one clock gate follow each
other. A hop between two branches of the clock tree can see their skew and
then needs a hold buffer at its scan input, while a hop within one branch
keeps about 18 ps of hold slack at FF without one.

Floorplan
---------

The outline is a 3:2 rectangle at 53% starting utilization, counted as the
placer and sign-off count it: standard cells (with scan flops and taps) and
macros over the core area. The macros total 4,575 um2 (four of 702 um2, one
of 1,404 um2 and one of 361 um2). Data flows from west to east:

- The four sample banks stand in two columns in the west, each reader's pair
  stacked and mirrored so that their pins (all on one long edge, on M4) face
  east into capture and the aligners.
- The LLR macro stands upright against the north edge, east of the sample
  banks, with its pins facing east into the LLR window and the tanh tables;
  the LLR port pins are above it.
- The lanes sit in the middle and the accumulator array east of them, with
  the distribution registers and their copies inside the array.
- The solver and the matrix store occupy the east, the store against the
  east edge with its pins facing west, and the matrix output pins beside it.
- The register file and the clock and reset pins are at the south centre.

Samples enter on the west edge, the LLR port on the north, the matrix
output on the east, and AXI4-Lite, clocks, resets and scan on the south.
Each macro keeps a halo for the hold buffers that its pins need. Signals use
M1 to M7; M8 and M9 carry power.

Power grid: M1 rails, M5 and M6 straps over the core, a macro grid on M5
that reaches the macros' M4 supply pins, and a mesh on M8 and M9 with the
block's supply pins on M9. Static drop stays within 2% on VDD and on VSS,
with each active 256x64 macro at 1.5 mW, the 256x128 at 2.5 mW and the
128x64 at 1 mW.

Timing budget
-------------

At SS a stage between LVT scan flops keeps about 715 ps of its 888.9 ps for
logic and wire, after 25 ps of setup uncertainty, about 27 ps of setup,
about 72 ps of clock-to-output and 5% OCV on data and the unshared clock
path. A macro read gives 240 ps clock-to-output (218 ps typical with the
10% derate for a typical-only model), so its outputs are registered at the
pins. The accumulate loop needs about 450 ps of logic, which leaves about
265 ps for the wire from the distribution registers.

Clock trees: each clock's insertion delay is at most 350 ps and its skew at
most 80 ps, counted over every sink including the macros' clock pins. Both
trees aim at the same insertion. The registers on port paths stay within
30 ps of the mean arrival, from which the port budgets count.

Hold is repaired at FF to a 12 ps margin after the clock trees and again
after global routing, both on estimated wires, and then once more on the
extracted wires of the routed layout, since the estimates read up to 9 ps
better than extraction. Hold repair may use the kit's delay cells (HB1xp67
to HB4xp67), which the flow otherwise bans with the other weak drives.

LVT is the primary threshold (flops and clock buffers). SLVT is left to
timing repair and held to at most 28% of cells.

Size and lane count
-------------------

LANES is 2, 3 or 4, a parameter of ``npa``. The first synthesis counted
37,517, 43,332 and 53,387 cells at LANES = 2, 3 and 4 (``make lanes``), so
LANES is 4, 2.7% above the planned 52,000 cells. At LANES = 4 a pass reads
the window in 1,024 cycles, and the new set is out 1,236 cycles after
iteration-done; a build at LANES = 2 still meets the 2,300 cycles that the
decoder's schedule assumes (2,260 in ``make sim-lanes2``).

RTL freeze
----------

The RTL is frozen at commit 551556f, the last change to ``rtl/``. Its
netlist at LANES = 4 has 52,935 cells and 9,290 registers after synthesis
(``make synth``), and 53% starting utilization, counted with the scan flops,
3,272 taps and the macros, gives this outline (``make floorplan``):

=====  =================  ============
Box    Size (um)          Area (um2)
=====  =================  ============
Die    196.182 x 130.680  25,637
Core   191.862 x 126.360  24,244
=====  =================  ============

The core is 468 rows of 0.270 um and 3,553 sites of 0.054 um, with a
2.16 um margin to the die on every side. From the freeze on, these boxes are
inputs of the floorplan (``DIE_AREA`` and ``CORE_AREA`` in the layout
settings), so no synthesis setting or ECO can move the outline. The floorplan
reports the utilization that results, and the floorplan check fails on any
die other than the frozen one.

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in the run records.

Functional ECO 1: context counts (release 1.1)
----------------------------------------------

Release 1.0 tells firmware which contexts failed (FAIL_MASK) but not how
many positions each context got. Firmware that tunes MIN_COUNT, or judges a
training window before it trusts a new set, needs the eight counts N_c.
They stand in the accumulator array as the solver's input, but a held
iteration-done starts the next pass as the set's last beat goes out, and
its clear empties the counts two core cycles later, at the edge that raises
the "set out" interrupt. So release 1.1 keeps a copy of the counts of each
solve and reads it at CTX_COUNT0 to CTX_COUNT7 (the interface document has
the registers), and ID reads version 2.

The copy is 104 clk_core flops (``context_counts``, 8 x 13 bits) in the top
level. They load ``acc_count`` at the edge at which the solve ends (engine
in SOLVE and ``solve_done`` high), the edge that loads FAIL_MASK, so the two
always describe the same pass, and hold until the next solve ends. A core
reset clears them through a reset register of their own (``u_count_reset``),
which registers the core reset port as every unit does. They sit behind one
clock gate (``u_count_gate``) enabled at the solve's end and during reset,
with its test enable on ``scan_en`` like every gate. The gate drives five
leaf buffers rather than the 104 clock pins, since alone it would give them
82 ps of slew at TT against the 60 ps limit. The register file decodes
0x080 to 0x09C (byte address bit 7 set, bits 11 to 8, 6 and 5 clear). A
read there returns the addressed count with OKAY, a write is refused with
SLVERR (design review finding E1), and 0x0A0 on still answers DECERR.

The change is made as an ECO on the routed release 1.0 layout, which the
flow still builds unchanged. The patched RTL is the specification of the
change, and the ECO's netlist is proved equal to it after synthesis.

===============================  =====  ===========================================
Netlist change                   Cells  Where and why
===============================  =====  ===========================================
Copies (SDFHx1) and their D      208    Beside the count bits that they copy, so
gates (NOR2 of the count and                that each count flop gains one short load
the reset)
Reset register, clock gate with  9      Reset register beside the control unit's,
its enable (NOR2, AO31) and                 on its leaf; gate beside the buffer of
five leaf buffers (BUFx12f)                 the leaf that clocks the context gates;
                                            each leaf buffer among about 21 copies
Selection by the read address    76     AOI22 pairs beside each pair of copies,
[4:2] (3 INV, 8 AND3, 52                    the AND4s between the array and the
AOI22, 13 AND4)                             register file, so 13 wires cross
Read decode and the gates in     26     Beside the response registers: a read of
front of ``s_axi_rdata[12:0]``              0x080 to 0x09C or of ID in READ_EXECUTE
and ``s_axi_rresp``                         (3'd4), out of register reset
Write decode and the gate in     8      Beside ``s_axi_bresp[0]``: a write of
front of ``s_axi_bresp[0]``                 0x080 to 0x09C in WRITE_EXECUTE (3'd3)
Total logic                      327
===============================  =====  ===========================================

The copies' QN outputs feed the AOI22 pairs, so an AND4 of a bit's four
pairs gives the selected count, true. The gates in front of the read data
rely on the old read logic giving 0 data and DECERR at the new offsets: an
AO21 adds the count to bits [12:0], bit 8 of ID is cleared and bit 9 set,
and the response bits are cleared to OKAY. For a write, ``bresp[0]`` is
cleared, which turns DECERR into SLVERR. Every other register keeps its
logic, and no port or pin changes.

The 105 new flops are scan flops. They join chain 2, the clk_core chain of
count bit 0 of context 0, right after that bit, in a short walk from there
(chain 2 grows from 1,289 to 1,394 flops), the flops of one leaf buffer
after each other as in the release's chains. The new gate's leaf buffer lies
about 50 um from the counts. We chose that leaf because the context gates
hang on it: the copies then see the clock about where the counts do, so the
count-to-copy paths keep their hold without a chain of buffers, and the
copies stay inside the clk_core skew window. The reset register hangs on
the leaf of the control unit's reset register. On the gate's leaf it would
be the earliest clk_core sink by about 20 ps, and the skew would exceed
80 ps.

New timing paths are the count flops to their copies (a few um, hold at
FF), the copies through the selection to the read data registers (clk_core
to clk_reg, one core period less uncertainty, OCV and skew across about
30 um), and the solve's end to the new gate's enable. Each count flop gains
one load, which costs the solver's read of it about 10 ps of its 172 ps
of slack at SS.

The ECO stage (``flow/eco_counts.tcl``) reads the routed release database,
finds the objects above by name, adds the cells at their targets, locks
every release cell, takes the fill out, legalizes only the new cells, and
routes again only the nets that gained or lost a pin. Timing repair may
then buffer new nets only, since every release cell and untouched net is
held. Release nets that only gain a pin keep their wires, and the router
adds the branches; a net that loses a pin is routed again. The gate is an
ICGx4 beside its leaf buffer (2.1 fF at its clock pin, against 5.7 fF for
the tree's ICGx8DC) and the copies' D gates are NOR2xp33 (0.45 fF an input),
since every fF on that leaf or on a count flop slows the solver's read of
the counts. The fill comes back wherever no new cell went, and new fillers
close the gaps. The stage ends with extraction and the database, netlist, DEF and
GDS.

The ECO's sign-off targets follow from the table: no release cell moved,
removed or resized, and at most 365 cells added. That is the 327 cells of
logic and up to 38 repair buffers, 0.35 for each new flop, which is the rate
at which hold repair buffered flops in release 1.0 (3,264 buffers on 9,290
registers). The nets that gain a pin are about 500, one for each new cell
output and about 170 release nets, and the target of 600 routed again
leaves room for neighbours that the router moves.

Compact derivative (release 1.2)
--------------------------------

The next drive SoC has a slot about 18% smaller than release 1.1's outline.
The derivative lays out release 1.1's source (the release RTL with the ECO 1
patch, LANES = 4) in a 3:2 outline at 65% starting utilization, with every
clock, port, edge and target of the release. It is built by the release's
flow in its own folder (``build/npa_compact``) with an overlay of the
release settings (``flow/compact.mk``), and releases 1.0 and 1.1 keep
building from the same scripts as they were. Nothing hand-mapped from the
ECO is carried over: the copies of the context counts, their gate and reset
register are synthesized, placed and stitched like every other register.

Outline
~~~~~~~

Starting utilization is counted as for release 1.0. Release 1.1's source
synthesizes to 53,160 cells of 7,565.7 um2 with 9,395 registers, whose scan
twins add 684.9 um2, and the macros are 4,574.6 um2. At 65% that asks for
about 19,860 um2 of core. We take 423 rows of 0.270 um and 3,215 sites of
0.054 um, the nearest 3:2 box in whole rows and sites, and keep the 2.16 um
margin:

=====  ==================  ============  ==================
Box    Size (um)           Area (um2)    Release 1.0 / 1.1
=====  ==================  ============  ==================
Die    177.930 x 118.530   21,090        196.182 x 130.680
Core   173.610 x 114.210   19,828        191.862 x 126.360
=====  ==================  ============  ==================

The smaller core takes 2,892 taps (84.3 um2), so the floorplan counts
12,909.5 um2, or 65.11%. These boxes are inputs of the derivative's
floorplan, and its check fails on any other die or on a starting
utilization outside 64.5 to 65.5%.

Macro positions
~~~~~~~~~~~~~~~

The floorplan places the sample banks and the LLR store from the west edge
and the matrix store from the east edge. A plain change of outline would
therefore take all 18.25 um of lost width out of the logic east of the LLR
store, which holds the later lane stages, the accumulator array, the solver
and the register file. We measured the cell area of each region on release
1.0's placed layout (``make region-area``) and set the sample channel and
the gap between bank B and the LLR store so that west and east keep about
the same density. Free area leaves out the macros, their halos and the pin
channels.

==================  ================  =================  ===============  ===============  ===============
Region              Release 1.0 free  Release 1.0 cells  Plain outline    First floorplan  Derivative
==================  ================  =================  ===============  ===============  ===============
West of the store   5,807 um2         2,333 um2, 40%     4,876 um2, 48%   3,951 um2, 59%   4,259 um2, 55%
Beneath the store   690 um2           374 um2, 54%       486 um2, 77%     486 um2, 77%     486 um2, 77%
East of the store   11,592 um2        5,686 um2, 49%     8,311 um2, 69%   9,236 um2, 62%   8,928 um2, 64%
Core                18,088 um2        8,393 um2, 46%     13,673 um2, 62%  13,673 um2, 62%  13,673 um2, 62%
==================  ================  =================  ===============  ===============  ===============

The last three columns give the derivative's free area and the density of
release 1.0's cells in it (plus the 0.6% that the ECO source adds), so they
are estimates: with release 1.0's positions, with the sample channel at
18.9 um and the gap to the LLR store at 16.2 um (the first floorplan), and
with both at 18.9 um (the derivative). The first floorplan balanced the
estimate best, but with the pins in release 1.1's order its global route
ended one track over capacity at the store's west edge, where lane products
placed west of the store cross over it on M6, the only east-west layer
there. A narrower gap (10.8 um) made that worse (10 edges over, 102% in the
tightest window), and the 18.9 um gap routed without overflow (run 12). The
store then stands 5.4 um further west than in release 1.0 (x = 73.386 um).
The placer moves logic across the regions' borders, and on the derivative's
placed layout the regions hold 61.8%, 62.3% and 62.5% against 62.3% for the
core (``make compact-region-area``).

The core is about 12 um lower, so the two bank stacks (two 42 um banks and a
2.16 um gap) leave about 14 um above and below, and the LLR store, still
standing 84 um tall at the north edge, leaves about 29 um beneath it (42 um
in release 1.0). The store stands 1.032 um below the north edge, just inside
its 1.08 um halo, where release 1.0 has it one track pitch below. The first trial with the
store at the edge ended global routing with 6 gcell edges over the adjusted
capacity above the store and at its pin edge, where lane products placed
west of the store cross over to the distribution registers east of it, and
the LLR port's wires come out from above the store. The strip above the
store holds only wires, since the halo keeps cells out of it, and with it
that trial routed without overflow (run 12). The floorplan check still
finds the store within its halo of the north edge.

The die's middle moves 9.1 um west, to x = 88.965 um. The pins keep their
edges, their layers and release 1.1's order along each edge, and move with
their windows: the LLR port with the store's x (its 56.7 um window reaches
20 um beyond the store on either side), the matrix output with the store's
y, the clocks and the AXI4-Lite, reset, scan and irq pins with the south
middle, and the samples in proportion along the shorter west edge. Each pin
then takes the nearest free track, at least two tracks from its neighbour
(``PIN_PLACES``, the list of release 1.1's pins in ``flow/release_pins.txt``,
written by ``flow/pin_list.py`` from run 11's layout). The clock pins
(x = 90.828 and 90.924 um) lie 0.7 um east of the store's x span. On the
first clock tree read, the root buffer of clk_core stands beside the store's
east edge at mid-height (91.3, 55.6 um), so the trunk from the pins runs up
beside the store, not beneath it.

Power grid
~~~~~~~~~~

The grid keeps its layers. At release 1.0's 21.6 um pitch the top straps
(M7 to M9) would fall differently on the smaller core, so the top pitch is
19.44 um (90% of 21.6), which ends the straps about as near to the core's
edges as in release 1.0. M5 and M6 keep their 5.4 um pitch. We estimated
the static drop on VDD at the first placed layout (``make ir-estimate``:
cell power from propagated activity at SS, without the macros' own share,
fed over the M9 pins), which compares layouts but is not the sign-off's
figure:

=================================  ===================  ===================
Layout                             Estimate             Worst node (um)
=================================  ===================  ===================
Release 1.0, placed                4.33%                162.1, 112.1
Compact, top pitch 21.6 um         3.27%                5.4, 9.5
Compact, top pitch 19.44 um        2.59%                5.6, 112.1
=================================  ===================  ===================

Scaled by release 1.0's sign-off figure (1.37%), the 19.44 um grid gives
about 0.8%, so the M5 and M6 pitches stay as released. The estimate depends
on where the worst node falls: on the derivative's placed layout it reads
4.22% at the south edge, about 1.3% when scaled. The sign-off measures the
drop.

What stays as released
~~~~~~~~~~~~~~~~~~~~~~

Clock trees, scan (eight chains within clock branches, the copies of the
context counts on a clk_core chain), the copies of the distribution
registers among their loads, hold repair at FF to the 12 ps margin and the
hold ECO on extracted wires are the release flow's. The settings that the
derivative changes are the outline, the sample channel, the gap to the LLR
store and its distance from the north edge, the pin order, the top grid
pitch and the floorplan check's die and utilization bound. Each new
setting has a default that gives release 1.0's floorplan byte for byte.
One change of the flow reaches every layout: where hold repair leaves a
slew or load violation (a delay cell at one end of a long net), those nets
are repaired and their hold once more. Releases 1.0 and 1.1 have no such
violation, so their layouts stay as they were (run 14). The targets are
the release's, with the outline goal in place of the frozen release
outline.

Speed grade (release 1.3)
-------------------------

A faster drive family runs the read channel at 1.25 GHz. The speed grade
is release 1.1's design for it: the same function, interface, pins,
outline and 11-cycle stage plan, closed with clk_core at 800 ps and clk_reg
at 1,600 ps, still synchronous at 1:2. The port budgets keep their absolute
values (450 ps for the samples, 350 ps for the LLR port and the
handshakes, 330 ps for the matrix output, 800 ps of the register clock's
1,600 ps for AXI4-Lite), since the neighbours' delays do not scale with our
clock. The grade is a new layout of release 1.1's source, built by the
release flow in its own folder (``build/npa_fast``) with an overlay of the
release settings (``flow/fast.mk``), and releases 1.0 to 1.2 keep building
from the same scripts as they were.

Release 1.1 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

We timed release 1.1's routed layout at SS on its extracted wires with the
grade's clocks and the release constraints otherwise (``make
fast-release-timing``; scan flops, clock gates, on-chip variation and
uncertainty included). It misses by 68.9 ps with a total of -26.1 ns on
1,210 endpoints:

======  =========  =======  ========  ============================================
Stage   Endpoints  Failing  Worst     Worst path
======  =========  =======  ========  ============================================
ss      114        3        -19.2 ps  LLR window to soft symbol
id      582        79       -63.1 ps  soft symbol to target partial product
nz      83         0        26.5 ps   ideal signal to noise
pr      790        87       -63.1 ps  noise to raw product
ac      2,024      888      -56.5 ps  distribution register to accumulator
solver  3,202      151      -68.9 ps  M0 operand to its carry-save rows
other   2,036      2        -9.4 ps   mtx_ready to the matrix output
======  =========  =======  ========  ============================================

The failing paths take about 9% more than the period allows. Release 1.1
was synthesized for 888.88 ps on LVT and RVT cells, and only timing repair
added SLVT (4.7% of cells), so the 28% SLVT budget is almost unspent.

Changes to the RTL
~~~~~~~~~~~~~~~~~~

We synthesized release 1.1's source for 800 ps on LVT and RVT cells only,
to see which paths call for an RTL change before any SLVT is spent (run
15, trial 2). Synthesis missed by 77 ps, and placement's repair closed the
block at +14.5 ps by taking 9.0% of the cells to SLVT. The tightest stages
were the solver's multipliers (14.5 ps, M0's operand register to its
carry-save rows), the lanes' target products (id, 25.2 ps) and raw
products (pr, 37.7 ps), and the accumulators (ac, 38.2 ps). Before repair,
after global placement, the noise stage (nz, -37.8 ps on ten full adders
into the saturation) and the solver's normalization (``norm_bits``,
-14.5 ps) were among the worst as well. The grade's RTL change is a patch
on release 1.1's source in ``fast/``, applied to a copy in
``build/npa_fast/src``. It keeps the 11-cycle stage plan and the
accumulate loop as released (enable, compressor and 24-bit adder in one
cycle).

The solver's multipliers take one more stage. The carry-save tree is cut
after its third level, where the path reaches about 560 ps of its 737 ps,
into four rows behind a stage clock gate of their own, and the operation
pipeline gains the matching stage for step, context, shift and merge flag.
Bits of those rows that are the same for every operand (the low bits of a
carry row, the top bits of a short row, the sign constant's bits) are not
registered: the multiplier follows the fixed bits through the three levels
at elaboration and registers the other 318 bits of both multipliers (of
which synthesis still finds two of M1's constant, through the way the
solver drives M1's operands). A register that holds a constant launches
paths that function mode never toggles, and the first layout with all 372
bits registered timed such a path 5.9 ps worse with scan_en held at 0
than with it free (run 16). Both multipliers take the
stage, so M1's rows still meet M0's merge in the same cycle. A step's
result is then written back at issue + 5 instead of issue + 4, and the same
context's next step still reads it at issue + 9, so no step waits. A solve
takes one cycle more (183 cycles at most).

Two solver steps take a register where their result is read at least two
cycles later. The normalization registers each context sum's top nine bits
and a flag for its lower fifteen bits being zero in cycle c + 1 of step 0,
and forms the magnitude's top bits from them in cycle c + 2 (a negative
sum's magnitude is the inverted top bits plus that flag, which was checked
over every 24-bit value). The shift is read at c + 7. The log-determinant's
sum is registered before its clamp and the result write, which lands one
cycle later but still before step 19 reads the word. These take 129 flops.

In each lane, the ideal signal leaves the id stage in carry-save form with
the sample already taken off, because sample - ((T + 32) >>> 6) equals
(64 * sample + 31 - T) >>> 6 for the target sum T. The second id cycle
then compresses three products, the shifted sample and a constant, and nz
finishes with one 10-bit add and the saturation, where it had a 16-bit sum
and an 11-bit subtraction before. This adds 6 flops a lane. Two other moves
were tried and dropped (run 15): a hand-built Booth multiplier for the
target products was slower than synthesis's, and Booth selects of the
noise registered in nz for the raw products drove about 36 loads each and
lost time after placement. With every change, the grade has 9,881
registers against release 1.1's 9,395.

Every change moves or adds registers, so no equivalence with release 1.1's
RTL applies. The testbench runs on the patched copy at the grade's clock,
the solver and datapath unit benches run on it, and the sign-off's rtl,
equiv and mutant checks take the grade's source. The turnaround is 1,237
cycles at LANES = 4 and 2,261 at LANES = 2 (release 1.1: 1,236 and 2,260).

Thresholds
~~~~~~~~~~

The grade's synthesis reads LVT, RVT and SLVT libraries and chooses a
threshold for each cell by its price, which counts the leakiest twin as
slightly larger, so SLVT goes only where time is short. Flops may be SLVT
too: the overlay takes the SLVT flops out of the excluded cells, and the
scan twin keeps the threshold of the flop that synthesis chose
(``SCAN_FLOP_VT`` empty, where the release maps every flop to its LVT
twin). The budget is 28% of the cells and is counted by unit after
synthesis and at every layout stage (``make fast-unit-vt``, which follows
each cell to the register or gate whose input cone it stands in). The
accumulate loop is meant to take most of it, since its path cannot be cut.

The order that the review asked for, RVT to LVT before SLVT, was tried
as well: synthesis on LVT and RVT with SLVT only from timing repair gave
+18.1 ps at 9.0% SLVT and a netlist 1.0% larger, against +27.3 ps at
13.3% with SLVT in synthesis (run 15, trials 6 and 5). The grade takes the
second for its margin. On the final layout (run 16) the SLVT share is
11.1%, and the accumulators hold more than half of it:

================  ======  ======  =============  =============
Unit              Cells   SLVT    SLVT of unit   SLVT of all
================  ======  ======  =============  =============
Accumulators      24,814  3,682   14.8%          6.0%
Lanes             9,845   1,339   13.6%          2.2%
Solver            15,114  1,287   8.5%           2.1%
Control           5,468   289     5.3%           0.5%
Front end         4,778   260     5.4%           0.4%
Clock and other   1,623   2       0.1%           0.0%
All               61,642  6,859   11.1%          limit 28%
================  ======  ======  =============  =============

Constraints and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has its own function-mode constraints
(``constraints/func_fast.sdc``), which differ from the release's only in
the two clock lines (800 ps, and 1,600 ps with its rising edge at 0 and
falling edge at 800 ps). The shift-mode constraints are shared. The
release's files stay byte for byte as they are, because their hand-off
copies are among the files that ``make release-compare`` checks. The views
copy the grade's file under the release's name, ``func.sdc``.

Floorplan, macros, pins, power grid, scan (eight chains within clock
branches), the copies of the distribution registers among their loads,
the clock trees and hold repair at FF to the 12 ps margin with the hold ECO
on extracted wires are the release flow's. The pins stand at release 1.1's
positions (``PIN_PLACES`` with the list of release 1.1's pins). The
floorplan check holds the released die and a starting utilization of 52.5
to 56.0%, since timing-driven synthesis grows the netlist; the grade starts
at 54.32%. Each new setting of the overlay (``SCAN_FLOP_VT``, the synthesis
thresholds, the excluded cells) defaults to the release's behaviour, and
releases 1.0 to 1.2 rebuild byte for byte (``make release-compare``).

Spare cells (release 1.4)
-------------------------

The engine goes to its next tape-out with spare cells, so that a later fix
can be made in the metal and via layers alone, with every base layer as
taped out. Release 1.1 has none. Its only ECO placed 333 new cells, which a
fabricated part cannot take. Release 1.4 is a new layout of release 1.1's
source with the same function, interface, clocks, latency, pins and
outline, built by the release flow in its own folder (``build/npa_spare``)
with an overlay of the release settings (``flow/spare.mk``). Groups of
spare cells are spread over the standard-cell area with their inputs tied
and their outputs open. Releases 1.0 to 1.3 keep building as they were.

The class of change served
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO can only use cells that already stand near the logic that
it changes, so the spares are sized for a class of change rather than for
any change:

* up to 30 gates and 8 flops within any 40 um window of the standard-cell
  area, and
* up to 60 gates and 16 flops within the register file or the solver's
  control, where a new register, its decode and its read-back are most
  likely.

A change of ECO 1's size (333 cells, 105 flops, 106 NOR2 and 52 AOI22 in
one 2,340 um2 window next to the accumulator array) is beyond any spare
budget. It would need about twelve times the spares of its window and new
base layers, and the specification leaves such a change to a new
tape-out.

Groups and their mix
~~~~~~~~~~~~~~~~~~~~

The mix follows the cells that ECO 1 needed: NOR2, AOI22, AND2 to AND4,
AO21, inverters and flops. Gates are RVT cells of the drives that the
release allows, and flops are the release's LVT scan flop.

=============  =================================  ===================================================
Group          Cells                              Why
=============  =================================  ===================================================
Logic          1 SDFHx1 (LVT)                     a new state bit anywhere, full scan kept
               2 NAND2x1, 2 NOR2x1                decode, enables, inversion of a condition
               1 AOI22x1                          hold-or-load of a new flop, 2:1 selection
               1 AO21x1                           OR-ing a new term into an existing net
               1 AND3x1                           three-way enables and decode
               1 XOR2x1                           compares and parity
               2 INVx1                            polarity, the flop's QN
               1 BUFx2                            a longer or heavier new net
               1 HB1xp67                          hold delay on a new short path
               TIEHIx1, TIELOx1                   the group's own ties
Register       4 SDFHx1 (LVT)                     a nibble of a new register
               4 AOI22x1                          each flop's hold-or-load
               2 NOR2x1, 1 AND4x1                 address decode of the new register
               1 INVx1                            write enable's inverse for the AOI22 pairs
               TIEHIx1, TIELOx1                   the group's own ties
=============  =================================  ===================================================

A logic group is 5.62 um of one row (1.52 um2), a register group 9.07 um
in two rows (2.45 um2). There is no spare clock gate: a new register holds
its value through its AOI22, since a clock gate with an open output would
be a tree cell without sinks.

Grid, reach and places
~~~~~~~~~~~~~~~~~~~~~~

Logic groups stand on a regular grid of 13.3 um over the core, skipping
macros with their halos, the pin channels and the copies of the
distribution registers. A 40 um window then spans at least three columns
and three rows of the grid (3 x 13.3 = 39.9 um), so nine groups, with nine
flops and 108 gates, away from the macros. A grid point is moved by up to a
third of the pitch to find a free place, and skipped where the placer left
the rows nearly empty (fewer than 100 cells of the design in the 20 um
square around it), as along parts of the core's edge. Where a cell of the
design is then farther than 20 um from every logic group, a group is added
at that cell. Register groups stand among the flops of the register file
(``u_regs``, 12 groups) and of the solver's control (the flops of
``u_solver`` outside its result and slot arrays and its multipliers, 12
groups), placed by k-means on those flops' places. A group's cells stand
side by side in one row (logic) or two (register), so an ECO net stays
short.

The reach that the grid gives is a target of its own, checked on the placed
and the final layout:

* every standard cell within 20 um (Manhattan, centre to centre) of a logic
  group's centre, and
* every flop within 30 um of a spare flop of its own clock.

Ties, flops and scan
~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to its own group's TIEHI or TIELO (a NAND2's and
an AND4's inputs high, the others low), so that every output is stable, and
every gate output is left open. An ECO cuts a tie in metal without
touching another group. Gates and tie cells are ``dont_touch`` through
every later stage, so no repair sizes, moves out or removes them.

A spare flop's D is tied low and its clock pin is an ungated sink of the
tree, so that an ECO that uses one adds no clock cell and changes no
balanced leaf. A logic group's flop takes clk_reg where most flops within
30 um are on clk_reg and clk_core elsewhere, and a register group takes the
clock of most of its unit's flops around it (clk_reg in the register file,
clk_core in the solver's control). Spare flops stay free for the tree
builder and repair, which may size them. They are stitched into the chains
like every other flop, so the part stays full scan after an ECO uses one,
and the chains keep the release's rule (the seven core chains within one
flop of each other). A spare flop's QN reaches only the next scan input,
which scan_en at 0 masks, so the spares are unobservable in function mode
and sign-off compares the netlist with the RTL as for the release.

Stage order
~~~~~~~~~~~

The spare stage (``flow/spare.tcl``) runs after the copies of the
distribution registers and before scan stitching, and its cells are
legalized with everything else in detailed placement. It finds rows,
macros, halos, pin channels, copies and flops by query, and writes the
spare list (``spares.rpt``, every cell with its place and the net of each
pin), which the census, the copies' proof and the rehearsal read. The
copies' proof on this level pairs the netlist after the spare stage with
the netlist before the copies given the same spares by script, so a spare
joined to a functional net is a difference. The census runs at every stage
from the spare stage on. It checks the same spare cells, masters (a spare
flop may change drive), places (gates and ties within 8 um of their listed
place, flops within 16 um, a group's gates together), tie nets, open
outputs and ``dont_touch``, and traces each spare flop's D to its tie, its
SE to scan_en, its clock to its port without a clock gate and its scan pins
to its chain neighbours, through buffers and delay cells.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spares are 104 logic groups and 24 register groups: 200 flops (48 on
clk_reg), 1,440 gates and 256 tie cells, 216.5 um2 or 2.55% of the cell
area (run 19). The floorplan check reads the floorplan, before any spare
exists, and keeps the release's bound of 52.5 to 53.5% (53.29% with
release 1.1's source). With the spares, utilization is 55.19% at the spare
stage and 55.43% after detailed placement.

The rehearsal
~~~~~~~~~~~~~

A script (``flow/spare_rehearsal.tcl``) maps two reference changes of the
class onto the free spares of the final layout, in memory and without
writing it, and times the new paths at SS and at FF with the new nets
estimated from their places:

* in the register file, a 16-bit register in the unused upper half of the
  interrupt-enable word, with its write enable decoded from the register
  port's write address, read-back selection OR-ed into the read data
  registers and a "register non-zero" status bit in the STATUS read (16
  flops, 57 gates), and
* in the accumulator array, an 8-bit register loaded from one
  accumulator's sum bits at the end of a pass, with an 8-input equality
  compare against the neighbouring accumulator OR-ed into an existing
  flop's input (8 flops, 24 gates, in a 40 um window).

Each cell of a change takes the nearest free spare of its function inside
the change's window, or a listed stand-in (an AOI22 and an inverter for a
missing AO21, NAND2, NAND2 and NOR2 for an AND4). The rehearsal fails when
a change does not fit its window, and when any 40 um window of the rows
holds fewer than 8 free flops or 30 free gates. Its self-test takes every
change twice and must fail for want of spares.

What stays
~~~~~~~~~~

The RTL, testbench, model, constraints, patches, settings and sign-off
configurations of releases 1.0 to 1.3 are not edited. Every new setting
defaults to no spares (``SPARE_PITCH`` empty), so the released layouts
rebuild byte for byte (``make release-compare``, release 1.3 against a
clean build of its release commit). The level signs off with the locked
limits of release 1.0 and 1.1 (clocks, port budgets, the released die) and
release 1.1's testbench and design description.

Metal-only ECO 2: interrupt acknowledge (release 1.5)
-----------------------------------------------------

Firmware that runs the engine from its interrupt has had no way to
acknowledge one cause. IRQ_STATUS was read-only, and CLEAR, which clears
it, also zeroes the six event counters, so a driver lost its counters at
every interrupt or had to poll. Release 1.5 makes IRQ_STATUS
write-one-to-clear bit by bit and raises ID's version to 3. The interface
document gives the behaviour and its cycle counts. The change is made on
release 1.4's routed layout in the metal and via layers only, from its spare
cells, so that a part built from release 1.4's base layers can take it.
Releases 1.0 to 1.4 keep building and signing off as they were.

The change in RTL
~~~~~~~~~~~~~~~~~

The patch (``eco/irq_ack/rtl.patch``) stands in a folder of its own, since
the release 1.1 copy applies every ``eco/*.patch`` and releases 1.2 to 1.4
build from that copy. Only this level's copy (``build/npa_metal/src``)
applies it, after ECO 1's patches. It was written so that its logic maps
onto the spare kinds, with no clock gate:

* The register file decodes a write of word 0x008 in its execute state. In
  core reset it answers SLVERR as before; otherwise OKAY, and with WSTRB[0]
  set it flips a new toggle, ``irq_ack_toggle``, which is cleared by the
  register reset like the command toggles.
* The bits to clear are not copied. They stay in the write data register,
  which no later write loads before its data phase, at least three clk_reg
  cycles after the response, while the core takes them 1.5 cycles after it.
* The core copies the toggle twice (``ack_sample``, ``ack_seen``) and turns
  its change into one registered pulse (``acknowledge``), held off in the
  commands' quiet time. The pulse clears the written bits in the same
  expression as CLEAR, so an event of a bit in the clear's cycle wins.
* ID's version field reads 3.

The change in spares
~~~~~~~~~~~~~~~~~~~~

Spare flops have only QN and no reset, so the RTL's registers become a
spare flop behind an inverter where their value is passed on, and their
reset terms become gates. The mapping (``eco/irq_ack/spares.txt``) lists
each gate and flop with its function and nets:

=======================  ====================================================  ===============
Part                     Logic                                                 Cells
=======================  ====================================================  ===============
Write decode, response   state 3, word 0x008, core out of reset; bit 1 of      8 gates
                         BRESP's D gated off
Toggle                   flips with WSTRB[0], cleared in register reset        3 gates, 1 flop
ID version 3             bit 8 of RDATA's D set for word 0 in state 4          6 gates
Core copy and pulse      two copies, change held off in the quiet time         4 gates, 3 flops
IRQ_STATUS               each bit's D gated with the pulse and its written     9 gates
                         bit, unless its event comes in the same cycle
=======================  ====================================================  ===============

Existing nets are found from flops' names, as in the rehearsal: ``qn:``
for a flop's output, ``d:`` for the net on its D, where the new gate goes
between that net and D. The rehearsal's format held one clock and one
window for a change, which cannot hold this change: the toggle is on
clk_reg in the register file and its copies are on clk_core in the core.
The format is therefore extended so that each flop names its own clock and
a net of the change is shared by the whole file. The core side can then
name the toggle's net before the stage has chosen its spare.

The mapping's own reading is not what makes it right. The final netlist is
proved equal to the patched RTL, synthesized again as the release was, by
sign-off's equivalence check.

On release 1.4's final layout the change takes 36 spares from 12 groups:
the 4 flops, and 32 gates, since one AND4 of the ID decode lies beyond the
logic reach and is taken as two NAND2 and a NOR2 (run 21). The toggle
takes a clk_reg flop of a register group, the copies and the pulse three
clk_core flops of the logic groups between the register file and the
control unit. One 40 um window holds 32 of the gates, within the register
file's class of 60.

The stage
~~~~~~~~~

``flow/eco_metal.tcl`` opens release 1.4's final database as make rebuilds
it (``build/npa_spare/6_final``), never a copy kept by hand, and writes
``build/npa_metal/8_eco``:

#. It reads the spare list of release 1.4 and finds each spare's state from
   its pins, so that a spare already used counts as taken.
#. For each cell of the mapping, the cell with the most placed neighbours
   first, it takes the free spare of the cell's kind (for a flop, of its
   clock) nearest to the mean place of the nets that the cell joins. Where
   that spare lies beyond the logic reach of 20 um, a listed stand-in whose
   spares all lie nearer takes its place (an AND4 as two NAND2 and a NOR2,
   an AO21 as an AOI22 and an inverter, and others).
#. It cuts the used pins from their group's tie nets, joins them to the
   change's nets, and sets ``dont_touch`` again on every tie net that it
   cut and on the used gates. Cutting a pin lifts ``dont_touch`` from a tie
   net that still ties the group's unused cells.
#. It times the change's endpoints at SS and FF on placement estimates of
   the touched nets, and gives an endpoint below the hold margin of 12 ps
   the nearest free delay cell. Slew and load are checked on the same
   estimates. A miss that free spares cannot close fails the stage.
#. It destroys the wires of every touched net and routes them again
   (incremental global routing, then detailed routing), then checks that
   every cell, fill included, has the master, place and orientation that it
   had, and writes the database, DEF, netlist, SPEF and GDS.

``make metal-trial`` runs the same mapping in memory only, one corner a
session, as the rehearsal does.

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It may change wires and vias on M1 to M7 and the connections of cells. It
may not add, remove, move or resize a cell, fill and tap cells included,
nor change the clock tree, the pins or the outline. Every used spare flop
is already a sink of the clock that its flop needs and a link of its scan
chain, so the tree and the chains do not change. Sign-off's ``[frozen]``
check holds the base layers, clock tree, ports, pins, pin order and
outline to release 1.4's final DEF with no exception, with goals of no cell
added, removed, moved or resized. A mask list compares the GDS layer by
layer with release 1.4's and fails on any change below M1.

The bound on rerouted nets is 300. ECO 1 rerouted 553 nets for 333 new
cells. This change is about a tenth of that size: about 36 spares, whose
pins touch about 40 existing nets and 20 tie nets besides their own. The
rest of the bound is left to neighbours that the router moves.

When the spares cannot take a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that the free spares cannot take (a kind missing within reach, a
path that spares alone cannot close) is not made with new cells: the stage
fails, the miss stands in ``signoff/pending`` with what ran short, and the
change would need new base layers.

Memory derivative (release 1.6)
-------------------------------

The next product built around the engine takes its memories from one
family, the kit's fakeram7 macros, which has no 256-word macro of 64 or
128 bits. The memory derivative builds the sample banks and the LLR store
of 256x32 slices and keeps the matrix store, which is already a fakeram7
macro. Function, clocks, ports, pin places, outline and every target are
release 1.5's, so the parent can take the derivative in place of release
1.5 without changing its floorplan, wiring or firmware. It is a new layout
from RTL, built by the release flow in ``build/npa_mem32`` with the
settings of ``flow/mem32.mk``; releases 1.0 to 1.5 keep building and
signing off as they are.

Memories
~~~~~~~~

==============  =================================  ===================================  ============
Store           Release 1.5                        Derivative                           Area (um2)
==============  =================================  ===================================  ============
Sample banks    4 fakeram_256x64, 16.72 x 42 um    8 fakeram7_256x32, 8.36 x 42 um,     2,809
                                                   two a bank (``u_slice0``, ``1``)
LLR store       1 fakeram_256x128, 16.72 x 84 um   4 fakeram7_256x32 (``u_slice0`` to   1,404
                                                   ``u_slice3``)
Matrix store    1 fakeram7_128x64, 16.72 x 21.6    unchanged (``u_mtx.u_macro``)        361
==============  =================================  ===================================  ============

The macro area (4,575 um2) and the starting utilization as release 1.0
counts it do not change. A slice has the timing tables of the macros that
it replaces (240 ps from clock to output at SS, the same setup and hold),
its 75 signal pins on one 42 um edge on M4, supply pins on M4 and
obstructions on M1 to M4. The block holds 13 macros in place of six.

Wrappers and slices
~~~~~~~~~~~~~~~~~~~

The wrappers ``mem32/npa_sram_256x64.sv`` and ``mem32/npa_sram_256x128.sv``
keep the module names and ports of the release's. Slice ``u_slice<k>``
holds bits [32k+31:32k] of the word, and all slices of a wrapper share the
enable, the write, the address and one clock, which ``u_clock_gate`` (the
project's clock-gate wrapper) gates with the enable. A word is read and
written in every slice at once, so the wrappers add no logic but the gate,
and the latency of 11 cycles and the turnaround of 1,236 cycles stay. The
gate's test enable is tied low. During scan shift it therefore follows the
enable as in function, which does no harm, as the slices hold nothing that
a test reads back.

The gate is there for power. The fakeram models charge 1.345 pJ on each
clock edge whatever ``ce_in`` (their clock pin's power has no ``when``
condition), about 3.0 mW a macro at 1.125 GHz. Release 1.5 clocks its six
macros every cycle; thirteen clocked so would add about 21 mW. Behind the
gate, a slice sees a clock edge only in a cycle with an access. The
enable's path now ends at the gate's enable pin as well as at ``ce_in``.

``build/npa_mem32/src`` holds the derivative's source: the release files
with ECO 1's patch and then ECO 2's, and the two wrappers, which
``flow/mem32_design.py`` puts in place of the release's in the copy's design
description together with the macros ``fakeram7_256x32`` and
``fakeram7_128x64``. ``rtl/models/fakeram7_256x32.v`` models the slice as
the other models do. ID reads 0x4E50_0304, release 1.5's.

Macro power and leakage
~~~~~~~~~~~~~~~~~~~~~~~

Static drop needs a power figure for each active macro. The specification
gives 1.5 mW for a 256x64 and 2.5 mW for a 256x128. The line through these
two 256-word macros is 0.5 mW a macro plus 15.6 uW a bit of word, which
gives a 256x32 slice 1.0 mW, a third more than its share of a 256x64's,
for the periphery that each slice repeats. The matrix store stays at 1.0
mW. The analysis then carries 13.0 mW of macros in place of 9.5 mW; the
locked limits of the derivative hold the two masters' figures.

The fakeram Liberty gives every macro the same leakage, 0.129 mW, so macro
leakage rises from 0.77 to 1.68 mW. This is an estimate of the model, not
of a silicon memory.

The sign-off's macro part of the workload power is the macros' Liberty
power plus the figures of the power table. On release 1.5 that is 19.00 mW
plus 9.5 mW, or 28.5 mW (run 22); on the derivative 20.02 mW plus 13.0 mW,
or 33.0 mW (run 25). The clock pins' share is about release 1.5's (18.32
against 18.19 mW, with the data pins), because each sample slice is
accessed in 51% of the workload's cycles and each LLR slice in 24%, as the
activity at their gated clock pins shows: 8 x 0.51 + 4 x 0.24 + 1 gives
6.04 macros clocked in an average cycle against six. The rest of the rise
is the power table (3.5 mW) and the leakage (0.9 mW).

Clock trees
~~~~~~~~~~~

The release's flow takes each macro's clock pin out of the tree and hangs
it on a leaf with a buffer of its own, aimed 40 ps before the flops' mean
arrival. A macro behind a clock gate of its own now stays in the tree with
its gate, which the tree builder balances as it does the flops behind every
other gate. The matrix store, on the ungated clock, is handled as before.
Hanging each gate on a leaf instead (trial 1 of run 24) put the slices 10
to 67 ps after the flops, a skew of 102 ps against the limit of 80 ps, and
their late clock cost 2,464 hold buffers at the hold ECO, against 1,433 on
release 1.4. With a larger gate and the taps ranked again by the delay
that the first choice showed (trials 2 to 4), reader A's even bank stayed
37 ps late, because the taps that arrive early enough lie on the trunk, 90
to 120 um from the gates. With the gates in the tree the slices arrive 25
to 33 ps before the flops' mean arrival at SS (run 25).

Floorplan
~~~~~~~~~

Outline, core, pins and edges are release 1.5's: a die of 196.182 x
130.680 um with a 2.16 um margin, every pin at its release 1.5 place. The
pin list moves the north pins with the LLR store's west edge and the east
pins with the matrix store. The derivative's LLR store stands elsewhere, so
its settings name the reference that the list shifts by (``PIN_REFERENCE``,
release 1.5's store x of 78.786 um and matrix store y of 54.576 um), and no
pin moves. Sign-off's ``[frozen]`` check compares the ports, pin shapes,
pin order and outline with release 1.5's final layout, read as a database
that carries release 1.5's macros.

A bank is two slices side by side with a halo, a pin channel and a halo
between them (8.36 + 5.4 + 8.36 = 22.12 um, against 16.72 um), the two banks
of a reader stacked, odd below even, reader A against the west edge and
reader B east of the sample channel. The LLR store is two such pairs
stacked against the north edge (22.12 x 86.16 um) under the LLR pin
window, and the matrix store stays against the east edge. The macro block
is 16.2 um wider than the release's.

The cell area of each region on release 1.4's placed layout (``make
spare-region-area``) set the sample channel and the gap to the LLR store:
both narrow from 21.6 to 17.28 um, so that the logic west and east of the
store keeps even density. The store then stands at x = 80.946 um,
2.16 um east of the release's. Free area leaves out the macros, their halos
and the pin channels.

==================  ==================  ===================  ===================  ======================
Region              Release 1.4 free    Release 1.4 cells    Derivative free      Derivative placed
==================  ==================  ===================  ===================  ======================
West of the store   5,807 um2           2,703 um2, 46.6%     5,151 um2, 52.5%     4,879 um2, 50.2%
Beneath the store   690 um2             371 um2, 53.8%       869 um2, 42.7%       869 um2, 54.9%
East of the store   11,592 um2          5,682 um2, 49.0%     10,633 um2, 53.4%    10,905 um2, 52.5%
Core                18,088 um2          8,756 um2, 48.4%     16,653 um2, 52.6%    16,653 um2, 51.9%
==================  ==================  ===================  ===================  ======================

The third column gives the derivative's free area with release 1.4's cells
in it, an estimate, for the first floorplan. The last gives the
derivative's own placed cells in the kept floorplan, where reader B's
slices face west (run 25, ``make mem32-region-area``).

The inner channels cut the rows into more segments, each with its end
taps, so starting utilization reads 53.49% with 5,195 taps (release 1.4:
53.29% with 3,272). The floorplan check holds it within 52.5 to 54.5%.

Facing and trials
~~~~~~~~~~~~~~~~~

Every trial was judged at placement with the floorplan and placed checks,
the congestion map, which names each slice's pin edge, and the picture
(run 24). With every slice's pins east, as the plan began, the placed
check's pin-side verdict failed on five to eight slices in each of four
channel splits (17.28/17.28, 17.28/21.6, 12.96/21.6 and the release's
21.6/21.6 um): the logic that reader B's and the LLR store's slices talk to
lay west of them. Reader B's write data come from the capture at the west
edge, its read data go to its aligner, which the placer keeps with the
lanes between the readers, and the LLR store's read data go west to the
lanes. Release 1.4's LLR macro has the same split: 126 of its 128 read
loads lie west of it, and it passed on the weight of its write side.
Slices standing back to back with their pins outward, which leaves no
inner channel, passed once in four trials and failed on the slices whose
read and write sides pull opposite ways.

The kept floorplan therefore faces reader B's slices and the LLR store's
west, toward their logic, and reader A's east, as the release's banks. It
passed every floorplan and placed verdict at three channel splits
(17.28/17.28, 16.2/18.36 and 18.36/16.2 um); the measured split of
17.28/17.28 um was kept (trial 14).

======  =============================================  ==================================================
Trial   Floorplan                                      Outcome
======  =============================================  ==================================================
1       plan's, all slices east, 17.28/17.28 um,       routed; clock skew 102 ps (limit 80), slices up
        each memory gate hung on a leaf                to 67 ps late, 2,464 hold buffers at the ECO
2-4     as 1, larger gate, taps ranked again           slices of the even banks 37 to 40 ps late,
                                                       skew 66 to 74 ps at the tree
5       as 1, gates left in the tree                   routed, skew 52 ps, 1,446 hold buffers, setup
                                                       +20.5 ps; pin side fails on 6 slices
6, 7    all east, 17.28/21.6 and 12.96/21.6 um         pin side fails on 6 and 5 slices
8-11    back to back, 12.96 um strip west of reader    one passes (but bank B past the west third),
        A, four channel splits                         three fail on 4 to 6 slices
12      all east, 21.6/21.6 um                         pin side fails on 8 slices
13      all east, 19.44/21.6 um, two spare groups a    spare stage stops: a cell in reader A's stack
        channel                                        gap lies beyond the reach of every group
14      A east, B and LLR west, 17.28/17.28 um         every verdict passes; kept
15, 16  as 14, 16.2/18.36 and 18.36/16.2 um            every verdict passes
======  =============================================  ==================================================

The pin-side verdict also counts the clock pin's net, which before the
trees are built reaches every flop and outweighs a macro's signal pins. A
check without it failed release 1.0's bank B in CI (its connected cells lie
west on average), so the releases' verdicts rest partly on that net, and
the verdict keeps it. A slice behind its gate has a clock net of one cell,
so the derivative's verdicts rest on the signal pins.

============================  ====  ===================  ====================
Macro                         Pins  Place (um)           Pin edge
============================  ====  ===================  ====================
u_smp_a_even.u_slice0, 1      east  2.16, 15.93; 66.34   inner channel; sample
                                                         channel
u_smp_a_odd.u_slice0, 1       east  2.16, 15.93; 22.18   as above
u_smp_b_even.u_slice0, 1      west  41.58, 55.35; 66.34  sample channel; inner
                                                         channel
u_smp_b_odd.u_slice0, 1       west  41.58, 55.35; 22.18  as above
u_llr.u_slice0, 1 (top)       west  80.95, 94.72; 86.50  LLR gap; inner channel
u_llr.u_slice2, 3             west  80.95, 94.72; 42.34  as above
u_mtx.u_macro                 west  177.30; 54.58        east logic
============================  ====  ===================  ====================

The kept floorplan's global route ends without overflow; the slices' pin
edges reach at most 56.7% of their tracks (``u_llr.u_slice2``), against
82.6% at release 1.4's tightest pin edge. The tightest window is the strip
above the LLR store where the north pins' wires come down (100.1% in one
2.28 um window, 92% of what detailed routing can fill).

Spare cells
~~~~~~~~~~~

The spare stage places release 1.4's mix, grid and register groups. A
5.6 um logic group does not fit a 3.24 um channel, and the grid's groups
stand about 22 um from a buffer at a slice's pins in an inner channel, past
the reach of 20 um. Each of the six inner channels therefore takes three
groups of the narrow kinds (a flop, NAND2, NOR2, inverter, buffer and delay
cell, with their ties), one in the middle and one a sixth of the channel's
length from each end. With two groups a channel (trial 13) a cell in reader
A's stack gap lay beyond the 20 um reach of every group. The final layout holds 92 logic
groups, 24 register groups and 18 channel groups, 206 flops and 1,386
gates, every spare free; every cell lies within 18.7 um of a logic or
channel group (run 25).

What the parent and firmware see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, pin shapes and places, pin order, outline, port budgets,
registers, ID, latency and turnaround are release 1.5's. The parent sees
thirteen memories inside in place of six, more power and leakage, and
timing views that move a little; the integration notes give the figures.

Power recovery (release 1.7)
----------------------------

Release 1.5 draws 42.79 mW on the workload at TT (run 22), and 28.50 mW of
it is the six memories: 18.22 mW at their clock and data pins, 0.77 mW of
leakage and the drop analysis's 9.5 mW, which sign-off adds. The fakeram
models charge 1.345 pJ on each clock edge, rising and falling, whatever
``ce_in``, so a memory clocked every cycle draws 3.03 mW at 1.125 GHz, and
release 1.5 clocks all six every cycle. Leakage cannot move much: 0.77 of
its 0.87 mW is the memories', about 0.10 mW the standard cells'. The power
recovery gates each memory's clock with its access enable and signs the
result off as release 1.7: release 1.5's function, interface, clocks,
latency, outline, pins and memories, in release 1.4's floorplan with its
spare cells, against a locked goal of at most 34.0 mW. It is a new layout
from RTL, built by the release flow in ``build/npa_lp`` with the settings
of ``flow/lp.mk``; releases 1.0 to 1.6 keep building and signing off as
they are.

Memories and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The access rates were measured on release 1.5's RTL before any layout
(run 27, ``make lp-access-rates``): a counter bound into each wrapper
counts the core edges with the enable high over the bench's workload.

============  ========  ====================  ==========================
Memory        Enabled   Clock pins, release   Clock pins, gated
                        1.5 (every cycle)     (expected from the rate)
============  ========  ====================  ==========================
Bank A even   50.9%     3.03 mW               1.54 mW
Bank A odd    50.9%     3.03 mW               1.54 mW
Bank B even   50.9%     3.03 mW               1.54 mW
Bank B odd    50.9%     3.03 mW               1.54 mW
LLR store     24.0%     3.03 mW               0.73 mW
Matrix store  3.6%      3.03 mW               0.11 mW
All six                 18.16 mW              7.00 mW
============  ========  ====================  ==========================

The saving is about 11.2 mW, which puts the workload near 31.6 mW before
the gates and their branches are counted; the goal then holds 2.4 mW,
less than one ungated memory, so all six are gated. The drop analysis
keeps its 9.5 mW, since each memory is still active in the cycles that it
is enabled and the drop is a worst cycle.

Wrappers and gates
~~~~~~~~~~~~~~~~~~

``lp/npa_sram_256x64.sv``, ``lp/npa_sram_256x128.sv`` and
``lp/npa_sram_128x64.sv`` keep the release's module names and ports. In
each, ``u_clock_gate`` (the project's clock-gate wrapper) clocks ``u_macro``
from ``clk`` and ``enable`` with its test enable tied low, and the macro's
``ce_in`` keeps the enable, so a gated edge that does arrive acts as in
release 1.5. The instances ``u_smp_a_even.u_macro`` to ``u_mtx.u_macro``
and their masters stay. ``build/npa_lp/src`` holds the level's source: the
release files with ECO 1's patch and then ECO 2's, then the three
wrappers, which ``flow/mem32_design.py`` names in the copy's design
description in place of the release's, with the release's three masters.
ID reads 0x4E50_0304, as release 1.5.

A memory that is not enabled holds its read data and contents, clocked or
not, so function, latency (11 cycles) and turnaround (1,236 cycles) stay.
Each enable comes from the unit's registers: the matrix store's is a flop
(``store_enable``), a sample bank's is two gates after flops
(``read_enable || (capture_write && !capture_odd)``) and the LLR store's
too (``read_enable || (port_valid && port_ready)``). The gate's latch is
open while the clock is low, so it takes an enable that settles within the
first half of the cycle after the launching edge; the gating checks below
time that. During scan shift the gates follow the enables as in function;
the memories hold nothing that a test reads back, as in release 1.5.

Clock trees and gating checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate and its memory stay in the clock tree, so the tree builder
balances the gated branch as it does the flops behind every other gate
(the memory derivative's trial 5, run 24). The placer puts each gate 1.8
to 6.5 um from its memory's clock pin, which the placed check holds to 10
um (``GATE_REACH``). The clock figures are taken over the sinks, the six
memory clock pins among them; a gate's clock pin is not a sink, and is
judged by its gating checks. On the final layout the memory pins arrive 23
to 36 ps before the flops' mean at SS (run 28).

The six gating checks (enable to the gate's enable pin) and the memories'
``ce_in`` paths cannot be judged at placement, where the clocks are ideal.
The stage report after the clock trees and on the final layout gives both
in a table of its own (``flow/report_timing.tcl``), and the sign-off times
them at SS with the rest. The worst on the final layout: gating setup
+418.3 ps, hold +75.1 ps; ``ce_in`` setup +412.2 ps, hold +24.7 ps
(run 28).

Floorplan and facing
~~~~~~~~~~~~~~~~~~~~

Outline, core, memory places, pins and spare settings are release 1.4's:
die 196.182 x 130.680 um, pins at release 1.5's places (release 1.4's, as
the metal-only ECO moved none). The floorplan check also holds each memory
at its release 1.4 place (``flow/lp_memory_places.txt``, written by
``flow/memory_places.py`` from release 1.4's final DEF), so the abstract's
obstructions stay. Starting utilization is 53.18%.

Behind its own gate a memory's clock net holds one cell, so the placed
check's pin-side verdict rests on the signal pins alone; run 24 had seen
bank B fail that way on release 1.0's placement. The first trial (run 28)
ran to the placed check with release 1.4's facings, and every verdict
passed: reader A's and reader B's banks face east with 139 to 151 connected
cells east of them, the LLR store east with 268, the matrix store west
with 139. No memory needed to face west, and the views show the LEF
unchanged (release 1.5 against release 1.7).

The spare stage places release 1.4's mix, grid and register groups; the
grid skips points in rows that the placer leaves empty and adds groups
where the reach needs them, so the final layout holds 102 logic groups (104
on release 1.4) and 24 register groups, 1,614 spares, all free, every cell
within 18.9 um of a logic group (run 28).

Other parts of the power
~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-power-parts`` splits the sign-off's workload power of release 1.5
and release 1.7 into the same parts (run 28 gives both). Each part of 0.5 mW
or more besides the memories' pins, and why it stays:

- Drop analysis's memory power, 9.5 mW: the locked power table, not a
  figure of the layout.
- Clock network, 4.28 mW (0.45 mW of it the clock gates): the tree that
  serves the 9,630 sinks; release 1.4's buffers, sizes and clusters, which
  hold the skew limit.
- Flops with their clock pins, 6.21 mW: 7,839 flops are behind clock gates
  already. The 1,587 ungated functional flops draw 2.12 mW; 833 of them
  (in release 1.5) load every cycle and have no enable to gate by, and the
  750 with an enable draw about 0.95 mW in all, of which a gate could save
  the clock-pin share. Gating them means either new gates in the release
  RTL of seven units, which the power recovery's source does not take, or
  gates inferred by synthesis, whose test enables the flow does not yet tie
  to ``scan_en``; neither was tried, and the part is listed as open. The 198
  spare flops (0.25 mW) stay clocked, as a metal-only change needs a
  clocked flop.
- Other cells, 3.58 mW: the datapath's logic at the workload's activity;
  no change that keeps function and latency was found to reduce it.

What the parent and firmware see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ports, pin shapes and places, pin order, outline, port budgets,
registers, ID, latency, turnaround and memory instances as release 1.5,
and less power: 31.41 mW on the workload against 42.79 mW (run 28). The
integration notes give the timing views' moves.

Port mends (releases 1.7.1, 1.6.1 and 1.3.1)
--------------------------------------------

Four faults at the ports lie in logic that every release shares (the
release notes, Port mends, give them with the releases that carry them).
Releases 1.7.1, 1.6.1 and 1.3.1 mend them in the three levels offered for
integration, the power recovery, the memory derivative and the speed grade,
by one patch, ``portfix/rtl.patch``, applied without fuzz to each level's
source after its own patches:

=====================  ====================================================
Unit                   Change
=====================  ====================================================
``npa_capture``        The arm pulse stands in the cycle after the engine
                       decides an ARM, in which ``npa_ctrl`` already takes
                       the window as not FULL. The beat of that cycle is
                       judged by an ARMED window with the count at zero, so
                       a marked beat there is beat 0.
``npa_mtx``            An access request that finds the engine holding the
                       store (SOLVE, OUTPUT, RESEND) is answered at once as
                       refused, with no store pins. The answer toggle
                       carries a flag, served or refused; a reset of either
                       domain answers an open request as refused and leaves
                       an answered one as it was.
``npa_regs``           STORE_WAIT answers from that flag (OKAY with the
                       data, or SLVERR with 0), not from the core's reset
                       flag as it stands when the toggle returns. A ready
                       stands for one cycle, and the valid registered at the
                       edge that ends it decides whether the handshake took
                       place: READ_EXECUTE drops a read whose ARVALID was
                       low there, and WRITE_COLLECT counts an address or
                       data as taken only in the cycle after such an edge,
                       so the write's latency is unchanged.
=====================  ====================================================

The mends add three flops (``access_done_error``, ``aw_check``,
``w_check``) and their logic. Each level is laid out again with its
release's settings in a folder of its own (``flow/lpfix.mk``,
``mem32fix.mk``, ``fastfix.mk``); the earlier releases' sources, layouts
and settings stay as they are. Release 1.7.1 needed three settings of its
own, each found at placement (run 31):

- A first netlist left reader B's odd bank's clock gate 21.8 um from its
  clock pin after global placement, against the placed check's 10 um. A
  step after scan stitching (``flow/place_gates.tcl``) now moves each
  memory's gate beside its clock pin, just outside the halo, before repair
  and detailed placement legalize it; the gates end 1.7 to 2.5 um away.
- Global placement left the port buffer of ``smp_data[3]`` 3.1 um inside
  reader A's even bank, where the spare stage found it out of reach of
  every logic group and no room for one within reach. A step before the
  spare stage (``flow/out_of_macros.tcl``) moves the 156 cells that stand
  over a memory or its halo to the nearest side inside the core, where
  detailed placement would put them; the stage then lays out release 1.7's
  102 logic and 24 register groups. Legalizing every cell before the spare
  stage was tried first and dropped, since the stage places its groups by
  the memories' keep-outs alone and the later legalization then moved spare
  flops up to 19 um.
- Synthesis of the mended source starts at 53.53% utilization, above
  release 1.7's bound of 53.5%; the level's bound is 54.0%.

The port bench (``tb/npa_port_tb.sv``) checks each fault cycle by cycle
and holds every store access to the fifth clk_reg edge after its
handshake; the locked bench passes unchanged on every mended copy.
