# Bad copies of a database with spares, for the census and reach self-tests.
# The faults cut_tie and used_chain take a layout after a metal-only ECO.

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]
set fault [setting SPARE_FAULT]

# the list's groups and cells, in its order, and each cell's listed pins
set kinds {}
set clocks {}
set members {}
set listed_pins {}
set input [open [setting SPARE_LIST]]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[lindex $line 0] eq "group"} {
        dict set kinds [lindex $line 1] [lindex $line 2]
        dict set clocks [lindex $line 1] [lindex $line 3]
    } else {
        dict lappend members [lindex $line 2] [lindex $line 0]
        dict set listed_pins [lindex $line 0] [lrange $line 5 end]
    }
}
close $input

proc find {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the first logic group and its first gate and flop
set group ""
dict for {name kind} $kinds {
    if {$kind eq "logic"} {
        set group $name
        break
    }
}
set gate ""
set flop ""
foreach name [dict get $members $group] {
    set inst [find $name]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        if {$flop eq ""} {
            set flop $inst
        }
    } elseif {$gate eq "" && ![string match TIE* [$master getName]]} {
        set gate $inst
    }
}

# A functional net: the output of the nearest logic cell that is no spare,
# with no clock, scan enable or scan input among its loads, so that each
# fault breaks one thing only.
proc functional_net {near} {
    set best ""
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]
            || [regexp {^(BUF|HB|INV|CKINV|ICG|TIE)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
                continue
            }
            set pins [lmap other [$net getITerms] {[$other getMTerm] getName}]
            if {[lsearch -regexp $pins {^(CLK|SE|SI)$}] >= 0} {
                continue
            }
            set d [distance [centre_of $inst] [centre_of $near]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $net]
            }
        }
    }
    lindex $best 1
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
proc first_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# The database refuses to edit a dont_touch cell or net, so each fault
# clears the flag on what it edits and sets it again after.
proc unlock {inst} {
    set locked {}
    foreach object [concat $inst [lmap iterm [$inst getITerms] {$iterm getNet}]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend locked $object
        }
    }
    return $locked
}
proc relock {objects} {
    foreach object $objects {
        $object setDoNotTouch 1
    }
}

