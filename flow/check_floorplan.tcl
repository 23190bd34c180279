# Holds a floorplanned or placed npa to its floorplan and scan targets.
# CHECK_STAGE is floorplan (utilization held) or placed (scan chains held).

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]
set stage [setting CHECK_STAGE]

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

proc plain_name {name} {
    string map {\\ {}} $name
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set halo [dbu [setting MACRO_HALO]]

# outline and utilization
# The outline was fixed at RTL freeze, so it is held to those numbers and
# not to the settings that made it.
lassign [setting FROZEN_DIE_UM] frozen_width frozen_height
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict outline [expr {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005 \
    && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" $width $height $frozen_width $frozen_height]

# Starting utilization is held at the floorplan; placement's repair adds to it.
set utilization [expr {100 * ([std_cell_area] + [macro_area]) / [core_area]}]
if {$stage eq "floorplan"} {
    lassign [setting UTILIZATION_BOUNDS] lowest highest
    verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
        [format "%.2f%% of the core, held to %s to %s%%" $utilization $lowest $highest]
} else {
    puts [format "note  utilization: %.2f%% of the core at %s" $utilization $stage]
}

# macros
# Each macro's signal pins must face the side that the floorplan gives it,
# and the cells that it talks to must lie on that side.
# A memory's macros are found by their instance names, as a store of
# several slices stands where one macro stood. MACRO_FACING can give each
# slice its side, as pattern and side pairs, the first match counting.
set facing {u_smp_* east u_llr.* east u_mtx.* west}
if {[info exists ::env(MACRO_FACING)] && $::env(MACRO_FACING) ne ""} {
    set facing $::env(MACRO_FACING)
}
set macros [macros_of *]
set macro_count [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 6}]
verdict macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, want $macro_count"
foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]

    set pin_x 0
    set pins 0
    set logic_x 0
    set logic 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin_x [expr {$pin_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
                incr pins
            }
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && ![[$cell getMaster] isBlock] && [$cell isPlaced]} {
                set cell_box [$cell getBBox]
                set logic_x [expr {$logic_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
                incr logic
            }
        }
    }
    # pin shapes are in the master's frame, so place them by the orientation
    set master_width [[$inst getMaster] getWidth]
    set pin_x [expr {$pin_x / $pins}]
    if {[$inst getOrient] in {MY R180}} {
        set pin_x [expr {$master_width - $pin_x}]
    }
    set pin_side [expr {$pin_x > $master_width / 2.0 ? "east" : "west"}]
    set want ""
    foreach {pattern side} $facing {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    verdict orientation:$name [expr {$pin_side eq $want}] "[$inst getOrient], pins face $pin_side, want $want"
    if {$stage eq "placed" && $logic} {
        set logic_side [expr {$logic_x / $logic > $middle ? "east" : "west"}]
        verdict pin_logic:$name [expr {$logic_side eq $want}] "its $logic connected cells lie $logic_side on average"
    }

    # GATE_REACH, where set, holds a memory's own clock gate beside its
    # clock pin, so that the gated branch stays short
    if {$stage eq "placed" && [info exists ::env(GATE_REACH)] && $::env(GATE_REACH) ne ""} {
        set clock_pin [$inst findITerm clk]
        set gate ""
        foreach other [[$clock_pin getNet] getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq ""} {
            verdict gate:$name 0 "its clock pin is not driven by a clock gate"
        } else {
            lassign [$clock_pin getAvgXY] - pin_x pin_y
            set gate_box [$gate getBBox]
            set reach [microns [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x)
                + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]]
            verdict gate:$name [expr {$reach <= $::env(GATE_REACH)}] \
                [format "%s %.2f um from the clock pin, held to %s um" [plain_name [$gate getName]] $reach $::env(GATE_REACH)]
        }
    }

    verdict inside:$name [$core contains [$box getBox]] [format "at %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]]

    # no placed cell within the halo
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell [[block] getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
            incr intruders
        }
    }
    verdict halo:$name [expr {$intruders == 0}] "$intruders cells within [setting MACRO_HALO] um"

    # a soft blockage in front of the pins
    set channel 0
    foreach blockage [[block] getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] || [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} {
            continue
        }
        if {($want eq "east" && [$area xMin] >= [$box xMax] && [$area xMin] <= [$box xMax] + 2 * $halo)
            || ($want eq "west" && [$area xMax] <= [$box xMin] && [$area xMax] >= [$box xMin] - 2 * $halo)} {
            set channel 1
        }
    }
    verdict pin_channel:$name $channel "soft blockage in front of the pins"
}

