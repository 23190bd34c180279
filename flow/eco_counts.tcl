# Functional ECO 1 of npa on the routed release database: the context
# counts of the last solve, readable at CTX_COUNT0 to CTX_COUNT7

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
set folder [setting STAGE_DIR]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cells of the release database, by their RTL names: a register's name
# loses the suffix that synthesis gave it.
set release_cells {}
set fill {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    set name [plain_name [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set release_cells $name $inst
}
figure eco_fill_before [llength $fill]

# Release nets that only gain pins keep their wires, and the router adds
# the branches to the new pins. A net that loses a pin is routed again,
# since its old wire still reaches that pin.
set release_nets {}
foreach net [[block] getNets] {
    dict set release_nets [$net getName] 1
}
set lost_pin {}

# No release cell moves: each is locked until the views are written.
set unlocked {}
dict for {name inst} $release_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

proc cell {name} {
    if {![dict exists $::release_cells $name]} {
        error "the release database has no cell $name"
    }
    dict get $::release_cells $name
}

proc net_of {name pin} {
    set net [[[cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

# New cells are placed at a target and legalized later. Their names for
# registers and the clock gate are those that synthesis gives the patched
# RTL, so that the equivalence check pairs them.
set added {}
proc add_cell {master_name name place} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc gate {master name place inputs} {
    set inst [add_cell $master $name $place]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [odb::dbNet_create [block] ${name}_y]
    [$inst findITerm Y] connect $out
    return $out
}

# The new gate drives the D pin, and the old logic of the D pin drives it.
proc take_d_pin {flop master name place inputs} {
    set d [[cell $flop] findITerm D]
    set old [$d getNet]
    dict set ::lost_pin [$old getName] 1
    $d disconnect
    set inst [add_cell $master $name $place]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect [expr {$net eq "OLD" ? $old : $net}]
    }
    $d connect [odb::dbNet_create [block] ${name}_y]
    [$inst findITerm Y] connect [$d getNet]
}

# Sources in the release netlist
set counts {}
for {set context 0} {$context < 8} {incr context} {
    for {set bit 0} {$bit < 13} {incr bit} {
        dict set counts $context $bit [cell "u_datapath.u_accum.context_slice\[$context\].ac_count\[$bit\]"]
    }
}
set array_points [lmap inst [concat {*}[lmap {context bits} $counts {dict values $bits}]] {centre_of $inst}]
set array_centre [centre $array_points]
set register_centre [centre [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {centre_of [cell "u_regs.s_axi_rdata\[$bit\]"]}]]

# The new sinks hang on a leaf that clocks the accumulators' context gates,
# so that the copies see the clock where the counts do: of those leaves,
# the one whose buffer lies nearest the counts.
set leaf ""
set best 1e12
for {set context 0} {$context < 8} {incr context} {
    set net [net_of "u_datapath.u_accum.context_slice\[$context\].u_context_gate.u_icg" CLK]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [centre_of [$iterm getInst]]
            set distance [expr {abs([lindex $place 0] - [lindex $array_centre 0]) + abs([lindex $place 1] - [lindex $array_centre 1])}]
            if {$distance < $best} {
                set best $distance
                set leaf $net
            }
        }
    }
}
puts "new sinks on [$leaf getName], its buffer [format %.1f [microns $best]] um from the counts"

# Reset register of the copies, beside the control unit's and fed and
# clocked as it is. On the gate's leaf it would be the earliest sink of
# clk_core by 20 ps and widen the skew beyond its limit.
set reset_place [centre_of [cell u_ctrl.u_reset.reset_n]]
set reset_flop [add_cell SDFHx1_ASAP7_75t_L {u_count_reset.reset_n$_DFF_P_} $reset_place]
foreach pin {D SE CLK} {
    [$reset_flop findITerm $pin] connect [net_of u_ctrl.u_reset.reset_n $pin]
}
set in_reset [odb::dbNet_create [block] count_reset_qn]
[$reset_flop findITerm QN] connect $in_reset

# Clock gate, enabled at the solve's end (engine in SOLVE and solve_done,
# 3'b010 and 1) and through the reset. It stands beside the leaf buffer,
# and it is an ICGx4 (2.1 fF at CLK, against 5.7 for the tree's ICGx8DC):
# every fF on the leaf delays the context gates' clock, and with it the
# solver's read of the counts.
set gate_place {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate_place [centre_of [$iterm getInst]]
    }
}
set solve_and_done [gate NOR2x1_ASAP7_75t_R eco_count_solve_done $gate_place \
    [list A [net_of u_ctrl.engine_state\[1\] QN] B [net_of u_solver.solve_done QN]]]
set enable [gate AO31x2_ASAP7_75t_R eco_count_enable $gate_place \
    [list A1 [net_of u_ctrl.engine_state\[2\] QN] A2 [net_of u_ctrl.engine_state\[0\] QN] A3 $solve_and_done B $in_reset]]
set clock_gate [add_cell ICGx4_ASAP7_75t_L u_count_gate.u_icg $gate_place]
[$clock_gate findITerm CLK] connect $leaf
[$clock_gate findITerm ENA] connect $enable
[$clock_gate findITerm SE] connect [net_of "u_datapath.u_accum.context_slice\[0\].u_context_gate.u_icg" SE]
set count_clock [odb::dbNet_create [block] count_clk]
$count_clock setSigType CLOCK
[$clock_gate findITerm GCLK] connect $count_clock

# The gate alone would drive 104 clock pins at 82 ps of slew at TT, over
# the 60 ps limit, so it drives five leaf buffers of the tree's kind, each
# for about 21 copies that lie side by side.
set order {}
dict for {context bits} $counts {
    dict for {bit source} $bits {
        lappend order [list [expr {13 * $context + $bit}] {*}[centre_of $source]]
    }
}
set order [lsort -integer -index 1 $order]
set leaf_nets {}
set groups 5
for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $order] / $groups}]
    set last [expr {($group + 1) * [llength $order] / $groups - 1}]
    set members [lrange $order $first $last]
    set buffer [add_cell BUFx12f_ASAP7_75t_L u_count_gate_buffer_$group [centre [lmap entry $members {lrange $entry 1 2}]]]
    [$buffer findITerm A] connect $count_clock
    set net [odb::dbNet_create [block] count_clk_$group]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach entry $members {
        dict set leaf_nets [lindex $entry 0] $net
    }
}

