# Constraints of one mode for the parent, with the port budgets counted from
# the clock edge at the block's pins, at the one corner that CORNERS names

source $::env(FLOW_DIR)/lib.tcl
set mode [setting MODE]
set corner [setting CORNERS]
set source_sdc [setting SDC_[string toupper $mode]]

read_physical
read_libraries
read_db [setting IN_DB]

# The extracted wires go in before the constraints, so that the budgets
# count from the finished tree, as at sign-off. Sign-off also holds scan_en
# in each mode, so ::scan_enable_free stays unset.
parasitics
set ::clock_tree_built 1
read_sdc $source_sdc

# mean clock arrival at the registers
# The sinks are those of sign-off's helper: rising-edge registers, without
# the memories, clock gates and dividers. Early and late are kept apart,
# since the timer launches a -max input budget at the late arrival of the
# helper's register and a -min one at its early arrival.
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no register of $clock has a clock arrival"
    }
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]

    # The helper's mean is the midpoint of early and late.
    set helper [mean_clock_arrival $clock]
    if {abs(($early + $late) / 2 - $helper) > 0.05} {
        error "mean arrival of $clock: [format %.2f [expr {($early + $late) / 2}]] ps here, [format %.2f $helper] ps from the helper"
    }
    dict set arrivals $clock [list $early $late $count]

    # The flow's budgets count from the one register that the helper picks,
    # whose arrivals lie a little off these means.
    set reference [lindex [at_mean_arrival $clock] end]
    figure reference_early_ps_$clock [format %.2f [expr {[get_property $reference arrival_min_rise] - $early}]]
    figure reference_late_ps_$clock [format %.2f [expr {[get_property $reference arrival_max_rise] - $late}]]
    figure arrival_early_ps_$clock [format %.2f $early]
    figure arrival_late_ps_$clock [format %.2f $late]
    figure arrival_mean_ps_$clock [format %.2f $helper]
    figure sinks_$clock $count
}

# the flow's own timing under these constraints
figure setup_wns_ps [format %.2f [worst_slack -max]]
figure hold_wns_ps [format %.2f [worst_slack -min]]
set ports [open [setting PORT_SLACKS] w]
puts $ports "port  direction  setup_ps  hold_ps"
set by_name {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set by_name [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set port [dict get $by_name $name]
    puts $ports [format "%s  %s  %s  %s" $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $ports

# Rewrite the flow's file command by command: the helper and its variables
# go, the budgets get the arrivals, and a conditional block is kept or left
# out as it reads in this session. Anything else that is not plain SDC
# stops the script, so that no constraint is lost in the copy.
set clock_of {}
set lines {}
proc carry_over {text} {
    global lines clock_of arrivals
    set comments {}
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            if {[string trim $line] eq ""} {
                lappend lines {*}$comments ""
                set comments {}
            } else {
                lappend comments [string trim $line]
            }
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [string trim $command]
        if {[regexp {^if \{} $command] && [llength $command] == 3} {
            if {[uplevel #0 [list expr [lindex $command 1]]]} {
                carry_over [string trim [lindex $command 2]]
            }
        } elseif {$command eq "source /opt/signoff/sdc.tcl"} {
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $command -> name clock]} {
            dict set clock_of $name $clock
        } elseif {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (\[get_ports [^$]*\])$} \
                       $command -> direction name side budget ports]} {
            set clock [dict get $clock_of $name]
            lassign [dict get $arrivals $clock] early late
            if {$direction eq "input"} {
                set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
            } else {
                set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
            }
            lappend lines {*}$comments [format "set_%s_delay -clock %s -%s %.2f %s" $direction $clock $side $delay $ports]
        } elseif {[regexp {[$;]|^(set|source|proc|foreach|for|while|if|eval|uplevel) } $command]} {
            error "$command: not plain SDC, so it cannot be carried over"
        } else {
            lappend lines {*}$comments $command
        }
        set comments {}
        set command ""
    }
    if {$command ne ""} {
        error "incomplete command at the end: $command"
    }
    lappend lines {*}$comments
}

set text [open $source_sdc]
set body [read $text]
close $text
# the title line gives way to the generated header
carry_over [regsub {^#[^\n]*\n} $body ""]

set out [open [setting OUT_FILE] w]
puts $out "# Generated by flow/parent_sdc.tcl from [file tail [setting IN_DB]] and [file tail [setting PARASITICS]]; do not edit"
puts $out "# Patina-NPA [expr {$mode eq "func" ? "function" : "scan shift"}] mode at\
    [expr {$corner eq "slow" ? "SS" : "FF"}], times in ps and loads in fF"
puts $out ""
puts $out "# There is one file for each mode and corner, because the budgets' offsets"
puts $out "# are this corner's clock arrivals and would be tens of ps off at the other."
puts $out "# Setup is timed with the SS file and hold with the FF one."
puts $out ""
puts $out "# The flow's budgets count from the mean clock arrival at the registers, and"
puts $out "# these count from the clock edge at the pin: an input budget has the mean"
puts $out "# arrival added, an output budget has it taken off. Under the derates that is"
puts $out "# the late arrival for -max inputs and -min outputs and the early one for the"
puts $out "# others, so an output gets no credit for the clock path that it shares with"
puts $out "# the registers."
puts $out "#"
puts $out "#   clock     registers  early_ps  late_ps"
dict for {clock values} $arrivals {
    lassign $values early late count
    puts $out [format "#   %-8s  %9d  %8.2f  %7.2f" $clock $count $early $late]
}
set previous "#"
foreach line $lines {
    if {$line ne "" || $previous ne ""} {
        puts $out $line
    }
    set previous $line
}
close $out
puts "wrote [setting OUT_FILE]"
