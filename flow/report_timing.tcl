# Timing of a stage at the slow and fast corners, by pipeline stage

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
parasitics

set folder [setting STAGE_DIR]
set summary [open $folder/timing.rpt w]

# corners
puts $summary "corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps"
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set setup_total [total_negative_slack -max -corner $corner]
    set hold_total [total_negative_slack -min -corner $corner]
    puts $summary [format "%-6s  %12.1f  %12.1f  %11.1f  %11.1f" $corner $setup $setup_total $hold $hold_total]
    figure setup_wns_ps_$corner [format %.1f $setup]
    figure setup_tns_ps_$corner [format %.1f $setup_total]
    figure hold_wns_ps_$corner [format %.1f $hold]
}

# pipeline stages
# Registers group by the tag that begins their own name (nz_noise_a), the
# solver's by its instance.
proc tag_of {name} {
    set leaf [lindex [split [string map {\\ {}} $name] .] end]
    foreach tag {rd mq al ss id nz pr ds ac} {
        if {[string match ${tag}_* $leaf]} {
            return $tag
        }
    }
    if {[string match *u_solver* $name]} {
        return solver
    }
    return other
}

# Scan inputs are left out: SE is free in the flow, and SI is shift only.
set groups {}
foreach pin [all_registers -data_pins] {
    if {![regexp {/(SE|SI)$} [get_full_name $pin]]} {
        dict lappend groups [tag_of [get_full_name $pin]] $pin
    }
}
foreach inst [macros_of *] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![regexp {/clk$} [get_full_name $pin]]} {
            dict lappend groups macro $pin
        }
    }
}

proc path_depth {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        set inst [get_name [$pin instance]]
        if {$inst ne "" && $inst ni $cells} {
            lappend cells $inst
        }
    }
    expr {[llength $cells] - 2}
}

set details $folder/timing_paths.rpt
file delete $details
puts $summary ""
puts $summary "stage   endpoints  failing  worst_ps  tns_ps  depth  start -> end"
foreach tag {rd mq al ss id nz pr ds ac solver macro other} {
    if {![dict exists $groups $tag]} {
        puts $summary [format "%-6s  %9d" $tag 0]
        continue
    }
    set worst 1e30
    set worst_pin ""
    set total 0
    set failing 0
    foreach pin [dict get $groups $tag] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    set end [lindex [find_timing_paths -to $worst_pin -path_delay max -corner slow] 0]
    set start [get_full_name [get_property $end startpoint]]
    puts $summary [format "%-6s  %9d  %7d  %8.1f  %6.0f  %5d  %s -> %s" $tag [llength [dict get $groups $tag]] \
        $failing $worst $total [path_depth $end] [string map {\\ {}} $start] [string map {\\ {}} [get_full_name $worst_pin]]]
    report_checks -to $worst_pin -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $details
}

# memory clock gates
# A memory behind a clock gate of its own has two enable checks: the
# gate's enable against the gate's clock and the macro's ce_in against the
# gated clock. Setup is read at the slow corner and hold at the fast one.
# Levels without such gates print nothing here.
proc path_slack {pin delay corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
        return "unconstrained"
    }
    format %.1f [get_property $path slack]
}
set gated {}
foreach inst [macros_of *] {
    set clock_pin [$inst findITerm clk]
    foreach other [[$clock_pin getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            lappend gated [list [$inst getName] [[$other getInst] getName]]
        }
    }
}
if {[llength $gated]} {
    puts $summary ""
    puts $summary "memory gate                        enable setup  enable hold  ce_in setup  ce_in hold"
    set worst_setup 1e30
    set worst_hold 1e30
    foreach pair $gated {
        lassign $pair macro gate
        set enable_setup [path_slack [get_pins $gate/ENA] max slow]
        set enable_hold [path_slack [get_pins $gate/ENA] min fast]
        set ce_setup [path_slack [get_pins $macro/ce_in] max slow]
        set ce_hold [path_slack [get_pins $macro/ce_in] min fast]
        puts $summary [format "%-34s %12s  %11s  %11s  %10s" [string map {\\ {}} $gate] \
            $enable_setup $enable_hold $ce_setup $ce_hold]
        foreach slack [list $enable_setup $ce_setup] {
            if {[string is double -strict $slack] && $slack < $worst_setup} { set worst_setup $slack }
        }
        foreach slack [list $enable_hold $ce_hold] {
            if {[string is double -strict $slack] && $slack < $worst_hold} { set worst_hold $slack }
        }
        report_checks -to [get_pins $gate/ENA] -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $details
    }
    figure memory_enable_setup_wns_ps_slow $worst_setup
    figure memory_enable_hold_wns_ps_fast $worst_hold
}

# threshold mix
set counts {L 0 R 0 SL 0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary ""
puts $summary [format "cells %d  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
figure slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary

set text [open $folder/timing.rpt]
puts [read $text]
close $text