# Copies, each beside the count bit that it takes, cleared in reset. The
# D gate is the kit's smallest NOR2 (0.45 fF an input, against 0.95 for
# NOR2x1), since its input is a new load on the count flop, which the
# solver also reads.
set copies {}
dict for {context bits} $counts {
    dict for {bit source} $bits {
        set index [expr {13 * $context + $bit}]
        set place [centre_of $source]
        set d [gate NOR2xp33_ASAP7_75t_R eco_count_d_$index $place [list A [[$source findITerm QN] getNet] B $in_reset]]
        set copy [add_cell SDFHx1_ASAP7_75t_L "context_counts\\\[$index\\\]\$_SDFF_PP0_" $place]
        [$copy findITerm D] connect $d
        [$copy findITerm CLK] connect [dict get $leaf_nets $index]
        [$copy findITerm SE] connect [[$source findITerm SE] getNet]
        [$copy findITerm QN] connect [odb::dbNet_create [block] eco_count_qn_$index]
        dict set copies $context $bit $copy
    }
}

# Selection of one context's copy by the read address [4:2], near the
# array, so that 13 wires cross to the register file. The copies give
# their complements, so AOI22 pairs and an AND4 give the count.
set address {}
foreach bit {2 3 4} {
    set low [net_of u_regs.read_address\[$bit\] QN]
    set high [gate INVx1_ASAP7_75t_R eco_count_address_$bit $array_centre [list A $low]]
    dict set address $bit [list $low $high]
}
set selects {}
for {set context 0} {$context < 8} {incr context} {
    set inputs {}
    foreach pin {A B C} bit {2 3 4} {
        lappend inputs $pin [lindex [dict get $address $bit] [expr {($context >> ($bit - 2)) & 1}]]
    }
    lappend selects [gate AND3x2_ASAP7_75t_R eco_count_select_$context $array_centre $inputs]
}
set towards [list [expr {([lindex $array_centre 0] * 2 + [lindex $register_centre 0]) / 3}] \
                  [expr {([lindex $array_centre 1] * 2 + [lindex $register_centre 1]) / 3}]]
