Patina-NPA interface
====================

This document gives what is seen at the ports and registers of ``npa``,
fully enough to verify the block from. The function behind it is in the
specification (Patina-NPA specification).

It gives the ports as releases 1.3.1, 1.6.1 and 1.7.1 have them, each
register change marked by the release that made it. Every other release
differs at four points of the sample port and the AXI slave, which the
release notes list (Port mends).

Edges are rising edges of the named clock. "Sampled at edge t" means the
value held just before edge t. A level given from edge t is the value
sampled at edge t and at every later edge. Every input is registered at the
port, and every output comes from a register.

Ports
-----

=====================  ===  ======  ========  ==========================================
Port                   Dir  Width   Clock     Function
=====================  ===  ======  ========  ==========================================
clk_core               in   1                 Core clock, 888.88 ps
clk_reg                in   1                 Register clock, 1,777.76 ps, rising with
                                              every other clk_core rising edge
rst_core_n             in   1       clk_core  Core reset, active low, synchronous
rst_reg_n              in   1       clk_reg   Register reset, active low, synchronous
smp_valid              in   1       clk_core  Sample beat
smp_first              in   1       clk_core  Beat is the first of a training window
smp_data               in   64      clk_core  Reader A in [31:0], reader B in [63:32],
                                              earliest sample in the low byte of each
llr_valid              in   1       clk_core  LLR write request
llr_ready              out  1       clk_core  LLR write accepted when both are high
llr_addr               in   8       clk_core  LLR word address
llr_data               in   128     clk_core  LLR of bit 16w+i in byte i
llr_iter_done          in   1       clk_core  End of a decoder iteration, one event
                                              per edge at which it is high
mtx_valid              out  1       clk_core  Matrix beat valid
mtx_ready              in   1       clk_core  Detector accepts the beat
mtx_data               out  64      clk_core  Matrix word
mtx_ctx                out  3       clk_core  Context of the word
mtx_word               out  1       clk_core  0 predictor, 1 inverse covariance and
                                              log-determinant
mtx_last               out  1       clk_core  Last beat of a set
s_axi_awvalid          in   1       clk_reg   Write address valid
s_axi_awready          out  1       clk_reg   Write address ready
s_axi_awaddr           in   12      clk_reg   Byte address, bits [1:0] ignored
s_axi_wvalid           in   1       clk_reg   Write data valid
s_axi_wready           out  1       clk_reg   Write data ready
s_axi_wdata            in   32      clk_reg   Write data
s_axi_wstrb            in   4       clk_reg   Byte strobes
s_axi_bvalid           out  1       clk_reg   Write response valid
s_axi_bready           in   1       clk_reg   Write response ready
s_axi_bresp            out  2       clk_reg   0 OKAY, 2 SLVERR, 3 DECERR
s_axi_arvalid          in   1       clk_reg   Read address valid
s_axi_arready          out  1       clk_reg   Read address ready
s_axi_araddr           in   12      clk_reg   Byte address, bits [1:0] ignored
s_axi_rvalid           out  1       clk_reg   Read data valid
s_axi_rready           in   1       clk_reg   Read data ready
s_axi_rdata            out  32      clk_reg   Read data
s_axi_rresp            out  2       clk_reg   0 OKAY, 2 SLVERR, 3 DECERR
irq                    out  1       clk_reg   Interrupt, active high
scan_en                in   1                 Scan shift enable, 0 in function
scan_in                in   8                 Scan chain inputs
scan_out               out  8                 Scan chain outputs
=====================  ===  ======  ========  ==========================================

Sample port
-----------

A beat is an edge at which ``smp_valid`` is sampled high. There is no ready:
the port takes every beat. Beats are written to the sample memories only
while the window is CAPTURING, or when the window is ARMED and the beat has
``smp_first`` high; that beat is beat 0 of the window. Every other beat is
refused and counts once in BEAT_REFUSED. After beat 1,023 the window is FULL.
A beat decided in the cycle in which an ARM is decided is judged by the
window before the ARM; one decided in the next cycle is judged by the ARMED
window that the ARM makes, so with ``smp_first`` it is beat 0.

LLR port
--------

A write transfers at an edge at which ``llr_valid`` and ``llr_ready`` are both
high, and stores ``llr_data`` at word ``llr_addr``. The LLR memory keeps its
contents through both resets.

``llr_iter_done`` sampled high at edge t is one iteration-done event. The
engine decides at edge t+1 what to do with it (the table below). If it is
accepted or held, ``llr_ready`` is low from edge t+2 until the pass has read
its last LLR word. Writes that transfer at edges t and t+1 belong to the
window of that pass. If it is dropped, ``llr_ready`` is unchanged.

