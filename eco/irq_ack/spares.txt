# ECO 2, interrupt acknowledge: the change as spare cells of release 1.4
#
# Format, one statement a line, "#" to the end of a line is a comment:
#   gate NAME FUNCTION PIN=NET ...
#   flop NAME CLOCK D=NET QN=NET
#   repeat VAR FIRST LAST ... end  the lines between, with <expression> of VAR
#   alternative FUNCTION CELLS     cells that stand in for FUNCTION, split by ";"
# A NET is a net of the change by its name, shared by the whole file, high
# or low (the ties of the spare's own group), or an existing net found from
# a flop's name up to its "$" suffix:
#   qn:FLOP    the flop's output, the inverse of its value
#   true:FLOP  the flop's value, from an existing inverter on its output
#   d:FLOP     the net on the flop's D; as an output, the cell goes between
#              that net and D
# A flop of the change takes a spare flop whose clock is CLOCK. Spare flops
# have only QN, so a flop's value is passed on through an inverter.

alternative AND3  AND4 A=A B=B C=C D=high Y=Y
alternative AND3  NAND2 A=A B=B Y=&ab ; NOR2 A=&ab B=&c Y=Y ; INV A=C Y=&c
alternative AND4  NAND2 A=A B=B Y=&ab ; NAND2 A=C B=D Y=&cd ; NOR2 A=&ab B=&cd Y=Y
alternative AO21  AOI22 A1=A1 A2=A2 B1=B B2=high Y=&n ; INV A=&n Y=Y
alternative NAND2 AOI22 A1=A A2=B B1=low B2=low Y=Y
alternative XOR2  NAND2 A=A B=B Y=&n ; NAND2 A=A B=&n Y=&a ; NAND2 A=&n B=B Y=&b ; NAND2 A=&a B=&b Y=Y
alternative INV   NOR2 A=A B=low Y=Y
alternative INV   NAND2 A=A B=high Y=Y

# Register file, clk_reg
# A write to IRQ_STATUS (word 0x008) in WRITE_EXECUTE (state 3) while the
# core is out of reset: answered OKAY, and with WSTRB[0] it flips the
# acknowledge toggle.
gate execute        NOR2  A=qn:u_regs.state[0] B=qn:u_regs.state[1] Y=execute
gate address_bit5   INV   A=qn:u_regs.write_address[5] Y=address_bit5
gate address_low    AND4  A=qn:u_regs.write_address[2] B=qn:u_regs.write_address[3] C=qn:u_regs.write_address[4] D=qn:u_regs.write_address[6] Y=address_low
gate address_high   AND4  A=qn:u_regs.write_address[7] B=qn:u_regs.write_address[8] C=qn:u_regs.write_address[9] D=qn:u_regs.write_address[10] Y=address_high
gate address_top    AND4  A=qn:u_regs.write_address[11] B=qn:u_regs.state[2] C=qn:u_ctrl.core_in_reset D=address_bit5 Y=address_top
gate status_write   AND4  A=address_low B=address_high C=address_top D=execute Y=status_write
gate status_write_n INV   A=status_write Y=status_write_n

# response: OKAY in place of SLVERR
gate response       AND3  A=d:u_regs.s_axi_bresp[1] B=status_write_n C=high Y=d:u_regs.s_axi_bresp[1]

# acknowledge toggle, cleared by the register reset
gate acknowledge    NOR2  A=status_write_n B=qn:u_regs.write_strobes[0] Y=acknowledge
gate toggle_same    XOR2  A=toggle_n B=acknowledge Y=toggle_same
gate toggle_next    NOR2  A=toggle_same B=qn:u_regs.u_reset.reset_n Y=toggle_next
flop toggle         clk_reg D=toggle_next QN=toggle_n

# ID version 3: bit 8 of the read data for word 0x000 in READ_EXECUTE (state 4)
gate id_low         AND4  A=qn:u_regs.read_address[2] B=qn:u_regs.read_address[3] C=qn:u_regs.read_address[4] D=qn:u_regs.read_address[5] Y=id_low
gate id_high        AND4  A=qn:u_regs.read_address[6] B=qn:u_regs.read_address[7] C=qn:u_regs.read_address[8] D=qn:u_regs.read_address[9] Y=id_high
gate id_top         AND4  A=qn:u_regs.read_address[10] B=qn:u_regs.read_address[11] C=qn:u_regs.state[0] D=qn:u_regs.state[1] Y=id_top
gate id_state       NOR2  A=qn:u_regs.state[2] B=qn:u_regs.u_reset.reset_n Y=id_state
gate id_read        AND4  A=id_low B=id_high C=id_top D=id_state Y=id_read
gate version        AO21  A1=id_read A2=high B=d:u_regs.s_axi_rdata[8] Y=d:u_regs.s_axi_rdata[8]

# Core, clk_core
# The toggle is copied twice and its change makes one pulse, held off in the
# commands' quiet time.
gate toggle_value   INV   A=toggle_n Y=toggle_value
flop sample         clk_core D=toggle_value QN=sample_n
gate sample_value   INV   A=sample_n Y=sample_value
flop seen           clk_core D=sample_value QN=seen_n
gate change         XOR2  A=sample_n B=seen_n Y=change
gate pulse_next     AND3  A=change B=qn:u_ctrl.toggle_quiet C=high Y=pulse_next
flop pulse          clk_core D=pulse_next QN=pulse_n

# IRQ_STATUS bits: the bits written as 1 cleared, unless the bit's event
# comes in the same cycle. The data register holds the written bits until
# the next write's data phase, long after the pulse.
repeat i 0 2
gate clear<i>       NOR2  A=pulse_n B=qn:u_regs.write_data[<i>] Y=clear<i>
gate keep<i>        NAND2 A=clear<i> B=qn:u_ctrl.event_irq[<i>] Y=keep<i>
gate status<i>      AND3  A=d:u_ctrl.irq_status[<i>] B=keep<i> C=high Y=d:u_ctrl.irq_status[<i>]
end
