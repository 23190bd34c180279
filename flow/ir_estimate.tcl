# Static drop on VDD of a placed layout, fed over its M9 supply pins

source $::env(FLOW_DIR)/lib.tcl
set ::env(CORNERS) slow
load_stage [setting IN_DB]
estimate_parasitics -placement

# Cell power from propagated activity; the memories draw their own share at
# their clock pins, which this estimate leaves out, so it serves to compare
# layouts rather than as the sign-off figure.
set_power_activity -input -activity 0.1
report_power -corner slow

set folder [setting STAGE_DIR]
analyze_power_grid -net VDD -corner slow -voltage_file $folder/ir_vdd.csv
# The pins sit at the supply, so the highest node gives it.
set highest 0
set lowest 1e9
set file [open $folder/ir_vdd.csv]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
        error "unread line in the voltage file: $line"
    }
    set highest [expr {max($highest, $volts)}]
    if {$volts < $lowest} {
        set lowest $volts
        set worst [lrange $fields 0 4]
    }
}
close $file
puts "worst node: [join $worst ,]"
figure ir_estimate_mv [format %.2f [expr {1000 * ($highest - $lowest)}]]
figure ir_estimate_pct [format %.3f [expr {100 * ($highest - $lowest) / $highest}]]
