# Copies of the distribution registers among the accumulators they drive

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
estimate_parasitics -placement

proc plain_name {name} {
    string map {\\ {}} $name
}

# The loads of a register behind its inverters and buffers, each with the
# number of inversions on the way (the flops give only QN).
proc leaves {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [lindex [split [$master getName] x] 0]
        if {$kind in {INV BUF} && [llength [$inst getITerms]] <= 4} {
            set out [[$inst findITerm Y] getNet]
            lappend ::tree_cells $inst
            lappend found {*}[leaves $out [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# accumulator group of a load: the one that most registers of its cone name
proc group_of {iterm} {
    set pin [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set votes {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[regexp [setting CLONE_GROUP_REGEXP] [plain_name [get_full_name $end]] -> group]} {
            dict incr votes $group
        }
    }
    if {![dict size $votes]} {
        return none
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
    set box [$inst getBBox]
    expr {abs([$box xMin] - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}
}

set report [open [setting STAGE_DIR]/clones.rpt w]
puts $report "# register  group  copy  loads  x_um  y_um  load pins"
set registers 0
set copies 0
set moved 0
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]

set candidates {}
foreach inst [[block] getInsts] {
    if {[string match [setting CLONE_PATTERN] [plain_name [$inst getName]]]
        && [string match [setting SCAN_FLOP]* [[$inst getMaster] getName]]} {
        lappend candidates $inst
    }
}

# Groups whose loads lie within the radius of a register or of a copy share
# it; the others get a copy among their loads.
set radius [dbu [setting CLONE_RADIUS]]
foreach inst $candidates {
    set master [$inst getMaster]
    set ::tree_cells {}
    set groups {}
    foreach leaf [leaves [[$inst findITerm QN] getNet] 1] {
        dict lappend groups [group_of [lindex $leaf 0]] $leaf
    }
    set real [lsearch -all -inline -not [dict keys $groups] none]
    if {[llength $real] < 2} {
        continue
    }

    set centres {}
    foreach group $real {
        dict set centres $group [centre [lmap leaf [dict get $groups $group] {lindex $leaf 0}]]
    }
    set order [lsort -real -index 1 [lmap group $real {list $group [distance $inst [dict get $centres $group]]}]]
    set sites {}
    foreach entry $order {
        set group [lindex $entry 0]
        set here [dict get $centres $group]
        set joined 0
        for {set index 0} {$index < [llength $sites]} {incr index} {
            lassign [lindex $sites $index] point members
            if {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1]) <= $radius} {
                lset sites $index 1 [concat $members $group]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend sites [list $here $group]
        }
    }

    # The register serves the site nearest to it, and moves there where
    # that lies beyond the radius; every other site gets a copy.
    lassign [lindex $sites 0] point members
    set here [centre_of $inst]
    if {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1]) > $radius} {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        incr moved
        puts $report [format "%s  %s  moved  -  %.2f  %.2f" [plain_name [$inst getName]] [join $members _] \
            [microns [lindex $point 0]] [microns [lindex $point 1]]]
    }
    if {[llength $sites] < 2} {
        continue
    }
    incr registers

    foreach site [lrange $sites 1 end] {
        set members [lindex $site 1]
        set group [join $members _]
        set loads {}
        foreach member $members {
            lappend loads {*}[dict get $groups $member]
        }
        set place [centre [lmap leaf $loads {lindex $leaf 0}]]
        set name "[$inst getName]_copy$group"
        set copy [odb::dbInst_create [block] $master $name]
        foreach pin {D CLK SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set low [odb::dbNet_create [block] "${name}_qn"]
        [$copy findITerm QN] connect $low
        $copy setLocation {*}$place
        $copy setPlacementStatus PLACED

        # A load whose path from QN holds an odd number of inversions reads
        # the complement of Q, as QN does; the others read Q and get an
        # inverter of their own.
        set high ""
        foreach leaf $loads {
            lassign $leaf iterm inverted
            $iterm disconnect
            if {!$inverted} {
                if {$high eq ""} {
                    set high [odb::dbNet_create [block] "${name}_q"]
                    set inverter [odb::dbInst_create [block] $inverter_master "${name}_inv"]
                    [$inverter findITerm A] connect $low
                    [$inverter findITerm Y] connect $high
                    $inverter setLocation {*}$place
                    $inverter setPlacementStatus PLACED
                }
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        incr copies
        set pins [lmap leaf $loads {plain_name "[[[lindex $leaf 0] getInst] getName]/[[[lindex $leaf 0] getMTerm] getName]"}]
        puts $report [format "%s  %s  %s  %d  %.2f  %.2f  %s" [plain_name [$inst getName]] $group [plain_name $name] \
            [llength $loads] [microns [lindex $place 0]] [microns [lindex $place 1]] $pins]
    }

    # inverters and buffers of the old tree that now drive nothing
    foreach cell [lreverse $::tree_cells] {
        set out [[$cell findITerm Y] getNet]
        set readers [llength [$out getBTerms]]
        foreach iterm [$out getITerms] {
            incr readers [$iterm isInputSignal]
        }
        if {!$readers} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $out
        }
    }
}
global_connect
close $report

figure moved_registers $moved
figure cloned_registers $registers
figure register_copies $copies
estimate_parasitics -placement
report_worst_slack -max
save_stage 3_2_clone
