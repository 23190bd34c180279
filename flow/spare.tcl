# Spare cells for metal-only ECOs, after the register copies and before scan stitching

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

set pitch [dbu [setting SPARE_PITCH]]
set logic_reach [dbu [setting SPARE_LOGIC_REACH]]
set flop_reach [dbu [setting SPARE_FLOP_REACH]]
set row_limit [dbu [setting SPARE_ROW_LENGTH]]
set core [[block] getCoreArea]
set site [find_site [setting SITE]]
set row_height [$site getHeight]
set site_width [$site getWidth]

# group contents: kind, master, count and the tie of its inputs
proc group_cells {setting_name} {
    set cells {}
    foreach entry [setting $setting_name] {
        lassign [split $entry :] kind master count tie
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} {
            error "$setting_name names $master, which no library holds"
        }
        lappend cells [list $kind $found $count $tie]
    }
    return $cells
}
set logic_cells [group_cells SPARE_LOGIC_CELLS]
set register_cells [group_cells SPARE_REGISTER_CELLS]
lassign [setting SPARE_TIES] tie_high_name tie_low_name
set tie_high [[ord::get_db] findMaster $tie_high_name]
set tie_low [[ord::get_db] findMaster $tie_low_name]

# A group's cells stand side by side, in two rows where one would be longer
# than SPARE_ROW_LENGTH.
proc group_width {cells} {
    set width [expr {[$::tie_high getWidth] + [$::tie_low getWidth]}]
    foreach cell $cells {
        lassign $cell kind master count
        incr width [expr {$count * [$master getWidth]}]
    }
    return $width
}
proc group_shape {cells} {
    set width [group_width $cells]
    if {$width <= $::row_limit} {
        return [list $width $::row_height]
    }
    set half [expr {($width + 1) / 2}]
    return [list [expr {$half + 2 * [[lindex $cells 0 1] getWidth]}] [expr {2 * $::row_height}]]
}
set logic_shape [group_shape $logic_cells]
set register_shape [group_shape $register_cells]

# keep-outs: macros with their halos, pin channels, the copies
set halo [dbu [setting MACRO_HALO]]
set keepouts {}
set copies {}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[string match *_copy* [$inst getName]]} {
        lappend copies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
figure spare_keepouts [llength $keepouts]
figure spare_copies_avoided [llength $copies]

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The free place nearest to a point for a group of the given shape, on the
# rows and sites, or an empty list within reach of none.
set groups {}
proc free_place {x y shape reach} {
    lassign $shape width height
    set core $::core
    set candidates {}
    set step [expr {10 * $::site_width}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $::row_height} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $dx $dy]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $candidates]]] {
        lassign $candidate - dx dy
        set row [expr {round(double($y + $dy - $height / 2 - [$core yMin]) / $::row_height)}]
        set y1 [expr {[$core yMin] + $row * $::row_height}]
        set column [expr {round(double($x + $dx - $width / 2 - [$core xMin]) / $::site_width)}]
        set x1 [expr {[$core xMin] + $column * $::site_width}]
        set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
            continue
        }
        set clear 1
        foreach keepout [concat $::keepouts $::copies] {
            if {[overlaps $box $keepout]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set margin [expr {4 * $::site_width}]
            set wide [list [expr {$x1 - $margin}] $y1 [expr {[lindex $box 2] + $margin}] [lindex $box 3]]
            foreach group $::groups {
                if {[overlaps $wide [dict get $group box]]} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return $box
        }
    }
    return {}
}

proc centre {box} {
    list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

proc add_group {name kind box clock} {
    lassign [centre $box] x y
    lappend ::groups [dict create name $name kind $kind box $box x $x y $y clock $clock]
}

# the clock port behind a clock pin, through gates and buffers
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
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# cells and flops of the design
set cells {}
set flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq [setting TAP_CELL]} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    lappend cells [list $x $y]
    if {[string match [setting SCAN_FLOP]* [$master getName]]} {
        lappend flops [list $x $y [clock_port [[$inst findITerm CLK] getNet]] [plain_name [$inst getName]]]
    }
}
figure spare_design_cells [llength $cells]
figure spare_design_flops [llength $flops]

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The clock that most flops within reach of a place run on
proc local_clock {x y} {
    set votes [dict create clk_core 0 clk_reg 0]
    foreach flop $::flops {
        lassign $flop fx fy clock
        if {[distance $x $y $fx $fy] <= $::flop_reach} {
            dict incr votes $clock
        }
    }
    expr {[dict get $votes clk_reg] > [dict get $votes clk_core] ? "clk_reg" : "clk_core"}
}

