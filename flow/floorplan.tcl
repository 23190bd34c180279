# Floorplan of npa: outline, macros, pin channels, pins and taps

source $::env(FLOW_DIR)/lib.tcl

read_physical
read_libraries
read_verilog [setting NETLIST]
link_design npa
read_constraints func

# area to place
# Scan flops replace the plain ones after the floorplan, so the outline
# counts each flop at the size of its scan twin.
set cell_area [std_cell_area]
set memory_area [macro_area]
set scan_growth 0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set growth [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    set scan_growth [expr {$scan_growth + [microns [microns $growth]]}]
    incr flops
}

# The outline is fixed, so utilization follows from the netlist.
lassign [setting DIE_AREA] die_x1 die_y1 die_x2 die_y2
lassign [setting CORE_AREA] core_x1 core_y1 core_x2 core_y2
set margin $core_x1
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
initialize_floorplan -site [setting SITE] -die_area [setting DIE_AREA] -core_area [setting CORE_AREA]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

set site [find_site [setting SITE]]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap [[ord::get_db] findMaster [setting TAP_CELL]]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set placed_area [expr {$cell_area + $scan_growth + $memory_area}]

figure netlist_cells [llength [[block] getInsts]]
figure flops $flops
figure cell_area_um2 [format %.1f $cell_area]
figure scan_growth_um2 [format %.1f $scan_growth]
figure macro_area_um2 [format %.1f $memory_area]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure core_um [format "%.3f x %.3f" $core_width $core_height]

# macros
# Each macro has its pins on the west edge of its own outline, so MY faces
# them east and R0 faces them west. A memory of several slices stands as
# columns of slices, with the halos and a pin channel between them, and as
# rows from the top down. SLICE_FACING gives the side that each memory's
# slices face, as pattern and side pairs, east where none matches.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set halo [setting MACRO_HALO]
set channel [setting SAMPLE_CHANNEL]
set pin_channel [setting PIN_CHANNEL]
set stack_gap [expr {2 * $halo}]
set slice_facing {}
if {[info exists ::env(SLICE_FACING)]} {
    set slice_facing $::env(SLICE_FACING)
}

proc facing_of {wrapper} {
    foreach {pattern side} $::slice_facing {
        if {[string match $pattern $wrapper]} {
            return $side
        }
    }
    return east
}

proc place_memory {wrapper x y columns} {
    global site_width stack_gap halo pin_channel
    set slices [memory_macros $wrapper]
    set master [[lindex $slices 0] getMaster]
    set orientation [expr {[facing_of $wrapper] eq "west" ? "R0" : "MY"}]
    set column_pitch [expr {[microns [$master getWidth]] + 2 * $halo + $pin_channel}]
    set row_pitch [expr {[microns [$master getHeight]] + $stack_gap}]
    set index 0
    foreach inst $slices {
        set slice_x [snap [expr {$x + ($index % $columns) * $column_pitch}] $site_width]
        set slice_y [expr {$y - ($index / $columns) * $row_pitch}]
        place_macro -macro_name [$inst getName] -location [list $slice_x $slice_y] -orientation $orientation
        incr index
    }
}

# width and height of a memory placed in columns
proc memory_size {wrapper columns} {
    global stack_gap halo pin_channel
    set slices [memory_macros $wrapper]
    set master [[lindex $slices 0] getMaster]
    set columns [expr {min($columns, [llength $slices])}]
    set rows [expr {([llength $slices] + $columns - 1) / $columns}]
    list [expr {$columns * [microns [$master getWidth]] + ($columns - 1) * (2 * $halo + $pin_channel)}] \
        [expr {$rows * [microns [$master getHeight]] + ($rows - 1) * $stack_gap}]
}

set banks [concat {*}[lmap wrapper {u_smp_a_even u_smp_a_odd u_smp_b_even u_smp_b_odd} {memory_macros $wrapper}]]
set bank_slices [llength [memory_macros u_smp_a_even]]
lassign [memory_size u_smp_a_even $bank_slices] bank_width bank_height
set stack_bottom [snap [expr {$bottom + ($core_height - 2 * $bank_height - $stack_gap) / 2}] $row_height]

# reader A in the west column, reader B east of it; the even bank on top
set column 0
foreach reader {a b} {
    set x [snap [expr {$left + $column * ($bank_width + $channel)}] $site_width]
    place_memory u_smp_${reader}_odd $x $stack_bottom $bank_slices
    place_memory u_smp_${reader}_even $x [expr {$stack_bottom + $bank_height + $stack_gap}] $bank_slices
    incr column
}

set llr [memory_macros u_llr]
set llr_columns [expr {[info exists ::env(LLR_COLUMNS)] && $::env(LLR_COLUMNS) ne "" ? $::env(LLR_COLUMNS) : 1}]
set llr_slice_height [microns [[[lindex $llr 0] getMaster] getHeight]]
set llr_x [snap [expr {$left + 2 * $bank_width + $channel + [setting LLR_GAP]}] $site_width]
# The placer puts a macro's pins on track, which can move it up by a pitch.
place_memory u_llr $llr_x [expr {$top - $llr_slice_height - [setting LLR_TOP_GAP]}] $llr_columns

set store [memory_macros u_mtx]
set store_width [microns [[[lindex $store 0] getMaster] getWidth]]
set store_height [microns [[[lindex $store 0] getMaster] getHeight]]
set store_y [snap [expr {$bottom + ($core_height - $store_height) / 2}] $row_height]
place_macro -macro_name [[lindex $store 0] getName] -location [list [expr {$right - $store_width}] $store_y] -orientation R0

set core_box [[block] getCoreArea]
foreach inst [concat $banks $llr $store] {
    $inst setPlacementStatus FIRM
    if {![$core_box contains [[$inst getBBox] getBox]]} {
        error "[$inst getName] lies outside the core"
    }
    set box [$inst getBBox]
    puts [format "macro %-22s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# pin channels
# Soft blockages in front of each macro's pins keep the placer's logic out
# of the channel, which then holds the hold buffers and the pin access.
foreach inst [concat $banks $llr $store] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[microns [$box xMax]] + $halo}]
        set x2 [expr {$x1 + $pin_channel}]
    } else {
        set x2 [expr {[microns [$box xMin]] - $halo}]
        set x1 [expr {$x2 - $pin_channel}]
    }
    set blockage [odb::dbBlockage_create [block] [dbu $x1] [$box yMin] [dbu $x2] [$box yMax]]
    $blockage setSoft
}

# pins
place_io

# taps
tapcell -distance [setting TAP_DISTANCE] -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -halo_width_x $halo -halo_width_y $halo

# utilization as placement counts it, with the scan twins
set taps 0
set tap_total 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq [setting TAP_CELL]} {
        incr taps
        set tap_total [expr {$tap_total + $tap_area}]
    }
}
set core [core_area]
figure taps $taps
figure core_area_um2 [format %.1f $core]
figure utilization_pct [format %.2f [expr {100 * ($placed_area + $tap_total) / $core}]]

save_stage 2_1_floorplan
