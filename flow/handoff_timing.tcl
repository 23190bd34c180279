# Timing of the finished block for the parent, at the one corner that
# CORNERS names, in both modes

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_libraries
read_db [setting IN_DB]

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read. The extracted wires go in first, or a register
# nearest the mean without wires becomes the reference.
parasitics

set corner [setting CORNERS]
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set libraries [concat [expr {$corner eq "slow" ? [setting SLOW_LIBS] : [setting FAST_LIBS]}] [setting MACRO_LIBS]]
set clocks {clk_core clk_reg}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc ps {value} {
    format %.1f $value
}

# The worst path to each endpoint, worst first, as {slack start end
# start_pin end_pin}. Path ends go stale at the next search, so only names,
# pins and numbers are kept.
proc endpoint_paths {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -path_delay $::side -scenes $::scene \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set name [get_full_name $end_pin]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [plain_name [get_full_name $start_pin]] [plain_name $name] $start_pin $end_pin]
        }
    }
    lsort -real -index 0 [dict values $worst]
}

proc endpoint_names {paths} {
    lmap path $paths {lindex $path 2}
}

# endpoints, failing, worst and total negative slack, worst start and end
proc summary {paths} {
    if {![llength $paths]} {
        return "0 0 - - - -"
    }
    set failing 0
    set total 0.0
    foreach path $paths {
        set slack [lindex $path 0]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    lassign [lindex $paths 0] worst start end
    format "%d %d %s %s %s %s" [llength $paths] $failing [ps $worst] [ps $total] $start $end
}

# External delay, launch and capture edges and slack of the worst path
# that report_checks gives
proc path_budget {args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay $::side -scenes $::scene -digits 3]
    set edges {}
    set budget ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $line -> delay]} {
            set budget [expr {abs($delay)}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
        }
    }
    if {$budget eq "" || $slack eq "" || [llength $edges] != 2} {
        error "no external delay, slack or clock edges in the path report for $args"
    }
    list $budget {*}$edges $slack
}

# port groups
set groups {
    smp {smp_}
    llr {llr_}
    mtx {mtx_}
    axi {s_axi_ irq}
    scan {scan_}
    rst {rst_}
}
set grouped {}
dict for {group prefixes} $groups {
    lappend grouped {*}[ports_with_prefix $prefixes]
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $grouped && [get_name $port] ni $clocks} {
        error "port [get_name $port] is in no port group"
    }
}

set part [open [setting OUT_FILE] w]
puts $part "corner $corner $check"
puts $part "database [setting IN_DB]"
puts $part "parasitics [setting PARASITICS]"

foreach mode {func shift} {
    # Shift gets a scene of its own beside the corner's, with the same
    # libraries and wires.
    set_mode $mode
    if {$mode eq "func"} {
        set scene $corner
    } else {
        set scene ${corner}_$mode
        read_spef -name $scene [setting PARASITICS]
        define_scene $scene -mode $mode -liberty $libraries -spef $scene
    }
    read_constraints $mode
    puts $part "constraints $mode [setting [string toupper SDC_$mode]]"

    # The flow leaves scan_en free in function mode; sign-off and the parent
    # hold it at 0.
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }

    # clocks of the ports
    set inputs {}
    set outputs {}
    foreach port [all_inputs] {
        foreach end [find_timing_paths -from $port -path_delay $side -scenes $scene] {
            dict lappend inputs [get_name [get_property $end startpoint_clock]] [get_name $port]
        }
    }
    foreach port [all_outputs] {
        foreach end [find_timing_paths -to $port -path_delay $side -scenes $scene] {
            dict lappend outputs [get_name [get_property $end endpoint_clock]] [get_name $port]
        }
    }
    set inputs [dict map {clock names} $inputs {lsort -unique $names}]
    set outputs [dict map {clock names} $outputs {lsort -unique $names}]

    # every endpoint, and by clock pair
    set all [endpoint_paths]
    set worst [worst_slack -$side -scene $scene]
    set total [total_negative_slack -$side -scene $scene]
    puts $part "summary $mode [ps $worst] [ps $total] [summary $all]"
    if {![llength $all] || abs([lindex $all 0 0] - $worst) > 0.05} {
        error "worst slack $worst in $mode is not that of the worst endpoint"
    }
    set paired {}
    foreach launch $clocks {
        foreach capture $clocks {
            set paths [endpoint_paths -from [get_clocks $launch] -to [get_clocks $capture]]
            lappend paired {*}[endpoint_names $paths]
            puts $part "pair $mode $launch $capture all [summary $paths]"
            set paths {}
            if {[dict exists $inputs $launch]} {
                set paths [endpoint_paths -from [get_ports [dict get $inputs $launch]] -to [get_clocks $capture]]
            }
            puts $part "pair $mode $launch $capture in [summary $paths]"
            set paths {}
            if {[dict exists $outputs $capture]} {
                set paths [endpoint_paths -from [get_clocks $launch] -to [get_ports [dict get $outputs $capture]]]
            }
            puts $part "pair $mode $launch $capture out [summary $paths]"
        }
    }
    set endpoints [llength [lsort -unique [endpoint_names $all]]]
    if {[llength [lsort -unique $paired]] != $endpoints} {
        error "$endpoints endpoints in $mode, [llength [lsort -unique $paired]] over the clock pairs"
    }

    # worst path of each port group, each way and clock
    set untimed {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_name $port]
        if {$name ni [concat {*}[dict values $inputs] {*}[dict values $outputs]] && $name ni $clocks} {
            lappend untimed $name
        }
    }
    puts $part "untimed $mode [join [lsort -dictionary $untimed] { }]"
    dict for {group prefixes} $groups {
        foreach way {in out} {
            foreach clock $clocks {
                set timed [expr {$way eq "in" ? $inputs : $outputs}]
                if {![dict exists $timed $clock]} {
                    continue
                }
                set ports [lmap port [ports_with_prefix $prefixes] {
                    if {$port ni [dict get $timed $clock]} continue
                    set port
                }]
                if {![llength $ports]} {
                    continue
                }
                if {$way eq "in"} {
                    set paths [endpoint_paths -from [get_ports $ports]]
                    lassign [lindex $paths 0] slack start end start_pin end_pin
                    set budget [path_budget -from $start_pin -to $end_pin]
                } else {
                    set paths [endpoint_paths -to [get_ports $ports]]
                    lassign [lindex $paths 0] slack start end start_pin end_pin
                    set budget [path_budget -to $end_pin]
                }
                lassign $budget delay launch_edge capture_edge reported
                if {abs($reported - $slack) > 0.05} {
                    error "the path report of $group $way $clock gives $reported, the path end $slack"
                }
                lassign [summary $paths] endpoints failing
                puts $part [format "port %s %s %s %s %d %d %d %s %s %s %s %s" $mode $group $way $clock [llength $ports] \
                    $endpoints $failing [ps $delay] [ps [expr {$capture_edge - $launch_edge}]] [ps $slack] $start $end]
            }
        }
    }
}
puts $part "end"
close $part
