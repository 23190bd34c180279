# Shared procedures of the npa layout scripts

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "setting $name is missing"
    }
    return $::env($name)
}

# The scan twin of a plain flop: the SDFH of its drive, in the threshold
# that SCAN_FLOP_VT names, or in the flop's own where that is empty.
# Returns an empty string for a master that is no DFFHQN.
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return ""
    }
    if {[setting SCAN_FLOP_VT] ne ""} {
        set vt [setting SCAN_FLOP_VT]
    }
    return [[ord::get_db] findMaster [setting SCAN_FLOP]${drive}_ASAP7_75t_$vt]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# libraries, one scene a corner; the memories have a single view for all.
# CORNERS can name one corner for a session of its own.
proc read_libraries {} {
    set corners {slow fast}
    if {[info exists ::env(CORNERS)]} {
        set corners $::env(CORNERS)
    }
    define_corners {*}$corners
    set ::corners $corners
    foreach corner $corners {
        set libs [expr {$corner eq "slow" ? [setting SLOW_LIBS] : [setting FAST_LIBS]}]
        foreach lib [concat $libs [setting MACRO_LIBS]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
}

# A stage starts from the database of the one before.
proc load_stage {odb {mode func}} {
    read_physical
    read_libraries
    read_db $odb
    read_constraints $mode
    set_layers
}

# The flow leaves scan_en free in function mode, so that shift paths get
# hold repair; sign-off holds it at 0.
proc read_constraints {mode} {
    if {![info exists ::scan_enable_free]} {
        set ::scan_enable_free 1
    }
    set ::constraint_mode $mode
    if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
        set ::clock_tree_built 1
    }
    if {$mode eq "func"} {
        read_sdc [setting SDC_FUNC]
    } else {
        read_sdc [setting SDC_SHIFT]
    }
    source [setting PLATFORM_DIR]/setRC.tcl
    # M8 and M9 carry only power, but the drop analysis needs their resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    # The platform prices clock wires at the M1 to M7 average; trunks run on M5.
    set_wire_rc -clock -layer [setting CLOCK_LAYER]
    set_dont_use [setting DONT_USE]
}

# needs the tracks of the floorplan
proc set_layers {} {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
}

# Hold repair may take the delay cells, which the blanket ban on the kit's
# weakest drives keeps out of every other step.
proc repair_hold {margin} {
    unset_dont_use [setting HOLD_CELLS]
    repair_timing -hold -hold_margin $margin
    set_dont_use [setting HOLD_CELLS]

    # A delay cell put at one end of a long net, such as the write data that
    # a bank pair shares, can break the slew limit. Such nets are repaired
    # and their hold once more.
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    if {$slew || $load} {
        puts "hold repair left $slew slew and $load load violations"
        set ::design_repaired 1
        repair_design
        unset_dont_use [setting HOLD_CELLS]
        repair_timing -hold -hold_margin $margin
        set_dont_use [setting HOLD_CELLS]
        puts "after repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
    }
}

proc save_stage {name} {
    set folder [setting STAGE_DIR]
    write_db $folder/$name.odb
    puts "saved $folder/$name.odb"
    if {[info exists ::env(CLONE_LIST_OUT)]} {
        update_clone_list [setting CLONE_LIST_IN] [setting CLONE_LIST_OUT]
    }
}

# Loads of a net behind any buffers and inverters that the later stages put
# in, as instance/pin names without escapes
proc plain_name {name} {
    string map {\\ {}} $name
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [$inst findITerm Y]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[loads_of [$out getNet]]
        } else {
            lappend found [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# The clone list as this stage leaves the copies. Where timing repair took
# out a listed load gate, the copy's loads that the list does not name take
# its place; every other line stays as it was.
proc update_clone_list {in_file out_file} {
    set instances {}
    foreach inst [[block] getInsts] {
        dict set instances [plain_name [$inst getName]] $inst
    }
    set input [open $in_file]
    set output [open $out_file w]
    set updated 0
    set replaced 0
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || [llength $line] < 7 || ![dict exists $instances [lindex $line 2]]} {
            puts $output $line
            continue
        }
        set pins [lrange $line 6 end]
        set gone {}
        foreach pin $pins {
            if {![dict exists $instances [file dirname $pin]]} {
                lappend gone $pin
            }
        }
        if {![llength $gone]} {
            puts $output $line
            continue
        }
        set copy [dict get $instances [lindex $line 2]]
        set kept {}
        foreach pin $pins {
            if {$pin ni $gone} {
                lappend kept $pin
            }
        }
        foreach load [loads_of [[$copy findITerm QN] getNet]] {
            if {$load ni $kept && ![string match */SI $load]} {
                lappend kept $load
            }
        }
        puts $output [join [concat [lrange $line 0 2] [llength $kept] [lrange $line 4 5] $kept] "  "]
        incr updated
        incr replaced [llength $gone]
    }
    close $input
    close $output
    puts "clone list: $replaced loads rebuilt by timing repair on $updated copies, written to $out_file"
    figure clone_loads_rebuilt $replaced
}

proc block {} {
    ord::get_db_block
}

proc macros_of {master_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# The macros of one memory, found by its wrapper's instance, so that a
# memory of several slices serves as one of a single macro does.
proc memory_macros {wrapper} {
    set found {}
    foreach inst [macros_of *] {
        if {[string match $wrapper.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {$found eq ""} {
        error "no macro in $wrapper"
    }
    return $found
}

# bounding box of a memory's macros, in database units
proc memory_box {wrapper} {
    set boxes {}
    foreach inst [memory_macros $wrapper] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x1 $y1 $x2 $y2]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# port names by prefix, in bus order
proc ports_with_prefix {prefixes} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

proc std_cell_area {} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc core_area {} {
    set core [[block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]]}
}

# Write a key and value to the session's figure file, and show it.
proc figure {name value} {
    set file [open [setting FIGURES] a]
    puts $file "$name $value"
    close $file
    puts "figure $name $value"
}

# Pin regions by edge. Samples enter on the west, the LLR port on the north
# above its macro, the matrix output on the east beside the store; register
# port, clocks, resets and scan at the south centre.
proc constrain_pins {} {
    set die [[block] getDieArea]
    set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    lassign [memory_box u_llr] llr_x1 - llr_x2
    lassign [memory_box u_mtx] - store_y1 - store_y2
    set llr_left [expr {[microns $llr_x1] - 20}]
    set llr_right [expr {[microns $llr_x2] + 20}]
    set store_middle [microns [expr {($store_y1 + $store_y2) / 2}]]

    clear_io_pin_constraints
    set_io_pin_constraint -pin_names [ports_with_prefix smp_] -region left:*
    set_io_pin_constraint -pin_names [ports_with_prefix llr_] -region top:$llr_left-$llr_right
    set_io_pin_constraint -pin_names [ports_with_prefix mtx_] \
        -region right:[expr {$store_middle - 25}]-[expr {$store_middle + 25}]
    set_io_pin_constraint -pin_names {clk_core clk_reg} \
        -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
    set_io_pin_constraint -pin_names [ports_with_prefix {s_axi_ irq rst_ scan_}] \
        -region bottom:[expr {$middle - 45}]-[expr {$middle + 45}]
}

# Pins by the regions above, or, where PIN_PLACES names a list of another
# layout's pins, in that layout's order along each edge.
proc place_io {} {
    if {[setting PIN_PLACES] ne ""} {
        place_pins_in_order [setting PIN_PLACES]
        return
    }
    constrain_pins
    place_pins -hor_layers [setting PIN_LAYER_HORIZONTAL] -ver_layers [setting PIN_LAYER_VERTICAL] \
        -corner_avoidance 2 -min_distance 0.096
}

# Each pin moves with its region: the LLR port with the store's x, the
# matrix output with the store's y, the south pins with the die's middle,
# and the samples in proportion along the west edge. Pins then go onto the
# nearest free track, two tracks apart at least, in their old order.
# PIN_REFERENCE, where set, gives the LLR store's x and the matrix store's
# y that the list's pins keep their places against, in place of this
# layout's own.
proc place_pins_in_order {file} {
    set die [[block] getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set llr_x [microns [lindex [memory_box u_llr] 0]]
    set store_y [microns [lindex [memory_box u_mtx] 1]]
    if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
        lassign $::env(PIN_REFERENCE) - llr_x - store_y
    }
    set pins {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        if {[lindex $line 0] eq "reference"} {
            lassign $line - - old_width old_height - old_llr_x - old_store_y
            continue
        }
        lassign $line name edge layer along size_x size_y
        switch $edge {
            north { set along [expr {$along + $llr_x - $old_llr_x}] }
            east { set along [expr {$along + $store_y - $old_store_y}] }
            south { set along [expr {$along + ($width - $old_width) / 2}] }
            west { set along [expr {2 + ($along - 2) * ($height - 4) / ($old_height - 4)}] }
        }
        dict lappend pins $edge [list $along $name $layer $size_x $size_y]
    }
    close $input

    set spacing [dbu 0.096]
    dict for {edge list} $pins {
        set last -1e9
        foreach pin [lsort -real -index 0 $list] {
            lassign $pin along name layer size_x size_y
            set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
            set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
            set want [dbu $along]
            set best ""
            foreach track $tracks {
                if {$track >= $last + $spacing && ($best eq "" || abs($track - $want) < abs($best - $want))} {
                    set best $track
                }
            }
            if {$best eq ""} {
                error "no free track for $name on the $edge edge"
            }
            set last $best
            set position [microns $best]
            switch $edge {
                north { set location [list $position $height] }
                south { set location [list $position 0] }
                west { set location [list 0 $position] }
                east { set location [list $width $position] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y] \
                -force_to_die_boundary
        }
    }
}

# Wire parasitics as the stage has them: PARASITICS is placement (the
# default), global_routing, or a SPEF file from extraction.
proc parasitics {} {
    set source placement
    if {[info exists ::env(PARASITICS)]} {
        set source $::env(PARASITICS)
    }
    if {$source in {placement global_routing}} {
        estimate_parasitics -$source
    } else {
        foreach corner $::corners {
            read_spef -corner $corner $source
        }
    }
    # Port budgets count from the mean clock arrival, which is measured as
    # the constraints are read, so they are read again on these wires.
    if {[info exists ::constraint_mode]} {
        read_constraints $::constraint_mode
    }
}