set selected {}
for {set bit 0} {$bit < 13} {incr bit} {
    set pairs {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set even [dict get $copies [expr {2 * $pair}] $bit]
        set odd [dict get $copies [expr {2 * $pair + 1}] $bit]
        lappend pairs [gate AOI22x1_ASAP7_75t_R eco_count_pair_${bit}_$pair [centre [list [centre_of $even] [centre_of $odd]]] \
            [list A1 [lindex $selects [expr {2 * $pair}]] A2 [[$even findITerm QN] getNet] \
                  B1 [lindex $selects [expr {2 * $pair + 1}]] B2 [[$odd findITerm QN] getNet]]]
    }
    lappend selected [gate AND4x1_ASAP7_75t_R eco_count_selected_$bit $towards \
        [list A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3]]]
}

# Read decode beside the response registers: a read of 0x080 to 0x09C
# (byte address bit 7 set, bits 11 to 8, 6 and 5 clear) or of ID, in
# READ_EXECUTE (3'd4) out of register reset
set read_low {}
for {set bit 2} {$bit < 12} {incr bit} {
    dict set read_low $bit [net_of u_regs.read_address\[$bit\] QN]
}
set state_low [lmap bit {0 1 2} {net_of u_regs.state\[$bit\] QN}]
set register_reset [net_of u_regs.u_reset.reset_n QN]
set here $register_centre
set executing [gate NOR2x1_ASAP7_75t_R eco_read_state $here [list A [lindex $state_low 2] B $register_reset]]
set read_go [gate AND3x1_ASAP7_75t_R eco_read_go $here [list A $executing B [lindex $state_low 1] C [lindex $state_low 0]]]
set upper [gate AND4x1_ASAP7_75t_R eco_read_upper $here \
    [list A [dict get $read_low 5] B [dict get $read_low 6] C [dict get $read_low 8] D [dict get $read_low 9]]]
set upper_go [gate AND3x1_ASAP7_75t_R eco_read_upper_go $here [list A [dict get $read_low 10] B [dict get $read_low 11] C $read_go]]
set bit7 [gate INVx1_ASAP7_75t_R eco_read_bit7 $here [list A [dict get $read_low 7]]]
set count_read [gate AND3x2_ASAP7_75t_R eco_read_counts $here [list A $upper B $upper_go C $bit7]]
set lower [gate AND4x1_ASAP7_75t_R eco_read_lower $here \
    [list A [dict get $read_low 2] B [dict get $read_low 3] C [dict get $read_low 4] D [dict get $read_low 7]]]
set id_read [gate AND3x1_ASAP7_75t_R eco_read_id $here [list A $upper B $upper_go C $lower]]
set not_count_read [gate INVx1_ASAP7_75t_R eco_read_counts_n $here [list A $count_read]]
set not_id_read [gate INVx1_ASAP7_75t_R eco_read_id_n $here [list A $id_read]]

