# The block as the parent reads it: the hand-off netlist and SPEF, the kit's
# LEF and Liberty of one corner, and one generated SDC file, with nothing of
# the flow's scripts

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Everything from here on must run without a warning.
puts "step constraints"
read_sdc $::env(SDC)
check_setup -verbose

set report [open $::env(REPORT) w]

# A driver without parasitics counts only where its net has a load.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set loaded 0
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)$} $line -> name]} {
        incr unannotated
        # An output left open has no net at all.
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && $net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
}
puts $report "figure unannotated_drivers $unannotated"
puts $report "figure unannotated_loaded_drivers $loaded"

puts $report "figure setup_wns_ps [format %.2f [worst_slack -max]]"
puts $report "figure hold_wns_ps [format %.2f [worst_slack -min]]"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $report [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
puts $report "done"
close $report