A core reset also holds ``llr_ready`` low (see Resets).

Matrix output port
------------------

A beat transfers at an edge at which ``mtx_valid`` and ``mtx_ready`` are both
high. While ``mtx_valid`` is high and the beat has not transferred,
``mtx_data``, ``mtx_ctx``, ``mtx_word`` and ``mtx_last`` hold. A set is 16
beats in the order context 0 word 0, context 0 word 1, context 1 word 0, and
so on to context 7 word 1, which has ``mtx_last`` high. Word layouts are in
the specification (Solver, output words). A new set and a resent set look
the same at the port.

Iteration-done, arm and commands
--------------------------------

Window states are EMPTY, ARMED, CAPTURING and FULL; engine states are IDLE,
PASS, SOLVE, OUTPUT and RESEND. The engine decides each iteration-done by
the state in the cycle that it is decided:

=======================  ===============  ===================================
Window                   Engine           Outcome of an iteration-done
=======================  ===============  ===================================
EMPTY, ARMED, CAPTURING  any              Dropped, DONE_DROPPED + 1
FULL                     IDLE             Pass starts
FULL                     PASS             Dropped, DONE_DROPPED + 1
FULL                     SOLVE, OUTPUT,   Held if none is held, else dropped
                         RESEND           (DONE_DROPPED + 1)
=======================  ===============  ===================================

A held iteration-done starts its pass once the set (and any resend that a
held command causes) has gone out, if the window is still FULL. The window
cannot leave FULL meanwhile, because an ARM is refused while an
iteration-done is held.

Commands are written to CMD (below) and reach the core as one pulse each.
A command is decided at the third clk_core edge after the clk_reg edge at
which BVALID of its CMD write rises.

==========  ========================================  ====================================
Command     Accepted                                  Refused (counted)
==========  ========================================  ====================================
ARM         Engine not in PASS, no iteration-done     In PASS, with an iteration-done
            held, and none accepted or held in the    held, or in the cycle that an
            same cycle; the window becomes ARMED      iteration-done is accepted or held
ROLLBACK    IDLE: swap and resend if PREV is valid;   PREV not valid, unless held
            held if an iteration-done starts a pass   (CMD_REFUSED)
            in the same cycle
RESTORE     IDLE: PREV = CUR, CUR = R0, resend;
            held if an iteration-done starts a pass
            in the same cycle
ROLLBACK,   PASS, SOLVE, OUTPUT, RESEND: held one     A second one while one is held, or
RESTORE     deep and applied after the last beat      one decided in the cycle in which
                                                      the held one is applied
                                                      (CMD_REFUSED)
CLEAR       Always: counters and IRQ_STATUS to 0
==========  ========================================  ====================================

An ARM refused in the cycle of an iteration-done counts in ARM_REFUSED; the
iteration-done goes ahead. When a held command is applied, a ROLLBACK with no
valid PREV is refused then. A hardware event and a CLEAR in the same core
cycle leave the event counted.

Matrix store access
-------------------

The engine holds the store during SOLVE, OUTPUT and RESEND: the solver
reads the current set's 16 words at the start of each solve and writes the
new set into scratch while it sends, and a resend reads the current set. An
AXI store access (a read of MTX or a write of a high half) is served while
the engine is in IDLE or PASS, and refused with SLVERR while the engine
holds the store, so it never meets the engine's own reads and writes. A
write served before a solve starts is in the words that the solve reads.
Either way the access is answered by the fifth clk_reg edge after its
handshake (for a write, the later of its address and data handshakes):
RVALID or BVALID is high from that edge at the latest, whatever
``mtx_ready`` does.

Resets
------

Each reset is registered at the port and again in each unit, so the logic
is in reset from the second edge at which the reset port is sampled low
until the second edge at which it is sampled high. A reset port sampled low
at only one edge resets its domain in full. An input sampled before the
third edge at which the reset port is sampled high may be lost. The matrix
store keeps its contents through both resets.

Core reset alone: the pass, solve, output and resend stop. ``mtx_valid`` and
``llr_ready`` are low from the second edge after the logic enters reset. An
LLR write or a matrix beat that transfers before then is complete. A set cut
short never shows ``mtx_last``. The window becomes EMPTY, CUR = R0,
PREV = R0 not valid, held requests are cleared and the counters, LATENCY,
TURNAROUND, FAIL_MASK, CTX_COUNT0 to CTX_COUNT7 and IRQ_STATUS read 0. The
register file keeps its values. A CMD write or a store access while the core
is in reset ends with SLVERR and has no effect; so does an IRQ_STATUS write
while the core is in reset (from release 1.5). A store access that the core
has not served when its reset arrives ends with SLVERR and has no effect;
one that it served before ends with OKAY and took effect. ``llr_ready`` is high again from the second edge
after the logic leaves reset.

