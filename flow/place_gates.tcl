# Each memory's own clock gate moved beside the memory's clock pin, just
# outside the halo on the pin's side, before repair and detailed placement
# legalize it. Global placement leaves a gate between its memory and the
# logic that drives its enable; moved here, the gated branch stays short
# and the enable's wire takes the distance, which has the whole cycle.

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

set halo [dbu [setting MACRO_HALO]]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set gate ""
    foreach other [[$clock_pin getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq ""} {
        error "[$inst getName]: its clock pin is not driven by a clock gate"
    }
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set box [$inst getBBox]
    set gate_box [$gate getBBox]
    set width [expr {[$gate_box xMax] - [$gate_box xMin]}]
    set height [expr {[$gate_box yMax] - [$gate_box yMin]}]
    set before [microns [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x)
        + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED
    puts [format "gate %s of %s: %.2f um from the clock pin after global placement, moved beside it" \
        [$gate getName] [$inst getName] $before]
    incr moved
}
if {$moved == 0} {
    error "no memory clock gate found"
}
figure gates_moved $moved

save_stage 3_3_gates