# floorplan places: sample banks in the west, LLR on the north edge, store
# on the east edge; a store of slices is judged by its bounding box
set west_limit [expr {[$core xMin] + 0.35 * [$core dx]}]
foreach wrapper {u_smp_a_even u_smp_a_odd u_smp_b_even u_smp_b_odd} {
    foreach inst [memory_macros $wrapper] {
        verdict west:[plain_name [$inst getName]] [expr {[[$inst getBBox] xMax] <= $west_limit}] "sample bank in the west third"
    }
}
lassign [memory_box u_llr] - - - llr_top
verdict north:u_llr [expr {[$core yMax] - $llr_top <= $halo}] "against the north edge"
lassign [memory_box u_mtx] - - store_right
verdict east:u_mtx [expr {[$core xMax] - $store_right <= $halo}] "against the east edge"

# fixed places: MACRO_PLACES lists instance and lower-left corner in um
# for a level whose memories keep an earlier release's places
if {[info exists ::env(MACRO_PLACES)] && $::env(MACRO_PLACES) ne ""} {
    set listed 0
    set file [open $::env(MACRO_PLACES)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line - name want_x want_y]} {
            verdict places_file 0 "unread line: $line"
            continue
        }
        incr listed
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            verdict place:$name 0 "not in the layout"
            continue
        }
        set box [$inst getBBox]
        set x [microns [$box xMin]]
        set y [microns [$box yMin]]
        verdict place:$name [expr {abs($x - $want_x) < 0.0005 && abs($y - $want_y) < 0.0005}] \
            [format "at %.3f %.3f, want %.3f %.3f" $x $y $want_x $want_y]
    }
    close $file
    verdict places_listed [expr {$listed == [llength $macros]}] "$listed places listed for [llength $macros] macros"
}

# pins by edge
proc side_of {bterm} {
    set die [[block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set sides {smp_ west llr_ north mtx_ east s_axi_ south irq south clk_ south rst_ south scan_ south}
set top_layer [[[ord::get_db_tech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced {}
set high_pins {}
set unplaced {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set want ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set want $side
            break
        }
    }
    if {$want eq "" || [side_of $bterm] ne $want} {
        lappend misplaced "$name:[side_of $bterm]"
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
            lappend high_pins $name
        }
    }
}
verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] on a wrong edge [lrange $misplaced 0 4]"

# routing layers: signals on M1 to M7, supply pins on M9
verdict routing_setting [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "signals up to [setting MAX_ROUTING_LAYER]"
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above [setting MAX_ROUTING_LAYER]"
# A routed database's signal wires are read from its DEF, which the
# database's own wire encoding does not offer to a script.
set high_wires 0
set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    set high_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
            lappend high_layers [$layer getName]
        }
    }
    set def [open [setting CHECK_DEF]]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets && [regexp {(?:ROUTED|NEW) +(\S+)} $line - layer] && $layer in $high_layers} {
            incr high_wires
        }
    }
    close $def
    if {!$in_nets} {
        error "[setting CHECK_DEF] has no NETS section"
    }
}
verdict wire_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above [setting MAX_ROUTING_LAYER]"
foreach net {VDD VSS} {
    set supply [[block] findNet $net]
    set layers {}
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict supply_pins:$net [expr {[llength $layers] && [lsort -unique $layers] eq "M9"}] "pins on [lsort -unique $layers]"
}

# scan chains
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [clock_port [$pin getNet]]
                }
            }
        }
    }
    return none
}

# the scan pin (SI) or scan port that a net leads to, through buffers and
# inverters, which repair can put into the chain
proc scan_reach {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match [setting SCAN_FLOP]* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[scan_reach [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc scan_next {net} {
    set found [scan_reach $net]
    if {[llength $found] > 1} {
        return [list split $found]
    }
    lindex $found 0
}

if {$stage eq "placed"} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match [setting SCAN_FLOP]* [[$inst getMaster] getName]]} {
            dict set flops $inst 0
        }
    }
    set chained 0
    for {set index 0} {$index < [setting SCAN_CHAINS]} {incr index} {
        set bterm [[block] findBTerm scan_in\[$index\]]
        set step [scan_next [$bterm getNet]]
        set clocks {}
        set length 0
        while {[lindex $step 0] eq "flop"} {
            set flop [lindex $step 1]
            if {![dict exists $flops $flop] || [dict get $flops $flop]} {
                break
            }
            dict set flops $flop 1
            incr length
            dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
            set step [scan_next [[$flop findITerm QN] getNet]]
        }
        incr chained $length
        set ends_right [expr {$step eq [list port scan_out\[$index\]]}]
        verdict scan_chain:$index [expr {$ends_right && [dict size $clocks] == 1 && $length > 0}] \
            "$length flops on [dict keys $clocks], ends at [lindex $step 1]"
    }
    verdict scan_coverage [expr {$chained == [dict size $flops]}] "$chained of [dict size $flops] scan flops in chains"
}

puts "$failures failed"
if {$failures} {
    error "the layout misses $failures floorplan or scan targets"
}