Register reset alone: every AXI ready is low and every AXI valid is low
while the register file is in reset, and the register file returns to its
reset values. The core carries on; a pass in flight finishes on its shadow
copy. FAIL_MASK and CTX_COUNT0 to CTX_COUNT7 keep their values. The first
AXI access after the reset is served normally.

Neither reset makes a command, nor (from release 1.5) an acknowledge of
IRQ_STATUS.

AXI4-Lite
---------

The slave serves one access at a time. A write needs its address and data,
which may arrive in either order or together; the response follows on B.
A read address is answered on R. An address or data is taken only when its
valid is high at the edge at which its ready is sampled high; a master that
drops the valid there, as it does on entering reset, gets no response.
When a read and a write are both waiting, the write is served first. Responses:

=======  ===============================================================
Code     When
=======  ===============================================================
OKAY     Every other access
SLVERR   A write to a read-only register; an OFFSET write that would put
         either offset outside -16 to +16; a store-window write whose strobes
         are not all set; a CMD write with more than one command bit; a
         CMD write, an IRQ_STATUS write (from release 1.5) or a store
         access while the core is in reset; a store access while the
         engine holds the store (SOLVE, OUTPUT, RESEND)
DECERR   An address outside the map below
=======  ===============================================================

A write that ends in SLVERR or DECERR changes nothing. A read that ends in
DECERR or SLVERR returns 0. Strobes select bytes for the RW registers.

Core reset takes precedence over every OKAY case of a CMD write and of an
IRQ_STATUS write: while the core is in reset, each such write ends with
SLVERR and changes nothing, whatever its data and strobes, an empty CMD
write (no bit set, or byte 0 not strobed) included.

Registers
---------

=======  ============  ======  =====================================================
Offset   Name          Access  Fields (reset value 0 unless stated)
=======  ============  ======  =====================================================
0x000    ID            RO      [31:16] 0x4E50, [15:8] version 3 (2 in releases
                               1.1 to 1.4, 1 before release 1.1), [7:0] LANES
0x004    CMD           WO      [0] ARM, [1] ROLLBACK, [2] RESTORE, [3] CLEAR; reads 0
0x008    STATUS        RO      [1:0] window (0 EMPTY, 1 ARMED, 2 CAPTURING, 3 FULL),
                               [4:2] engine (0 IDLE, 1 PASS, 2 SOLVE, 3 OUTPUT,
                               4 RESEND), [5] iteration-done held, [6] command held,
                               [9:8] CUR, [11:10] PREV, [12] PREV valid,
                               [13] core in reset, [23:16] FAIL_MASK
0x00C    OFFSET        RW      [5:0] d_A, [13:8] d_B, signed
0x010    TAP_A         RW      [7:0] t_A,0, [15:8] t_A,1, [23:16] t_A,2, signed
0x014    TAP_B         RW      [7:0] t_B,0, [15:8] t_B,1, [23:16] t_B,2, signed
0x018    MIN_COUNT     RW      [12:0], reset value 16
0x01C    IRQ_ENABLE    RW      [2:0]
0x020    IRQ_STATUS    RW1C    [0] set out, [1] context failed, [2] request refused
                               or dropped; cleared by CLEAR, and bit by bit by
                               a write of 1 (from release 1.5; RO before it)
0x024    LATENCY       RO      [7:0] of the last pass
0x028    TURNAROUND    RO      [15:0] of the last new set, saturating
0x030    BEAT_REFUSED  RO      [15:0], saturating
0x034    ARM_REFUSED   RO      [15:0], saturating
0x038    DONE_DROPPED  RO      [15:0], saturating
0x03C    CMD_REFUSED   RO      [15:0], saturating
0x040    SAT_COUNT     RO      [15:0], saturating
0x044    SET_COUNT     RO      [15:0], sets sent (new and resent), saturating
0x080-   CTX_COUNT0-   RO      [12:0] N_c of the last solve, c = (offset - 0x080) / 4;
0x09C    CTX_COUNT7            from release 1.1
0x400-   MTX           RW      Store word addr[9:3]: addr[2] = 0 is bits [31:0],
0x7FF                          1 is bits [63:32]
=======  ============  ======  =====================================================

Bits that the table does not list read 0 and ignore writes. Every other
offset answers DECERR. Status and counters live on the core side and read
their value at the clk_reg edge that samples them. A counter and its
IRQ_STATUS bit change at most two clk_core edges after the edge that
decides their event.

