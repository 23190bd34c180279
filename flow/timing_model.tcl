# Liberty view of the finished block at the one corner that CORNERS names

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

# The view is of function mode, where sign-off holds scan_en at 0.
set_case_analysis 0 [get_ports scan_en]
parasitics

set corner [setting CORNERS]
report_checks -path_delay min_max -corner $corner -digits 1

# Paths between the two clocks stay inside the view, so skew between the
# clock pins at the top comes off their slack: report it beside the view.
set crossings [open [setting CROSSINGS] w]
puts $crossings "from      to        setup_ps  hold_ps"
foreach {from to} {clk_core clk_reg clk_reg clk_core} {
    set setup [get_property [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -corner $corner] 0] slack]
    puts $crossings [format "%-8s  %-8s  %8.1f  %7.1f" $from $to $setup $hold]
}
close $crossings
write_timing_model -corner $corner -library_name [setting VIEW_NAME] -cell_name npa [setting OUT_FILE]
