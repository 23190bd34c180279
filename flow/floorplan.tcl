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
# them east and R0 faces them west.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set halo [setting MACRO_HALO]
set channel [setting SAMPLE_CHANNEL]

set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
    error "expected four sample banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set stack_gap [expr {2 * $halo}]
set stack_bottom [snap [expr {$bottom + ($core_height - 2 * $bank_height - $stack_gap) / 2}] $row_height]

# reader A in the west column, reader B east of it; the even bank on top
proc bank {banks pattern} {
    foreach inst $banks {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no sample bank matches $pattern"
}

set column 0
foreach reader {a b} {
    set x [snap [expr {$left + $column * ($bank_width + $channel)}] $site_width]
    set odd [bank $banks *_${reader}_odd*]
    set even [bank $banks *_${reader}_even*]
    place_macro -macro_name [$odd getName] -location [list $x $stack_bottom] -orientation MY
    place_macro -macro_name [$even getName] -location [list $x [expr {$stack_bottom + $bank_height + $stack_gap}]] \
        -orientation MY
    incr column
}

set llr [macros_of fakeram_256x128]
set llr_height [microns [[[lindex $llr 0] getMaster] getHeight]]
set llr_x [snap [expr {$left + 2 * $bank_width + $channel + [setting LLR_GAP]}] $site_width]
# The placer puts a macro's pins on track, which can move it up by a pitch.
place_macro -macro_name [[lindex $llr 0] getName] -location [list $llr_x [expr {$top - $llr_height - [setting LLR_TOP_GAP]}]] \
    -orientation MY

set store [macros_of fakeram7_128x64]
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
set pin_channel [setting PIN_CHANNEL]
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