OFFSET, TAP_A, TAP_B and MIN_COUNT are copied to the core at each pass start.

CTX_COUNT0 to CTX_COUNT7 (from release 1.1): CTX_COUNTc holds N_c, the
number of positions of context c that the last solve used, the same count
that MIN_COUNT is compared with. All eight are loaded at the core edge at
which the solve ends, the edge that loads FAIL_MASK, so both describe the
same pass. They then hold until the next solve ends, whatever passes,
iteration-dones (held or dropped), ROLLBACK, RESTORE or CLEAR commands come
between. N_c is at most 4,092. A core reset clears them to 0. A read while
the core is in reset returns 0 with OKAY, as the counters do, and STATUS
reads 0x0000_2000. A register reset alone leaves them. A write to
any of them is refused with SLVERR and changes nothing. Offsets 0x0A0 to
0x3FC still answer DECERR.

For example, firmware that answers the interrupt of a set with context 5
failed reads STATUS (FAIL_MASK bit 5 set) and CTX_COUNT5. If N_5 is below
MIN_COUNT the context failed on its count, not on its matrix, and the next
window should be longer or MIN_COUNT lower.

CMD: the bit written as 1 issues that command. A write with no bit set is
answered OKAY and does nothing; a write with more than one of bits [3:0]
set is refused with SLVERR. While the core is in reset every CMD write,
an empty one too, is refused with SLVERR.

IRQ_STATUS (from release 1.5) is write-one-to-clear. A write with WSTRB[0]
set clears each of bits [2:0] written as 1 and is answered OKAY. Bits
written as 0, bits [31:3], and a write with WSTRB[0] clear change nothing
and are answered OKAY. CLEAR still clears every bit and the six event
counters; a write to IRQ_STATUS leaves the counters as they are. While the
core is in reset a write to IRQ_STATUS is refused with SLVERR and changes
nothing, whatever its data and strobes.

The acknowledge reaches the core as one pulse per write, the way a command
does, and it is suppressed in the same quiet time around a reset of either
domain. Let E be the clk_reg edge at which BVALID of the write rises:

- The bits written as 1 are cleared at the third clk_core edge after E
  (1.5 clk_reg cycles after E). An event of a bit that sets the bit at that
  same edge leaves it set, as an event does against CLEAR. Bit 0's event
  sets it at the second clk_core edge after the edge at which the last
  beat of a set transfers.
- IRQ_STATUS as read is sampled at the clk_reg edge that raises RVALID.
  From the second clk_reg edge after E on it shows the clear. A read whose
  address is accepted after the write's response raises RVALID no earlier
  than the fourth clk_reg edge after E, so it always sees the bits cleared,
  unless a new event has set them again.
- ``irq`` is registered on clk_reg from IRQ_STATUS and IRQ_ENABLE; when the
  write leaves no enabled bit set, ``irq`` is low from the third clk_reg
  edge after E.
- An acknowledge whose BVALID has risen takes effect, even when the
  register file enters reset at that same edge; a write that had not
  reached its response when the register file entered reset is lost with
  it, as any access is.

MTX: a write to a low half (addr[2] = 0) is staged in the register file and
answered OKAY at once. A write to a high half writes the whole 64-bit word,
the staged low half below the written high half, and is answered when the
store has taken it. A low-half write is staged and answered OKAY while the
core is in reset too. One staging register serves every word, and a
register reset clears it. A read returns the addressed half of the stored
word.
Region r occupies words 32r to 32r+31, and context c's word w is 32r + 2c + w.

Interrupt: ``irq`` is high when IRQ_STATUS and IRQ_ENABLE share a set bit
(registered on clk_reg).
Bit 0 is set when the last beat of any set goes out, bit 1 when a solve ends
with a failed context, and bit 2 on every refusal or drop, whether or not
its counter is saturated.

Latency and turnaround
----------------------

LATENCY counts, for each pass, the cycles from the cycle in which the first
sample-memory read of the pass is presented to the cycle in which the
accumulators take the first update of the pass, both included. The stage
plan gives 11.

TURNAROUND counts, for each new set, the edges from the edge at which its
iteration-done was sampled to the edge at which its last beat transferred.
With ``mtx_ready`` held high and an iteration-done accepted in IDLE, the
testbench sees the same number between the two port events.

Reading the block's figures
---------------------------

The testbench prints ``FIGURE latency_cycles`` from LATENCY and
``FIGURE turnaround_cycles`` from the port events, and checks that
TURNAROUND agrees.
