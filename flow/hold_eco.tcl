# Hold ECO of npa on the routed database, timed on extracted wires

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
set folder [setting STAGE_DIR]

# Hold was repaired on estimated wires, which read a few ps better than
# the extracted ones. The routed wires are extracted here and each corner
# reads them, so that the repair sees what sign-off will see.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_constraints func
}

extract_routed $folder/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
figure eco_setup_wns_ps_before [format %.1f [worst_slack -max]]
figure eco_hold_wns_ps_before [format %.1f [worst_slack -min]]

# Cells placed before the ECO stay where they are. Where slew repair ran
# after the hold repair, the cells that it resized are placed and routed
# again too.
set before {}
set masters {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [$inst getMaster]
}

repair_hold [setting HOLD_ECO_MARGIN]

set added {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || ([info exists ::design_repaired] && [dict get $masters $name] ne [$inst getMaster])} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
figure eco_hold_buffers [llength $added]
detailed_placement
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The nets of each new buffer lost or gained a pin, so their wires go and
# the router lays them again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
figure eco_nets_rerouted [dict size $touched]
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $folder/congestion_eco.rpt
detailed_route -output_drc $folder/eco_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1
check_antennas -report_file $folder/eco_antenna.rpt

extract_routed $folder/5_3_hold_eco.spef
report_worst_slack -max
report_worst_slack -min
figure eco_setup_wns_ps_after [format %.1f [worst_slack -max]]
figure eco_hold_wns_ps_after [format %.1f [worst_slack -min]]
save_stage 5_3_hold_eco
