# Insertion delay and skew of both clocks over every sink, macros included,
# at the corner that CORNERS names

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
parasitics
set corner [setting CORNERS]

proc plain_name {name} {
    string map {\\ {}} $name
}

set memory_pins {}
foreach inst [macros_of *] {
    lappend memory_pins [get_pins [plain_name [$inst getName]]/clk]
}

set report [open [setting STAGE_DIR]/clocks_$corner.rpt w]
puts $report "clock     sinks  memories  insertion_min_ps  insertion_mean_ps  insertion_max_ps  skew_ps  earliest -> latest"
foreach clock {clk_core clk_reg} {
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $memory_pins {
        if {[lsearch -exact [get_property [get_pins $pin] clocks] [get_clocks $clock]] >= 0 && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
    set memories 0
    set latest -1e30
    set earliest 1e30
    set total 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        if {$arrival > $latest} {
            set latest $arrival
            set late_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set early_pin [get_full_name $pin]
        }
        if {[string match */clk [get_full_name $pin]]} {
            incr memories
        }
    }
    set count [llength $sinks]
    puts $report [format "%-8s  %5d  %8d  %16.1f  %17.1f  %16.1f  %7.1f  %s -> %s" $clock $count $memories $earliest \
        [expr {$total / $count}] $latest [expr {$latest - $earliest}] [plain_name $early_pin] [plain_name $late_pin]]
    figure insertion_max_ps_${clock}_$corner [format %.1f $latest]
    figure skew_ps_${clock}_$corner [format %.1f [expr {$latest - $earliest}]]

    foreach pin $memory_pins {
        if {[lsearch -exact $sinks $pin] >= 0} {
            puts $report [format "  %-28s %.1f" [plain_name [get_full_name $pin]] [get_property $pin arrival_max_rise]]
        }
    }
}
close $report

set text [open [setting STAGE_DIR]/clocks_$corner.rpt]
puts [read $text]
close $text
