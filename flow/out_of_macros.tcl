# Cells that global placement left over a memory, moved to the nearest
# point outside the memory's halo and inside the core, before the spare
# stage, which would otherwise take each to stand where no cell can, and
# look for spare room within reach of that point. Detailed placement later
# puts them on legal sites as it does every other cell.

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [dbu [setting MACRO_HALO]]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set moved 0
set farthest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        # the nearest side that lies inside the core
        set best ""
        foreach {side nx ny distance} [list \
                west [expr {$x0 - 1}] $y [expr {$x - $x0}] east [expr {$x1 + 1}] $y [expr {$x1 - $x}] \
                south $x [expr {$y0 - 1}] [expr {$y - $y0}] north $x [expr {$y1 + 1}] [expr {$y1 - $y}]] {
            if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $nx $ny $distance]
            }
        }
        if {$best eq ""} {
            error "[$inst getName] lies over a memory with no side inside the core"
        }
        lassign $best nx ny distance
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set left [expr {$nx < $x0 ? $nx - $width : $nx}]
        set bottom [expr {$ny < $y0 ? $ny - $height : ($ny > $y1 ? $ny : $ny - $height / 2)}]
        if {$ny == $y} {
            set bottom [expr {$y - $height / 2}]
        }
        $inst setLocation $left $bottom
        incr moved
        set farthest [expr {max($farthest, $distance)}]
        break
    }
}
puts [format "moved %d cells from over the memories, the farthest by %.2f um" $moved [microns $farthest]]
figure cells_moved_out_of_macros $moved

save_stage 3_2_out