proc move_pin {iterm net} {
    set locked [concat [unlock [$iterm getInst]] [expr {[$net isDoNotTouch] ? $net : ""}]]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    relock $locked
    puts "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}

proc remove {inst} {
    set locked [unlock $inst]
    odb::dbInst_destroy $inst
    relock [lsearch -all -inline -not -exact $locked $inst]
}

# the clock port behind a clock pin, for the reach faults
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

# The place that is the only one within reach of the most points, so that
# taking it away leaves those points beyond reach.
proc sole_cover {points places reach} {
    set counts {}
    foreach point $points {
        set within {}
        foreach place $places {
            if {[distance $point $place] <= $reach} {
                lappend within [lindex $place 2]
                if {[llength $within] > 1} {
                    break
                }
            }
        }
        if {[llength $within] == 1} {
            dict incr counts [lindex $within 0]
        }
    }
    if {![dict size $counts]} {
        error "every point lies within reach of two places or more"
    }
    lassign [lsort -integer -decreasing -stride 2 -index 1 $counts] name count
    puts "$name is the only place within reach of $count points"
    return $name
}

switch $fault {
    gate_output {
        move_pin [first_output $gate] [functional_net $gate]
    }
    tie_pin {
        move_pin [first_input $gate] [functional_net $gate]
    }
    removed {
        puts "removed [$gate getName]"
        remove $gate
    }
    clock_gate {
        set best ""
        foreach inst [[block] getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                set d [distance [centre_of $inst] [centre_of $flop]]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $inst]
                }
            }
        }
        move_pin [$flop findITerm CLK] [[[lindex $best 1] findITerm GCLK] getNet]
    }
    other_clock {
        set other [expr {[dict get $clocks $group] eq "clk_core" ? "clk_reg" : "clk_core"}]
        move_pin [$flop findITerm CLK] [[[block] findBTerm $other] getNet]
    }
    dont_touch {
        $gate setDoNotTouch 0
        [[block] findNet spare_${group}_high] setDoNotTouch 0
        puts "cleared dont_touch on [$gate getName] and spare_${group}_high"
    }
    master {
        set name [[$gate getMaster] getName]
        set pattern [regsub {x[0-9]+(p[0-9]+)?_} $name {x*_}]
        set other ""
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[string match $pattern [$master getName]] && [$master getName] ne $name} {
                    set other $master
                }
            }
        }
        set locked [unlock $gate]
        $gate swapMaster $other
        relock $locked
        puts "[$gate getName] from $name to [$other getName]"
    }
    moved {
        lassign [$gate getLocation] x y
        set shift [dbu 30]
        set x [expr {$x + $shift < [[[block] getCoreArea] xMax] - $shift ? $x + $shift : $x - $shift}]
        set locked [unlock $gate]
        $gate setLocation $x $y
        relock $locked
        puts "moved [$gate getName] by 30 um"
    }
    extra {
        set inst [odb::dbInst_create [block] [$gate getMaster] spare_${group}_extra]
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        puts "added [$inst getName]"
    }
    scan_enable {
        move_pin [$flop findITerm SE] [functional_net $flop]
    }
    data {
        move_pin [$flop findITerm D] [[block] findNet spare_${group}_high]
    }
    chain {
        # a spare flop of the first register group, on another chain
        set other ""
        dict for {name kind} $kinds {
            if {$kind eq "register"} {
                set other [find [lindex [lsearch -all -inline [dict get $members $name] *flop*] 0]]
                break
            }
        }
        set first [[$flop findITerm SI] getNet]
        set second [[$other findITerm SI] getNet]
        if {$first eq "NULL" || $second eq "NULL"} {
            error "the spare flops are not stitched yet"
        }
        move_pin [$flop findITerm SI] $second
        move_pin [$other findITerm SI] $first
    }
    reach_logic {
        set places {}
        dict for {name kind} $kinds {
            if {$kind ne "logic"} {
                continue
            }
            set xs {}
            set ys {}
            foreach member [dict get $members $name] {
                set box [[find $member] getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
            lappend places [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $name]
        }
        set points {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {![string match spare_* [$inst getName]] && ![$master isBlock]
                && [$master getName] ni [concat [setting TAP_CELL] [setting FILL_CELLS]]} {
                lappend points [centre_of $inst]
            }
        }
        set victim [sole_cover $points $places [dbu [setting SPARE_LOGIC_REACH]]]
        foreach member [dict get $members $victim] {
            remove [find $member]
        }
        puts "removed the [llength [dict get $members $victim]] cells of $victim"
    }
    reach_flop {
        set places {}
        dict for {name kind} $kinds {
            foreach member [dict get $members $name] {
                set inst [find $member]
                if {[[$inst getMaster] isSequential]} {
                    set clock [clock_port [[$inst findITerm CLK] getNet]]
                    dict lappend places $clock [list {*}[centre_of $inst] $member]
                }
            }
        }
        set points {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {![string match spare_* [$inst getName]] && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]]} {
                dict lappend points [clock_port [[$inst findITerm CLK] getNet]] [centre_of $inst]
            }
        }
        # Every flop lies within reach of two spare flops or more, so every
        # spare flop of its clock within reach of the worst covered flop goes.
        set worst ""
        dict for {clock list} $points {
            foreach point $list {
                set nearest [tcl::mathfunc::min {*}[lmap place [dict get $places $clock] {distance $point $place}]]
                if {$worst eq "" || $nearest > [lindex $worst 0]} {
                    set worst [list $nearest $point $clock]
                }
            }
        }
        lassign $worst - point clock
        set removed {}
        foreach place [dict get $places $clock] {
            if {[distance $point $place] <= [dbu [setting SPARE_FLOP_REACH]]} {
                remove [find [lindex $place 2]]
                lappend removed [lindex $place 2]
            }
        }
        puts "removed [llength $removed] spare flops of $clock within reach of the flop at [microns [lindex $point 0]] [microns [lindex $point 1]]: $removed"
    }
    cut_tie {
        # the first tie net in the list's order that lacks a listed pin
        set cut ""
        dict for {name members_of} $members {
            foreach side {high low} {
                set net [[block] findNet spare_${name}_$side]
                if {$cut ne "" || $net eq "NULL"} {
                    continue
                }
                set have [lmap iterm [$net getITerms] {string cat [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
                foreach member $members_of {
                    foreach pin [dict get $listed_pins $member] {
                        lassign [split $pin =] pin_name net_name
                        if {$net_name eq [$net getName] && "$member/$pin_name" ni $have} {
                            set cut $net
                        }
                    }
                }
            }
        }
        if {$cut eq ""} {
            error "no tie net lacks a listed pin: the layout has no used spare"
        }
        if {![$cut isDoNotTouch]} {
            error "the cut tie net [$cut getName] has no dont_touch to clear"
        }
        $cut setDoNotTouch 0
        puts "cleared dont_touch on the cut tie net [$cut getName]"
    }
    used_chain {
        # The first used spare flop in the list's order, its D off the tie-low
        # net: the scan input on its QN net (or the buffer before it) moves to
        # the flop's D net, so the chain passes the flop by.
        set used_flop ""
        dict for {name members_of} $members {
            foreach member $members_of {
                set inst [find $member]
                if {$used_flop eq "" && [[$inst getMaster] isSequential]} {
                    set data [[$inst findITerm D] getNet]
                    if {$data ne "NULL" && [$data getName] ne "spare_${name}_low"} {
                        set used_flop $inst
                    }
                }
            }
        }
        if {$used_flop eq ""} {
            error "no spare flop has its D off its tie-low net: the layout has no used spare flop"
        }
        set scan ""
        set buffer ""
        foreach iterm [[[$used_flop findITerm QN] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set scan $iterm
            } elseif {$buffer eq "" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set buffer $iterm
            }
        }
        if {$scan eq ""} {
            set scan $buffer
        }
        if {$scan eq ""} {
            error "[$used_flop getName]/QN has no scan input or buffer among its loads"
        }
        move_pin $scan [[$used_flop findITerm D] getNet]
    }
    default {
        error "no fault $fault"
    }
}

write_db [setting STAGE_DIR]/$fault.odb
puts "saved [setting STAGE_DIR]/$fault.odb"
