# Scan chains by location, one clock domain a chain

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

proc plain_name {name} {
    string map {\\ {}} $name
}

# the clock port behind a clock pin, through gates, buffers and inverters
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
            set name [[$inst getMaster] getName]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $name]} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    if {$port eq ""} {
        error "clock net [$net getName] reaches no clock port"
    }
    set ::port_of($net) $port
    return $port
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set domains {}
foreach inst [[block] getInsts] {
    if {[string match [setting SCAN_FLOP]* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
dict for {clock flops} $domains {
    figure scan_flops_$clock [llength $flops]
}
if {[lsort [dict keys $domains]] ne {clk_core clk_reg}} {
    error "scan flops are clocked from [dict keys $domains], not from clk_core and clk_reg"
}

# Each chain takes a vertical stripe of its domain's flops, up the west
# half and down the east half, so that it starts and ends near the south
# edge where its ports are. Within a half, the flops behind one clock gate
# follow each other, so that most hops join flops on one branch of the
# clock tree. A hop between branches can see their skew, and a scan input
# needs a hold buffer for it.
proc stripe_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre_of $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set up [branch_order [lrange $by_x 0 [expr {$half - 1}]] -increasing]
    set down [branch_order [lrange $by_x $half end] -decreasing]
    lmap entry [concat $up $down] {lindex $entry 0}
}

# Branches in the order of their mean height, each run through in turns
# of direction, so that the step from one branch to the next stays short.
proc branch_order {entries direction} {
    set branches {}
    foreach entry $entries {
        dict lappend branches [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set ranked {}
    dict for {net members} $branches {
        set total 0
        foreach entry $members {
            set total [expr {$total + [lindex $entry 2]}]
        }
        lappend ranked [list [expr {double($total) / [llength $members]}] $members]
    }
    set order {}
    set turn $direction
    foreach branch [lsort -real $direction -index 0 $ranked] {
        lappend order {*}[lsort -integer $turn -index 2 [lindex $branch 1]]
        set turn [expr {$turn eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

proc stripes {flops count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre_of $inst]}]] {lindex $entry 0}]
    set stripes {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $by_x] / $count}]
        set last [expr {($index + 1) * [llength $by_x] / $count - 1}]
        lappend stripes [stripe_order [lrange $by_x $first $last]]
    }
    return $stripes
}

set count [setting SCAN_CHAINS]
set register_chain [setting SCAN_REG_CHAIN]
set chains {}
set core_stripes [stripes [dict get $domains clk_core] [expr {$count - 1}]]
for {set index 0} {$index < $count} {incr index} {
    if {$index == $register_chain} {
        dict set chains $index [list clk_reg [stripe_order [dict get $domains clk_reg]]]
    } else {
        dict set chains $index [list clk_core [lindex $core_stripes 0]]
        set core_stripes [lrange $core_stripes 1 end]
    }
}

# A buffer at each scan port, placed at the pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc port_buffer {port name} {
    set bterm [[block] findBTerm $port]
    set buffer [odb::dbInst_create [block] $::buffer_master $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[[block] getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc detach_port {port} {
    set bterm [[block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    # A constant that only fed the port goes with it.
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

set report [open [setting STAGE_DIR]/scan_chains.rpt w]
puts $report "# chain  clock  flops  wire_um  first  last"
set listing [open [setting STAGE_DIR]/scan_chains.txt w]
dict for {index chain} $chains {
    lassign $chain clock flops

    # Nets at the ports take the ports' names, as netlists written from the
    # layout join them by name.
    detach_port scan_in\[$index\]
    set in_net [odb::dbNet_create [block] scan_in\[$index\]]
    [[block] findBTerm scan_in\[$index\]] connect $in_net
    set in_buffer [port_buffer scan_in\[$index\] scan_in_buffer_$index]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create [block] scan_in_${index}_buffered]
    [$in_buffer findITerm Y] connect $previous

    set wire 0
    set last_place [centre_of $in_buffer]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        set place [centre_of $flop]
        set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        set last_place $place
        puts $listing "$index $clock [plain_name [$flop getName]]"
    }

    detach_port scan_out\[$index\]
    set out_buffer [port_buffer scan_out\[$index\] scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create [block] scan_out\[$index\]]
    [$out_buffer findITerm Y] connect $out_net
    [[block] findBTerm scan_out\[$index\]] connect $out_net

    puts $report [format "%d  %s  %d  %.0f  %s  %s" $index $clock [llength $flops] [microns $wire] \
        [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
}
close $listing
close $report
global_connect

figure scan_chains [dict size $chains]
save_stage 3_3_stitch

# The copies and the chains are the last changes to the logic, so sign-off
# compares the final netlist with this one and this one with the RTL.
write_verilog [setting STAGE_DIR]/3_3_stitch.v