# register groups among the flops of each unit, by k-means on their places
foreach unit [setting SPARE_REGISTER_UNITS] {
    lassign [split $unit :] tag count pattern
    set members {}
    foreach flop $flops {
        if {[regexp $pattern [lindex $flop 3]]} {
            lappend members $flop
        }
    }
    if {[llength $members] < $count} {
        error "unit $tag: $pattern matches [llength $members] flops, fewer than its $count groups"
    }
    figure spare_unit_flops_$tag [llength $members]
    set sorted [lsort -integer -index 0 $members]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set chunk [lrange $sorted [expr {$index * [llength $sorted] / $count}] [expr {($index + 1) * [llength $sorted] / $count - 1}]]
        lappend centres [list [expr {round([tcl::mathop::+ {*}[lmap m $chunk {lindex $m 0}]] / double([llength $chunk]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap m $chunk {lindex $m 1}]] / double([llength $chunk]))}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        set clocks [lrepeat $count {}]
        foreach member $members {
            lassign $member mx my mclock
            set best 0
            set best_distance ""
            for {set index 0} {$index < $count} {incr index} {
                set d [distance $mx $my {*}[lindex $centres $index]]
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
            }
            lassign [lindex $sums $best] sx sy sn
            lset sums $best [list [expr {$sx + $mx}] [expr {$sy + $my}] [expr {$sn + 1}]]
            lset clocks $best [concat [lindex $clocks $best] $mclock]
        }
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy sn
            if {$sn} {
                lset centres $index [list [expr {round(double($sx) / $sn)}] [expr {round(double($sy) / $sn)}]]
            }
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set votes [dict create clk_core 0 clk_reg 0]
        foreach clock [lindex $clocks $index] {
            dict incr votes $clock
        }
        set clock [expr {[dict get $votes clk_reg] > [dict get $votes clk_core] ? "clk_reg" : "clk_core"}]
        set box [free_place {*}[lindex $centres $index] $register_shape $pitch]
        if {$box eq ""} {
            error "no room for register group $index of unit $tag"
        }
        add_group [format %s%02d $tag $index] register $box $clock
    }
}

# Inner pin channels, between two macros, are too narrow for a logic group
# and too far from the grid, so each takes SPARE_CHANNEL_GROUPS groups of
# the narrow kinds of SPARE_CHANNEL_CELLS, in rows as wide as the channel
# leaves between its end taps, spread evenly along it.
set inner_channels {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set sides 0
    foreach inst [macros_of *] {
        set macro [$inst getBBox]
        set west_gap [expr {[$box xMin] - [$macro xMax]}]
        set east_gap [expr {[$macro xMin] - [$box xMax]}]
        if {[$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]
            && (($west_gap >= 0 && $west_gap <= 2 * $halo) || ($east_gap >= 0 && $east_gap <= 2 * $halo))} {
            incr sides
        }
    }
    if {$sides == 2} {
        lappend inner_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# rows and width of a channel group as its cells fill rows of the given room
proc channel_shape {cells room} {
    set widths [list [$::tie_high getWidth] [$::tie_low getWidth]]
    foreach cell $cells {
        lassign $cell kind master count
        lappend widths {*}[lrepeat $count [$master getWidth]]
    }
    set rows 1
    set cursor 0
    set widest 0
    foreach width $widths {
        if {$width > $room} {
            error "a channel of [microns $room] um between its taps is too narrow for a cell of [microns $width] um"
        }
        if {$cursor + $width > $room} {
            incr rows
            set cursor 0
        }
        incr cursor $width
        set widest [expr {max($widest, $cursor)}]
    }
    list $rows $widest
}

if {[llength $inner_channels]} {
    figure spare_inner_channels [llength $inner_channels]
    set channel_cells [group_cells SPARE_CHANNEL_CELLS]
    set tap_width [[[ord::get_db] findMaster [setting TAP_CELL]] getWidth]
    set channel_count 0
    foreach channel $inner_channels {
        lassign $channel x1 y1 x2 y2
        set room [expr {$x2 - $x1 - 2 * $tap_width - 2 * $site_width}]
        lassign [channel_shape $channel_cells $room] rows shape_width
        set groups_here [setting SPARE_CHANNEL_GROUPS]
        for {set index 0} {$index < $groups_here} {incr index} {
            set y [expr {$y1 + ($y2 - $y1) * (2 * $index + 1) / (2 * $groups_here)}]
            set row [expr {round(double($y - $rows * $row_height / 2 - [$core yMin]) / $row_height)}]
            set gy [expr {[$core yMin] + $row * $row_height}]
            set column [expr {round(double(($x1 + $x2 - $shape_width) / 2 - [$core xMin]) / $site_width)}]
            set gx [expr {[$core xMin] + $column * $site_width}]
            set box [list $gx $gy [expr {$gx + $shape_width}] [expr {$gy + $rows * $row_height}]]
            add_group [format cg%03d $channel_count] channel $box [local_clock {*}[centre $box]]
            incr channel_count
        }
    }
}

# Where the placer left the rows nearly empty, such as along the core's
# edges, a grid point with fewer than SPARE_MIN_CELLS cells of the design in
# the square of one and a half pitches around it is skipped.
set cell_counts {}
foreach cell $cells {
    lassign $cell x y
    dict incr cell_counts [expr {$x / ($pitch / 2)}],[expr {$y / ($pitch / 2)}]
}
proc cells_around {x y} {
    set half [expr {$::pitch / 2}]
    set count 0
    for {set i [expr {($x - $half) / $half}]} {$i <= ($x + $half) / $half} {incr i} {
        for {set j [expr {($y - $half) / $half}]} {$j <= ($y + $half) / $half} {incr j} {
            if {[dict exists $::cell_counts $i,$j]} {
                incr count [dict get $::cell_counts $i,$j]
            }
        }
    }
    return $count
}
set sparse_cells [setting SPARE_MIN_CELLS]

# logic groups on a regular grid over the standard-cell rows
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set logic_count 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        set box [free_place $x $y $logic_shape [expr {$pitch / 3}]]
        if {$box eq "" || [cells_around $x $y] < $sparse_cells} {
            incr skipped
            continue
        }
        add_group [format lg%03d $logic_count] logic $box [local_clock $x $y]
        incr logic_count
    }
}
figure spare_grid_points [expr {$rows * $columns}]
figure spare_grid_skipped $skipped