# Read data and response: the count on [12:0], version 2 in ID [15:8]
# (bit 8 cleared, bit 9 set) and OKAY in place of DECERR
for {set bit 0} {$bit < 13} {incr bit} {
    set flop "u_regs.s_axi_rdata\[$bit\]"
    set place [centre_of [cell $flop]]
    set count_bit [lindex $selected $bit]
    if {$bit == 8} {
        set merged [gate AO21x1_ASAP7_75t_R eco_rdata_merge_8 $place [list A1 $count_bit A2 $count_read B [net_of $flop D]]]
        take_d_pin $flop AND2x2_ASAP7_75t_R eco_rdata_8 $place [list A $merged B $not_id_read]
    } elseif {$bit == 9} {
        take_d_pin $flop AO211x2_ASAP7_75t_R eco_rdata_9 $place [list A1 $count_bit A2 $count_read B OLD C $id_read]
    } else {
        take_d_pin $flop AO21x1_ASAP7_75t_R eco_rdata_$bit $place [list A1 $count_bit A2 $count_read B OLD]
    }
}
foreach bit {0 1} {
    set flop "u_regs.s_axi_rresp\[$bit\]"
    take_d_pin $flop AND2x2_ASAP7_75t_R eco_rresp_$bit [centre_of [cell $flop]] [list A OLD B $not_count_read]
}

# Write decode: a write of 0x080 to 0x09C in WRITE_EXECUTE (3'd3) answers
# SLVERR, so bresp[0] is cleared where it gave DECERR
set write_low {}
foreach bit {5 6 7 8 9 10 11} {
    dict set write_low $bit [net_of u_regs.write_address\[$bit\] QN]
}
set flop "u_regs.s_axi_bresp\[0\]"
set here [centre_of [cell $flop]]
set writing [gate NOR3x1_ASAP7_75t_R eco_write_state $here [list A [lindex $state_low 1] B [lindex $state_low 0] C $register_reset]]
set write_go [gate AND2x2_ASAP7_75t_R eco_write_go $here [list A $writing B [lindex $state_low 2]]]
set write_upper [gate AND4x1_ASAP7_75t_R eco_write_upper $here \
    [list A [dict get $write_low 5] B [dict get $write_low 6] C [dict get $write_low 8] D [dict get $write_low 9]]]
set write_bit7 [gate INVx1_ASAP7_75t_R eco_write_bit7 $here [list A [dict get $write_low 7]]]
set write_low_go [gate AND2x2_ASAP7_75t_R eco_write_low_go $here [list A $write_go B $write_bit7]]
set count_write [gate AND4x1_ASAP7_75t_R eco_write_counts $here \
    [list A $write_upper B [dict get $write_low 10] C [dict get $write_low 11] D $write_low_go]]
set not_count_write [gate INVx1_ASAP7_75t_R eco_write_counts_n $here [list A $count_write]]
take_d_pin $flop AND2x2_ASAP7_75t_R eco_bresp_0 $here [list A OLD B $not_count_write]

# Scan: the new flops join the chain of the count bit of context 0, bit 0,
# right after it, in a short walk from there.
set chain_file [setting SCAN_LIST]
set listing {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
    lappend listing $line
}
close $handle
set first [cell "u_datapath.u_accum.context_slice\[0\].ac_count\[0\]"]
set first_name [plain_name [$first getName]]
set position [lsearch -exact -index 2 $listing $first_name]
if {$position < 0} {
    error "$first_name is in no scan chain of $chain_file"
}
lassign [lindex $listing $position] chain clock
set next_name [lindex $listing [expr {$position + 1}] 2]
if {[lindex $listing [expr {$position + 1}] 0] ne $chain} {
    error "$first_name ends its chain"
}
regsub {\$_[A-Z0-9_]+$} $next_name {} next_name
set next [cell $next_name]

# The flops of one leaf buffer follow each other, as in the release's
# chains, so that most hops see no skew between branches.
set walk {}
set left [concat $reset_flop [concat {*}[lmap {context bits} $copies {dict values $bits}]]]
set here [centre_of $first]
set branch ""
while {[llength $left]} {
    set best 1e12
    set index 0
    foreach inst $left {
        set place [centre_of $inst]
        set distance [expr {abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])}]
        if {[[$inst findITerm CLK] getNet] ne $branch} {
            set distance [expr {$distance + 1e9}]
        }
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    set inst [lindex $left $nearest]
    lappend walk $inst
    set left [lreplace $left $nearest $nearest]
    set here [centre_of $inst]
    set branch [[$inst findITerm CLK] getNet]
}

