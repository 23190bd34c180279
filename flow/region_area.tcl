# Cell area and free area west of the LLR store, beneath it and east of it

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set core [[block] getCoreArea]
lassign [memory_box u_llr] llr_x1 llr_y1 llr_x2
set halo [dbu [setting MACRO_HALO]]

set regions [dict create \
    west [list [$core xMin] [$core yMin] $llr_x1 [$core yMax]] \
    beneath [list $llr_x1 [$core yMin] $llr_x2 $llr_y1] \
    east [list $llr_x2 [$core yMin] [$core xMax] [$core yMax]]]

proc overlap {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    set dx [expr {min($bx2, $x2) - max($bx1, $x1)}]
    set dy [expr {min($by2, $y2) - max($by1, $y1)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    expr {double($dx) * $dy}
}

# Macros with their halos, and the pin channels, take no cells.
set taken {}
foreach inst [macros_of *] {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set cells [dict create west 0 beneath 0 east 0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set cells $name [expr {[dict get $cells $name] + double([$master getWidth]) * [$master getHeight]}]
            break
        }
    }
}

set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set total_cells 0
set total_free 0
puts [format "%-8s %10s %10s %10s %8s" region area_um2 free_um2 cells_um2 density]
dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set free $area
    foreach box $taken {
        set free [expr {$free - [overlap $box $x1 $y1 $x2 $y2]}]
    }
    set cell_area [dict get $cells $name]
    set total_cells [expr {$total_cells + $cell_area}]
    set total_free [expr {$total_free + $free}]
    puts [format "%-8s %10.1f %10.1f %10.1f %7.1f%%" $name [expr {$area / $scale}] [expr {$free / $scale}] \
        [expr {$cell_area / $scale}] [expr {100 * $cell_area / $free}]]
}
puts [format "%-8s %10s %10.1f %10.1f %7.1f%%" core "" [expr {$total_free / $scale}] [expr {$total_cells / $scale}] \
    [expr {100 * $total_cells / $total_free}]]
