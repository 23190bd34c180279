# Patina-NPA function mode, times in ps and loads in fF

# clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
# clk_reg is divided from clk_core outside the block and rises with every
# other clk_core edge, so the two stay in one group and every crossing is timed.
create_clock -name clk_reg -period 1600 -waveform {0 800} [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan
# The layout flow sets ::scan_enable_free to leave scan_en unset, so that
# the shift paths get their hold repair too.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Shift is off in function mode.
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# clk_core: resets and scan
set_input_delay {*}$core -max 350 [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 350 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# clk_core: sample port, west
set_input_delay {*}$core -max 450 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_first smp_data[*]}]

# clk_core: LLR port, north
set_input_delay {*}$core -max 350 [get_ports {llr_valid llr_addr[*] llr_data[*] llr_iter_done}]
set_input_delay {*}$core -min 0 [get_ports {llr_valid llr_addr[*] llr_data[*] llr_iter_done}]
set_output_delay {*}$core -max 350 [get_ports llr_ready]
set_output_delay {*}$core -min 0 [get_ports llr_ready]

# clk_core: matrix output port, east
set_input_delay {*}$core -max 350 [get_ports mtx_ready]
set_input_delay {*}$core -min 0 [get_ports mtx_ready]
set_output_delay {*}$core -max 330 [get_ports {mtx_valid mtx_data[*] mtx_ctx[*] mtx_word mtx_last}]
set_output_delay {*}$core -min 0 [get_ports {mtx_valid mtx_data[*] mtx_ctx[*] mtx_word mtx_last}]

# clk_reg: reset and the register file's scan chain
set_input_delay {*}$reg -max 350 [get_ports {rst_reg_n scan_in[7]}]
set_input_delay {*}$reg -min 0 [get_ports {rst_reg_n scan_in[7]}]
set_output_delay {*}$reg -max 350 [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[7]}]

# clk_reg: AXI4-Lite and interrupt, south
set_input_delay {*}$reg -max 800 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$reg -min 0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$reg -max 800 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}$reg -min 0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
