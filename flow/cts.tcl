# Clock trees of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
if {[info exists ::env(CTS_HOOK)]} {
    source $::env(CTS_HOOK)
} else {
    set cts_options {}
}

# The memories leave the clock while the trees are built and then hang on a
# leaf of the register tree next to them. Else the tree builder gives them
# a tree of their own, which arrives far from the flops. Macros behind a
# clock gate of their own stay, since the builder then balances them with
# the gate as it does the flops behind every other gate.
proc own_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

set macro_clocks {}
foreach inst [macros_of *] {
    set pin [$inst findITerm clk]
    if {[own_gate [$pin getNet]]} {
        continue
    }
    dict set macro_clocks $inst [[$pin getNet] getName]
    $pin disconnect
}

clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
    {*}$cts_options

# leaves: nets that drive register clock pins, by the clock port above them
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input {A CLK} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [clock_source [$pin getNet]]
                }
            }
        }
    }
    return ""
}

# Each memory gets a clock buffer of its own at its clock pin, fed from the
# ungated net of the register tree near it whose arrival is closest to the
# flops' mean less CTS_MACRO_ADVANCE. Clocking the memories a little early
# eases the 50 ps hold of their inputs, whose setup has the most room.
estimate_parasitics -placement

# nets of each clock reached from its port through buffers alone
proc ungated_nets {port} {
    set found {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                dict set found $out $inst
                lappend queue $out
            }
        }
    }
    return $found
}

proc mean_flop_arrival {port} {
    set total 0
    set count 0
    foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set halo [dbu [setting MACRO_HALO]]
set buffer_master [[ord::get_db] findMaster [setting CTS_MACRO_BUFFER]]
dict for {inst clock_net} $macro_clocks {
    set port [clock_source [[block] findNet $clock_net]]
    set taps [ungated_nets $port]
    set target [expr {[mean_flop_arrival $port] - [setting CTS_MACRO_ADVANCE] - [setting CTS_MACRO_BUFFER_DELAY]}]

    # the buffer stands just outside the halo, level with the clock pin
    set pin_box [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $halo}]
    } else {
        set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
    }

    # Taps are ranked by their arrival's gap to the aim plus a price on the
    # wire to the buffer.
    set candidates {}
    dict for {net driver} $taps {
        set there [centre_of $driver]
        set distance [expr {abs([lindex $there 0] - $x) + abs([lindex $there 1] - $y)}]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set score [expr {abs($arrival - $target) + [microns $distance] * [setting CTS_MACRO_WIRE_PRICE]}]
        lappend candidates [list $net $score $distance]
    }
    if {![llength $candidates]} {
        error "no ungated net of $port for [$inst getName]"
    }

    set buffer [odb::dbInst_create [block] $buffer_master "[$inst getName]_clock_buffer"]
    set leaf [odb::dbNet_create [block] "[$inst getName]_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    [$inst findITerm clk] connect $leaf
    $buffer setLocation $x [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    # The nearest few by the estimate are tried at the pin itself.
    set aim [expr {$target + [setting CTS_MACRO_BUFFER_DELAY]}]
    set best ""
    set best_gap 1e30
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 4] {
        lassign $candidate net gap distance
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set gap [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $aim)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
            set best_distance $distance
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts [format "memory %s clocked from %s, %.1f um away, %.1f ps off its aim of %.1f ps" \
        [$inst getName] [$best getName] [microns $best_distance] $best_gap $aim]
}
global_connect

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Both trees aim at the same insertion, so that paths between the clocks
# see no skew. The register clock's tree is the shorter one; buffers after
# its port bring its mean arrival to the core clock's.
proc mean_arrival {clock} {
    set total 0
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $sinks {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $sinks]}
}

set port [[block] findBTerm clk_reg]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set delays 0
while {[mean_arrival clk_core] - [mean_arrival clk_reg] > [setting CTS_BALANCE_STEP]} {
    insert_buffer -buffer_cell [setting CTS_DELAY_BUFFER] -net [[$port getNet] getName] \
        -location [list [microns [$pin_box xMin]] [microns [[[block] getCoreArea] yMin]]] \
        -buffer_name clk_reg_delay -net_name clk_reg_delayed
    incr delays
    estimate_parasitics -placement
}
puts [format "clk_reg delayed by %d buffers: mean arrival %.1f ps against %.1f ps" $delays \
    [mean_arrival clk_reg] [mean_arrival clk_core]]
figure clk_reg_delay_buffers $delays
read_constraints func
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup
repair_hold [setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
figure cts_setup_wns_ps [format %.1f [worst_slack -max]]
figure cts_hold_wns_ps [format %.1f [worst_slack -min]]
figure cts_cells [llength [[block] getInsts]]
figure utilization_pct [format %.2f [expr {100 * ([std_cell_area] + [macro_area]) / [core_area]}]]

save_stage 4_cts
write_def [setting STAGE_DIR]/4_cts.def
