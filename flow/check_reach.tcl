# Reach of the spare cells from every cell and flop

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

set logic_reach [dbu [setting SPARE_LOGIC_REACH]]
set flop_reach [dbu [setting SPARE_FLOP_REACH]]

# groups and their cells from the spare list
set kinds {}
set group_of {}
set unread 0
set input [open [setting SPARE_LIST]]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[lindex $line 0] eq "group" && [llength $line] == 6} {
        dict set kinds [lindex $line 1] [lindex $line 2]
    } elseif {[llength $line] >= 6 && [dict exists $kinds [lindex $line 2]]} {
        dict set group_of [lindex $line 0] [lindex $line 2]
    } else {
        incr unread
    }
}
close $input
verdict list [expr {!$unread && [dict size $group_of]}] "[dict size $kinds] groups and [dict size $group_of] cells listed, $unread lines unread"

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    if {[info exists ::port_of($net)]} {
        return $::port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    set ::port_of($net) $port
    return $port
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    clock_port $net
}

# Taps, fill and decap cells and the macros are left out, and the spares
# themselves.
set fill [setting FILL_CELLS]
set left_out [dict create spare 0 tap 0 fill 0 macro 0]
set cells {}
set flops {}
set untraced {}
set group_boxes {}
set spare_flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    if {[dict exists $group_of $name]} {
        dict incr left_out spare
        set group [dict get $group_of $name]
        if {[dict get $kinds $group] in {logic channel}} {
            dict lappend group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[$master isSequential]} {
            set clock [clock_of $inst]
            if {$clock eq ""} {
                lappend untraced $name
            } else {
                dict lappend spare_flops $clock [list [$box xCenter] [$box yCenter] $name]
            }
        }
        continue
    }
    if {[$master isBlock]} {
        dict incr left_out macro
        continue
    }
    if {$master_name eq [setting TAP_CELL]} {
        dict incr left_out tap
        continue
    }
    if {$master_name in $fill} {
        dict incr left_out fill
        continue
    }
    lappend cells [list [$box xCenter] [$box yCenter] $name]
    if {[$master isSequential] && ![string match ICG* $master_name]} {
        set clock [clock_of $inst]
        if {$clock eq ""} {
            lappend untraced $name
        } else {
            dict lappend flops $clock [list [$box xCenter] [$box yCenter] $name]
        }
    }
}
puts "note  left out: [dict get $left_out spare] spares, [dict get $left_out tap] taps,\
    [dict get $left_out fill] fill and decap cells, [dict get $left_out macro] macros"
verdict clocks_traced [expr {![llength $untraced]}] "[llength $untraced] flops whose clock reaches no port [join [lrange $untraced 0 2] {, }]"

# logic groups by the centre of their cells' box; a group of the narrow
# kinds in an inner pin channel serves as one
set centres {}
dict for {group boxes} $group_boxes {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $group]
}
set listed_logic [llength [lsearch -all -regexp [dict values $kinds] {^(logic|channel)$}]]
verdict logic_groups [expr {[llength $centres] > 0}] "[llength $centres] of $listed_logic listed logic groups have cells in the layout"

# The nearest of the places to each point, worst first. Returns the worst
# distance, its point and place, and the points beyond the limit.
proc nearest_worst {points places limit} {
    set worst -1
    set worst_text ""
    set beyond {}
    foreach point $points {
        lassign $point x y name
        set best ""
        foreach place $places {
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest [lindex $place 2]
            }
        }
        if {$best eq ""} {
            return [list inf "$name, nothing to reach" $points]
        }
        if {$best > $worst} {
            set worst $best
            set worst_text [format "%s to %s" $name $nearest]
        }
        if {$best > $limit} {
            lappend beyond $name
        }
    }
    return [list $worst $worst_text $beyond]
}

proc um {distance} {
    if {$distance eq "inf"} {
        return inf
    }
    format %.2f [microns $distance]
}

lassign [nearest_worst $cells $centres $logic_reach] worst text beyond
verdict logic_reach [expr {[llength $cells] && ![llength $beyond]}] \
    "[llength $cells] cells, worst [um $worst] um ($text), [llength $beyond] beyond [setting SPARE_LOGIC_REACH] um [join [lrange $beyond 0 2] {, }]"
figure reach_cells [llength $cells]
figure reach_logic_worst_um [um $worst]
figure reach_logic_beyond [llength $beyond]

dict for {clock members} $flops {
    set places [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}]
    lassign [nearest_worst $members $places $flop_reach] worst text beyond
    verdict flop_reach:$clock [expr {![llength $beyond]}] \
        "[llength $members] flops, [llength $places] spare flops, worst [um $worst] um ($text), [llength $beyond] beyond [setting SPARE_FLOP_REACH] um [join [lrange $beyond 0 2] {, }]"
    figure reach_flops_$clock [llength $members]
    figure reach_flop_worst_um_$clock [um $worst]
    figure reach_flop_beyond_$clock [llength $beyond]
}
verdict flops_found [expr {[dict size $flops] > 0}] "flops on [dict keys $flops]"

figure reach_failures $failures
puts "$failures failed"
if {$failures} {
    error "the spare cells miss their reach in $failures checks"
}