set si [$next findITerm SI]
set previous [$si getNet]
dict set lost_pin [$previous getName] 1
$si disconnect
foreach inst $walk {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
$si connect $previous
set added_names [lmap inst $walk {string cat $chain " " $clock " " [plain_name [$inst getName]]}]
set listing [linsert $listing [expr {$position + 1}] {*}$added_names]
set handle [open $folder/scan_chains.txt w]
puts $handle [join $listing \n]
close $handle
figure eco_scan_flops [llength $walk]
global_connect

# Placement: the fill goes, every release cell is locked, the new cells
# take legal sites near their targets, and the fill comes back wherever no
# new cell went.
proc place_new {cells} {
    detailed_placement
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
}

foreach entry $fill {
    odb::dbInst_destroy [[block] findInst [lindex $entry 0]]
}
place_new $added
figure eco_cells_logic [llength $added]

# Touched nets are routed again: new nets and those that lost a pin from
# the start, the others from their release wires.
proc touched_nets {cells} {
    set touched {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

proc route_touched {touched} {
    global_route -start_incremental
    dict for {name net} $touched {
        if {[dict exists $::release_nets $name] && ![dict exists $::lost_pin $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file [setting STAGE_DIR]/congestion_eco.rpt
}

set touched [touched_nets $added]
route_touched $touched
save_stage 8_eco_placed

# Slew and load of the new nets (the copies' reset reaches 104 gates), then
# hold of the new short paths (count to copy, scan hops), on the global
# routes. Release cells, and nets that no new pin touches, stay as they are.
estimate_parasitics -global_routing
set new {}
foreach inst $added {
    dict set new [$inst getName] 1
}
set names_before {}
set held {}
foreach inst [[block] getInsts] {
    dict set names_before [$inst getName] 1
    if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
repair_hold [setting HOLD_ECO_MARGIN]
foreach object $held {
    $object setDoNotTouch 0
}
set buffers {}
foreach inst [[block] getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend buffers $inst
    }
}
figure eco_repair_buffers [llength $buffers]
if {[llength $buffers]} {
    place_new $buffers
    set more [touched_nets $buffers]
    route_touched $more
    set touched [dict merge $touched $more]
}
set added [concat $added $buffers]
figure eco_nets_rerouted [dict size $touched]
check_placement -verbose

detailed_route -output_drc $folder/eco_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1
check_antennas -report_file $folder/eco_antenna.rpt

# Fill: each release filler comes back unless a new cell covers it, and
# the gaps left beside new cells get fillers of their own.
set boxes [lmap inst $added {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set removed [open $folder/removed_fill.txt w]
set kept_fill 0
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
            set covered 1
            break
        }
    }
    if {$covered} {
        puts $removed [plain_name $name]
        continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
}
close $removed
figure eco_fill_removed [expr {[llength $fill] - $kept_fill}]
set count_before [llength [[block] getInsts]]
filler_placement -prefix ECO_FILL_ [setting FILL_CELLS]
figure eco_fill_added [expr {[llength [[block] getInsts]] - $count_before}]
global_connect
check_placement -verbose

figure eco_cells_added [llength $added]
set report [open $folder/eco_cells.rpt w]
puts $report "# cell  master  x_um  y_um"
foreach inst $added {
    set box [$inst getBBox]
    puts $report [format "%s  %s  %.3f  %.3f" [plain_name [$inst getName]] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}
save_stage 8_eco
write_def $folder/8_eco.def
write_verilog $folder/8_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $folder/8_eco.spef
foreach corner $::corners {
    read_spef -corner $corner $folder/8_eco.spef
}
read_constraints func
report_worst_slack -max
report_worst_slack -min
figure eco_setup_wns_ps [format %.1f [worst_slack -max]]
figure eco_hold_wns_ps [format %.1f [worst_slack -min]]