# more logic groups where a cell lies out of reach of every logic group
proc logic_distance {x y} {
    set best ""
    foreach group $::groups {
        if {[dict get $group kind] in {logic channel}} {
            set d [distance $x $y [dict get $group x] [dict get $group y]]
            if {$best eq "" || $d < $best} {
                set best $d
            }
        }
    }
    return $best
}
set added 0
set uncovered {}
foreach cell $cells {
    if {[logic_distance {*}$cell] > $logic_reach} {
        lappend uncovered $cell
    }
}
while {[llength $uncovered]} {
    set cell [lindex $uncovered 0]
    set box [free_place {*}$cell $logic_shape $logic_reach]
    if {$box eq ""} {
        error "no room for a logic group within reach of the cell at [microns [lindex $cell 0]] [microns [lindex $cell 1]]"
    }
    add_group [format lg%03d $logic_count] logic $box [local_clock {*}$cell]
    incr logic_count
    incr added
    set remaining {}
    lassign [centre $box] gx gy
    foreach cell $uncovered {
        if {[distance {*}$cell $gx $gy] > $logic_reach} {
            lappend remaining $cell
        }
    }
    set uncovered $remaining
}
figure spare_groups_added_for_cells $added

# A flop out of reach of every spare flop of its clock takes the nearest
# logic group within reach, where its flop can change clock without leaving
# another flop uncovered, or a new group.
proc flop_covered {flop {except ""}} {
    lassign $flop x y clock
    foreach group $::groups {
        if {[dict get $group name] ne $except && [dict get $group clock] eq $clock
            && [distance $x $y [dict get $group x] [dict get $group y]] <= $::flop_reach} {
            return 1
        }
    }
    return 0
}
set switched 0
set added 0
foreach flop $flops {
    if {[flop_covered $flop]} {
        continue
    }
    lassign $flop x y clock
    set nearest ""
    foreach index [lsearch -all -exact [lmap g $groups {dict get $g kind}] logic] {
        set group [lindex $groups $index]
        set d [distance $x $y [dict get $group x] [dict get $group y]]
        if {$d <= $flop_reach && ($nearest eq "" || $d < [lindex $nearest 1])} {
            set nearest [list $index $d]
        }
    }
    if {$nearest ne ""} {
        set index [lindex $nearest 0]
        set name [dict get [lindex $groups $index] name]
        set free 1
        foreach other $flops {
            if {[lindex $other 2] ne $clock && ![flop_covered $other $name]} {
                set free 0
                break
            }
        }
        if {$free} {
            lset groups $index [dict replace [lindex $groups $index] clock $clock]
            incr switched
            continue
        }
    }
    set box [free_place $x $y $logic_shape $flop_reach]
    if {$box eq ""} {
        error "no room for a logic group within reach of the flop [lindex $flop 3]"
    }
    add_group [format lg%03d $logic_count] logic $box $clock
    incr logic_count
    incr added
}
figure spare_groups_switched_for_flops $switched
figure spare_groups_added_for_flops $added

