# Hold buffers of a database, by the endpoint that they serve and by the
# stage that inserted them. HOLD_NAMES_OUT writes this database's hold
# buffer names, so a later run can tell which stage added each one from
# EARLIER_NAMES (stage:file pairs, oldest first).

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# hold buffer names of this database
set holds {}
foreach inst [[block] getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
if {[info exists ::env(HOLD_NAMES_OUT)]} {
    set file [open $::env(HOLD_NAMES_OUT) w]
    foreach inst $holds {
        puts $file [$inst getName]
    }
    close $file
}

# the input port or cell output that starts a chain of hold buffers
proc chain_start {inst} {
    set seen 0
    while {[is_hold $inst] && $seen < 100} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst $driver
        incr seen
    }
    return cell
}

# Kinds of load that a chain ends on, found through more hold buffers and
# through combinational cells up to a few levels.
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return memory
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        if {$pin eq "SI"} {
            return scan_in
        }
        if {$pin eq "SE"} {
            return scan_enable
        }
        return flop
    }
    return logic
}

proc ends_of {inst} {
    set kinds {}
    set queue [list [list $inst 0]]
    set visited {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] cell depth
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$cell getName]]} {
            continue
        }
        dict set visited [$cell getName] 1
        foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {[llength [$net getBTerms]]} {
                lappend kinds output_port
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set kind [load_kind $load]
                if {$kind eq "logic" || [is_hold [$load getInst]]} {
                    if {$depth < 6} {
                        lappend queue [list [$load getInst] [expr {$depth + 1}]]
                    }
                } else {
                    lappend kinds $kind
                }
            }
        }
    }
    lsort -unique $kinds
}

# one class for each buffer: input ports first, then the load kinds
proc classify {inst} {
    if {[chain_start $inst] eq "port"} {
        return input_port
    }
    set kinds [ends_of $inst]
    foreach kind {memory scan_in scan_enable clock_gate output_port flop} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return other
}

# stage of each buffer: the first earlier database that has it
set stage_of {}
if {[info exists ::env(EARLIER_NAMES)]} {
    foreach pair $::env(EARLIER_NAMES) {
        lassign [split $pair :] stage file
        set handle [open $file]
        foreach name [split [string trim [read $handle]] \n] {
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
        close $handle
    }
}
set last_stage [setting HOLD_STAGE]

set counts {}
set area {}
set stages {}
set classes {input_port memory scan_in scan_enable clock_gate output_port flop other}
foreach inst $holds {
    set class [classify $inst]
    set stage $last_stage
    if {[dict exists $stage_of [$inst getName]]} {
        set stage [dict get $stage_of [$inst getName]]
    }
    if {$stage ni $stages} {
        lappend stages $stage
    }
    dict incr counts "$class,$stage"
    dict incr counts "$class,all"
    dict incr counts "all,$stage"
    dict incr counts "all,all"
    set master [$inst getMaster]
    dict set area [$master getName] [expr {[dict exists $area [$master getName]] ? [dict get $area [$master getName]] + 1 : 1}]
}

proc count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set report [open [setting STAGE_DIR]/hold_census.rpt w]
set header [format "%-12s" endpoint]
foreach stage $stages {
    append header [format "  %12s" $stage]
}
append header [format "  %8s" total]
puts $report $header
foreach class [concat $classes all] {
    set line [format "%-12s" $class]
    foreach stage $stages {
        append line [format "  %12d" [count $counts "$class,$stage"]]
    }
    append line [format "  %8d" [count $counts "$class,all"]]
    puts $report $line
}
puts $report ""
set buffer_area 0
dict for {name number} $area {
    set master [[ord::get_db] findMaster $name]
    set each [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set buffer_area [expr {$buffer_area + $number * $each}]
    puts $report [format "%-24s %6d" $name $number]
}
puts $report [format "hold buffer area %.1f um2" $buffer_area]
close $report

figure hold_buffers [count $counts all,all]
figure hold_buffer_area_um2 [format %.1f $buffer_area]
foreach class $classes {
    figure hold_buffers_$class [count $counts "$class,all"]
}
