Run 21: mapping trial of ECO 2 on release 1.4
=============================================

``make metal-trial`` mapped the interrupt acknowledge of
``eco/irq_ack/spares.txt`` onto the free spares of release 1.4's final
layout (``build/npa_spare/6_final``, rebuilt by make) in memory only, and
timed the new paths at SS and at FF, one corner a session, with the
layout's nets on release 1.4's SPEF and the 96 touched nets on placement
estimates. It ran on the working tree that became commits 36ec4ad and
a01ce99, in 4 s a corner.

The mapping
-----------

The change is 30 gates and 4 flops. All of them found a spare of their
kind within the logic reach but one AND4 (``id_read``), which the stage took
as two NAND2 and a NOR2 of a logic group nearer to its nets::

    spares listed 1640, free 1640
    spares taken 36 (AND3 5, AND4 7, AO21 1, FLOP 4, INV 4, NAND2 5, NOR2 8, XOR2 2), 3 of them in place of a missing function
    most used spares in one 40 um window: 4 flops and 32 gates, at 134.2 2.2 um
    nets of the change 36, nets touched 96, tie nets cut and held dont_touch again 22

The toggle took ``spare_rf04_flop3`` (clk_reg) in the register file, and
the core's two copies and pulse took ``spare_lg009_flop0``,
``spare_lg010_flop0`` and ``spare_lg021_flop0`` (clk_core) between the
register file and the control unit. The 36 spares come from 12 groups
(7 register groups, 5 logic groups). One 40 um window holds 32 of the
gates, above the class of 30 for any window and within the register file's
60.

New paths
---------

========================================  =================  =================
Endpoint                                  Setup at SS (ps)   Hold at FF (ps)
========================================  =================  =================
``u_regs.s_axi_rdata[8]`` (ID)            229.4              49.1
``u_regs.s_axi_bresp[1]``                 365.2              64.9
``u_ctrl.irq_status[0]``                  408.4              36.5
``u_ctrl.irq_status[1]``                  253.6              50.3
``u_ctrl.irq_status[2]``                  245.3              55.7
toggle (``spare_rf04_flop3``)             419.8              36.6
first copy (``spare_lg009_flop0``)        680.1              22.2
second copy (``spare_lg010_flop0``)       688.1              42.1
pulse (``spare_lg021_flop0``)             611.7              37.0
========================================  =================  =================

The worst setup path runs from ``u_ctrl.core_in_reset`` in the core
(162 um, 14 um) to bit 8 of the read data in the register file through
the ID decode. The worst hold is the toggle's first copy, a clk_reg to
clk_core path through one inverter. The rehearsal's estimate for its
register-file change on the same layout was +126.4 ps at SS and +32.8 ps
at FF (run 19); this change is smaller, and every endpoint has more
margin than that. The stage's hold margin is 12 ps, so no delay cell was
needed.