# cells, ties and places
set scan_enable_nets {}
proc scan_enable_net {x y} {
    set best ""
    foreach flop $::flops {
        lassign $flop fx fy - name
        set d [distance $x $y $fx $fy]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $name]
        }
    }
    set inst [[block] findInst [lindex $best 1]]
    return [[$inst findITerm SE] getNet]
}

set report [open [setting STAGE_DIR]/spares.rpt w]
puts $report "# group  kind  clock  x_um  y_um, then each cell: instance  master  group  pin=net ..."
set spare_area 0
set counts [dict create flop 0 gate 0 tie 0 flop_clk_reg 0]
foreach group $groups {
    dict with group {
        puts $report [format "group %s %s %s %.3f %.3f" $name $kind $clock [microns $x] [microns $y]]
        set high [odb::dbNet_create [block] spare_${name}_high]
        set low [odb::dbNet_create [block] spare_${name}_low]
        set order {}
        foreach {master suffix net} [list $tie_high tiehi $high $tie_low tielo $low] {
            set inst [odb::dbInst_create [block] $master spare_${name}_$suffix]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend order $inst
        }
        set contents [dict get [dict create logic $logic_cells register $register_cells \
            channel [expr {$kind eq "channel" ? $channel_cells : {}}]] $kind]
        foreach cell $contents {
            lassign $cell cell_kind master count tie
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create [block] $master spare_${name}_${cell_kind}$index]
                if {[$master isSequential]} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm CLK] connect [[[block] findBTerm $clock] getNet]
                    [$inst findITerm SE] connect [scan_enable_net $x $y]
                    [$inst findITerm QN] connect [odb::dbNet_create [block] spare_${name}_${cell_kind}${index}_qn]
                    dict incr counts flop
                    if {$clock eq "clk_reg"} {
                        dict incr counts flop_clk_reg
                    }
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [expr {$tie eq "high" ? $high : $low}]
                        }
                    }
                    dict incr counts gate
                }
                lappend order $inst
            }
        }
        dict incr counts tie 2

        # side by side from the west, turning into the second row at half
        # width; a channel group turns into the next row where a cell would
        # pass the channel's width
        lassign $box x1 y1 x2 y2
        set cursor $x1
        set row_y $y1
        set width [group_width $contents]
        set placed 0
        foreach inst $order {
            set cell_width [[$inst getMaster] getWidth]
            if {$kind eq "channel"} {
                if {$cursor + $cell_width > $x2} {
                    set cursor $x1
                    set row_y [expr {$row_y + $row_height}]
                }
            } elseif {$y2 - $y1 > $row_height && $row_y == $y1 && $placed >= $width / 2} {
                set cursor $x1
                set row_y [expr {$y1 + $row_height}]
            }
            set orient [expr {(($row_y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            set place [format "%.3f %.3f" [microns $cursor] [microns $row_y]]
            incr cursor $cell_width
            incr placed $cell_width
            set spare_area [expr {$spare_area + [microns $cell_width] * [microns [[$inst getMaster] getHeight]]}]
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [plain_name [$net getName]]}]
                }
            }
            puts $report "[$inst getName] [[$inst getMaster] getName] $name $place [join $pins]"
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
    }
}
close $report
global_connect

# figures
set logic_groups [llength [lsearch -all [lmap g $groups {dict get $g kind}] logic]]
set channel_groups [llength [lsearch -all [lmap g $groups {dict get $g kind}] channel]]
figure spare_groups_logic $logic_groups
figure spare_groups_register [expr {[llength $groups] - $logic_groups - $channel_groups}]
if {$channel_groups} {
    figure spare_groups_channel $channel_groups
}
figure spare_flops [dict get $counts flop]
figure spare_flops_clk_reg [dict get $counts flop_clk_reg]
figure spare_gates [dict get $counts gate]
figure spare_ties [dict get $counts tie]
set design_area [expr {[std_cell_area] - $spare_area}]
set tap_area 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq [setting TAP_CELL]} {
        set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
figure spare_area_um2 [format %.1f $spare_area]
figure spare_area_pct [format %.2f [expr {100 * $spare_area / ($design_area - $tap_area)}]]
figure utilization_with_spares_pct [format %.2f [expr {100 * ([std_cell_area] + [macro_area]) / [core_area]}]]

save_stage 3_2_spare
