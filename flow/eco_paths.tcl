# The ECO's new paths at one corner in one mode, on the extracted wires

source $::env(FLOW_DIR)/lib.tcl
set mode [setting MODE]
set corner [setting CORNERS]
load_stage [setting IN_DB] $mode
parasitics

set copies [get_cells {context_counts*}]
set counts [get_cells -hierarchical {u_datapath.u_accum.context_slice*.ac_count*}]
set read_data [get_cells {u_regs.s_axi_rdata* u_regs.s_axi_rresp* u_regs.s_axi_bresp*}]
set groups [list \
    count_to_copy [list -from $counts -to [get_pins -of_objects $copies -filter "name == D"]] \
    copy_to_read_data [list -from $copies -to $read_data] \
    scan_into_copies [list -to [get_pins -of_objects $copies -filter "name == SI"]] \
    gate_enable [list -to [get_pins {u_count_gate.u_icg/ENA}]] \
    solver_from_counts [list -from $counts -to [get_cells -hierarchical {u_solver.*}]]]

set report [open [setting OUT_FILE] w]
puts $report "# $mode at $corner: group, check, worst slack (ps), endpoint"
foreach {name selection} $groups {
    foreach check {max min} {
        set path [find_timing_paths {*}$selection -path_delay $check -group_path_count 1]
        if {![llength $path]} {
            error "no $check path in group $name"
        }
        set slack [expr {[get_property $path slack] * 1.0}]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "%-20s %-5s %8.1f  %s" $name [expr {$check eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
}
close $report
