# Census of the spare cells against the list that the spare stage wrote

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set stage [setting CENSUS_STAGE]
if {$stage ni {spare stitched placed cts routed final}} {
    error "CENSUS_STAGE is $stage, not one of spare, stitched, placed, cts, routed or final"
}

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

# a few examples of a list of offenders
proc some {items} {
    if {![llength $items]} {
        return ""
    }
    set text [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append text ", ..."
    }
    return " ($text)"
}

# the list
lassign [setting SPARE_TIES] tie_high_master tie_low_master
set groups {}
set members {}
set cells {}
set unread {}
set input [open [setting SPARE_LIST]]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[lindex $line 0] eq "group"} {
        lassign $line - name kind clock x y
        if {[llength $line] != 6 || $kind ni {logic register} || $clock ni {clk_core clk_reg}
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend unread $line
            continue
        }
        dict set groups $name [dict create kind $kind clock $clock x $x y $y]
        dict set members $name {}
        continue
    }
    lassign $line name master group x y
    set pins [lrange $line 5 end]
    set lib_master [[ord::get_db] findMaster $master]
    if {[llength $line] < 6 || ![dict exists $groups $group] || $lib_master eq "NULL"
        || ![string is double -strict $x] || ![string is double -strict $y]
        || [lsearch -not -regexp $pins {^[A-Z0-9]+=\S+$}] >= 0} {
        lappend unread $line
        continue
    }
    if {$master in [list $tie_high_master $tie_low_master]} {
        set kind tie
    } elseif {[$lib_master isSequential]} {
        set kind flop
    } else {
        set kind gate
    }
    set pin_nets {}
    foreach pin $pins {
        lassign [split $pin =] pin_name net
        dict set pin_nets $pin_name $net
    }
    dict set cells $name [dict create master $master group $group kind $kind x $x y $y pins $pin_nets]
    dict lappend members $group $name
}
close $input
set counts [dict create flop 0 gate 0 tie 0]
dict for {name cell} $cells {
    dict incr counts [dict get $cell kind]
}
verdict list [expr {![llength $unread] && [dict size $groups] && [dict size $cells]}] \
    "[dict size $groups] groups and [dict size $cells] cells listed, [llength $unread] lines unread[some $unread]"
puts "note  stage: $stage, [dict get $counts flop] flops, [dict get $counts gate] gates and [dict get $counts tie] ties listed"

# instances
set present {}
set missing {}
dict for {name cell} $cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
    } else {
        dict set present $name $inst
    }
}
set extra {}
foreach inst [[block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name] && ![dict exists $cells $name]} {
        lappend extra $name
    }
}
verdict spares_present [expr {![llength $missing]}] \
    "[dict size $present] of [dict size $cells] listed spares in the layout, [llength $missing] missing[some $missing]"
verdict no_extra_spares [expr {![llength $extra]}] "[llength $extra] instances named spare_* that the list lacks[some $extra]"

# Repair may size a spare flop, which is free, so a flop keeps its kind
# and threshold at any drive. Gates and ties keep their master.
proc drive_free {master} {
    regsub {x[0-9]+(p[0-9]+)?_} $master {_}
}
set changed {}
set resized {}
dict for {name inst} $present {
    set master [[$inst getMaster] getName]
    set listed [dict get $cells $name master]
    if {$master eq $listed} {
        continue
    }
    if {[dict get $cells $name kind] eq "flop" && [drive_free $master] eq [drive_free $listed]} {
        lappend resized "$name $master"
    } else {
        lappend changed "$name $master"
    }
}
verdict masters [expr {![llength $changed]}] "[llength $changed] spares of another master than listed[some $changed]"
puts "note  masters: [llength $resized] flops at another drive[some $resized]"
figure census_flops_resized [llength $resized]

# Detailed placement moves the spares as it legalizes the design around
# them, and the tree builder's legalization moves the free spare flops
# further. The limits stand well above the largest shifts of the trial
# layouts through 6_final (4.70 um for a gate, 12.37 um for a flop) and
# well inside the reach that a spare serves.
set gate_shift_limit 8.0
set flop_shift_limit 16.0
set gate_worst 0
set flop_worst 0
set far {}
dict for {name inst} $present {
    lassign [$inst getLocation] x y
    set cell [dict get $cells $name]
    set shift [expr {abs([microns $x] - [dict get $cell x]) + abs([microns $y] - [dict get $cell y])}]
    if {[dict get $cell kind] eq "flop"} {
        set flop_worst [expr {max($flop_worst, $shift)}]
        set limit $flop_shift_limit
    } else {
        set gate_worst [expr {max($gate_worst, $shift)}]
        set limit $gate_shift_limit
    }
    if {$shift > $limit} {
        lappend far [format "%s %.2f um" $name $shift]
    }
}
verdict places [expr {![llength $far]}] [format "largest shift %.2f um for gates and ties (limit %.1f), %.2f um for flops (limit %.1f), %d beyond%s" \
    $gate_worst $gate_shift_limit $flop_worst $flop_shift_limit [llength $far] [some $far]]
figure census_shift_gates_um [format %.2f $gate_worst]
figure census_shift_flops_um [format %.2f $flop_worst]

# The box of a group's gates and ties may grow by 5 um in width or height,
# against 2.97 um at most in the trial layouts, so that the group's own
# nets stay short. Its flops are held by their shift alone.
set growth_limit 5.0
set growth_worst 0
set scattered {}
proc box_of {boxes} {
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}
dict for {group names} $members {
    set listed {}
    set placed {}
    foreach name $names {
        if {![dict exists $present $name] || [dict get $cells $name kind] eq "flop"} {
            continue
        }
        set box [[dict get $present $name] getBBox]
        set x [dict get $cells $name x]
        set y [dict get $cells $name y]
        lappend listed [list $x $y [expr {$x + [microns [$box dx]]}] [expr {$y + [microns [$box dy]]}]]
        lappend placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    if {![llength $placed]} {
        continue
    }
    lassign [box_of $listed] x1 y1 x2 y2
    lassign [box_of $placed] u1 v1 u2 v2
    set growth [expr {max(($u2 - $u1) - ($x2 - $x1), ($v2 - $v1) - ($y2 - $y1))}]
    set growth_worst [expr {max($growth_worst, $growth)}]
    if {$growth > $growth_limit} {
        lappend scattered [format "%s %.2f um" $group $growth]
    }
}
verdict groups_together [expr {![llength $scattered]}] [format "largest growth of a group's box %.2f um (limit %.1f), %d groups beyond%s" \
    $growth_worst $growth_limit [llength $scattered] [some $scattered]]
figure census_group_growth_um [format %.2f $growth_worst]

# dont_touch on gates, ties and tie nets
set loose {}
dict for {name inst} $present {
    if {[dict get $cells $name kind] ne "flop" && ![$inst isDoNotTouch]} {
        lappend loose $name
    }
}
dict for {name inst} $present {
    if {[dict get $cells $name kind] eq "tie"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                lappend loose [plain_name [$net getName]]
            }
        }
    }
}
verdict dont_touch [expr {![llength $loose]}] "[llength $loose] gates, ties or tie nets without dont_touch[some $loose]"

# tie nets
# Each holds its group's tie output and exactly the pins that the list
# gives it.
set bad_ties {}
set tie_pins 0
dict for {group names} $members {
    foreach side {high low} suffix {tiehi tielo} {
        set tie spare_${group}_$suffix
        if {![dict exists $present $tie]} {
            lappend bad_ties "$tie missing"
            continue
        }
        set out [[dict get $present $tie] findITerm [expr {$side eq "high" ? "H" : "L"}]]
        set net [$out getNet]
        if {$net eq "NULL"} {
            lappend bad_ties "$tie open"
            continue
        }
        set want {}
        foreach name $names {
            dict for {pin net_name} [dict get $cells $name pins] {
                if {$net_name eq "spare_${group}_$side" && $name ne $tie} {
                    lappend want $name/$pin
                }
            }
        }
        set have {}
        set drivers {}
        foreach iterm [$net getITerms] {
            set pin [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers $pin
            } else {
                lappend have $pin
            }
        }
        set ports [llength [$net getBTerms]]
        set want [lsort $want]
        set have [lsort $have]
        incr tie_pins [llength $have]
        if {$drivers ne [list $tie/[[$out getMTerm] getName]] || $ports || $have ne $want} {
            set joined {}
            foreach pin $have {
                if {$pin ni $want} {
                    lappend joined $pin
                }
            }
            set lost {}
            foreach pin $want {
                if {$pin ni $have} {
                    lappend lost $pin
                }
            }
            lappend bad_ties "[plain_name [$net getName]]: drivers $drivers, $ports ports, joined $joined, lost $lost"
        }
    }
}
verdict tie_nets [expr {![llength $bad_ties]}] "$tie_pins tied pins, [llength $bad_ties] tie nets off the list[some $bad_ties]"

# gate outputs open
set driving {}
dict for {name inst} $present {
    if {[dict get $cells $name kind] ne "gate"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend driving "$name/[[$iterm getMTerm] getName] on [plain_name [$net getName]]"
        }
    }
}
verdict gate_outputs_open [expr {![llength $driving]}] "[llength $driving] gate outputs on a net with other pins[some $driving]"

# Tracing through buffers, delay cells and inverters. The scan_en tree that
# repair builds holds inverter pairs, so an even count of inversions is
# accepted on every path.
proc passes {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc inverts {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# The start of a path into a pin: {port NAME inversions}, {pin INST/PIN
# inversions} at the first other cell or at the instance named by stop, or
# {open}, {undriven} or {drivers N}.
proc source_of {iterm {stop ""}} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return open
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            }
        }
        if {![llength $drivers]} {
            return undriven
        }
        if {[llength $drivers] > 1} {
            return [list drivers [llength $drivers]]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set name [plain_name [$inst getName]]
        if {$name eq $stop || ![passes $inst]} {
            return [list pin $name/[[$driver getMTerm] getName] $inversions]
        }
        incr inversions [inverts $inst]
        set net [[$inst findITerm A] getNet]
    }
    return loop
}

# the ends of the paths out of a pin, each as {INST/PIN inversions} or
# {port:NAME inversions}
proc loads_of_pin {iterm {stop ""}} {
    set found {}
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        set found [loads_from $net $stop 0 0]
    }
    return $found
}
proc loads_from {net stop inversions depth} {
    if {$depth > 100} {
        return [list [list loop $inversions]]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port:[$bterm getName] $inversions]
    }
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
            continue
        }
        set inst [$other getInst]
        set name [plain_name [$inst getName]]
        set out [$inst findITerm Y]
        if {$name ne $stop && [passes $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[loads_from [$out getNet] $stop [expr {$inversions + [inverts $inst]}] [expr {$depth + 1}]]
        } else {
            lappend found [list $name/[[$other getMTerm] getName] $inversions]
        }
    }
    return $found
}

proc describe {found} {
    if {[lindex $found 0] in {port pin}} {
        return "[lindex $found 1] after [lindex $found 2] inversions"
    }
    return [join $found]
}

# spare flops: data, scan enable and clock
set bad_data {}
set bad_enable {}
set bad_clock {}
set flops {}
dict for {name inst} $present {
    set cell [dict get $cells $name]
    if {[dict get $cell kind] ne "flop"} {
        continue
    }
    lappend flops $name
    set group [dict get $cell group]

    set low [[block] findInst spare_${group}_tielo]
    set data [[$inst findITerm D] getNet]
    if {$low eq "NULL" || $data eq "NULL" || $data ne [[$low findITerm L] getNet]} {
        lappend bad_data "$name/D on [expr {$data eq "NULL" ? "no net" : [plain_name [$data getName]]}]"
    }

    set found [source_of [$inst findITerm SE]]
    if {[lrange $found 0 1] ne {port scan_en} || [lindex $found 2] % 2} {
        lappend bad_enable "$name/SE from [describe $found]"
    }

    set clock [dict get $groups $group clock]
    set found [source_of [$inst findITerm CLK]]
    if {[lrange $found 0 1] ne [list port $clock] || [lindex $found 2] % 2} {
        lappend bad_clock "$name/CLK from [describe $found], group on $clock"
    }
}
verdict flop_data [expr {![llength $bad_data]}] "[llength $flops] flops, [llength $bad_data] with D off the group's tie-low net[some $bad_data]"
verdict flop_scan_enable [expr {![llength $bad_enable]}] \
    "[llength $bad_enable] flops whose SE does not come from scan_en through buffers and inverter pairs[some $bad_enable]"
verdict flop_clock [expr {![llength $bad_clock]}] \
    "[llength $bad_clock] flops whose clock does not come ungated from their group's clock port[some $bad_clock]"

# scan pins
set bad_scan {}
if {$stage eq "spare"} {
    foreach name $flops {
        set inst [dict get $present $name]
        set si [[$inst findITerm SI] getNet]
        set qn [[$inst findITerm QN] getNet]
        if {$si ne "NULL"} {
            lappend bad_scan "$name/SI on [plain_name [$si getName]]"
        }
        if {$qn eq "NULL" || [llength [$qn getITerms]] != 1 || [llength [$qn getBTerms]]} {
            lappend bad_scan "$name/QN not on a net of its own"
        }
    }
    verdict flop_scan_pins [expr {![llength $bad_scan]}] \
        "[llength $bad_scan] flops with SI joined or QN loaded before stitching[some $bad_scan]"
} else {
    set chains {}
    set input [open [setting SCAN_LIST]]
    set unread {}
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
            lappend unread $line
            continue
        }
        lassign $line chain clock flop
        dict lappend chains $chain $flop
        set chain_clock($chain) $clock
    }
    close $input
    verdict chain_list [expr {![llength $unread] && [dict size $chains]}] \
        "[dict size $chains] chains listed, [llength $unread] lines unread[some $unread]"

    set place {}
    dict for {chain chain_flops} $chains {
        set index 0
        foreach flop $chain_flops {
            dict lappend place $flop [list $chain $index]
            incr index
        }
    }
    set hops 0
    foreach name $flops {
        set inst [dict get $present $name]
        set group [dict get $cells $name group]
        if {![dict exists $place $name] || [llength [dict get $place $name]] != 1} {
            lappend bad_scan "$name in [expr {[dict exists $place $name] ? [llength [dict get $place $name]] : 0}] chain places"
            continue
        }
        lassign [lindex [dict get $place $name] 0] chain index
        if {$chain_clock($chain) ne [dict get $groups $group clock]} {
            lappend bad_scan "$name on chain $chain of $chain_clock($chain), group on [dict get $groups $group clock]"
        }
        set chain_flops [dict get $chains $chain]
        if {$index == 0} {
            set stop scan_in_buffer_$chain
            set previous $stop/Y
        } else {
            set stop ""
            set previous [lindex $chain_flops [expr {$index - 1}]]/QN
        }
        set found [source_of [$inst findITerm SI] $stop]
        if {[lrange $found 0 1] ne [list pin $previous] || [lindex $found 2] % 2} {
            lappend bad_scan "$name/SI from [describe $found], want $previous"
        }
        if {$index == [llength $chain_flops] - 1} {
            set stop scan_out_buffer_$chain
            set next $stop/A
        } else {
            set stop ""
            set next [lindex $chain_flops [expr {$index + 1}]]/SI
        }
        set found [loads_of_pin [$inst findITerm QN] $stop]
        if {[llength $found] != 1 || [lindex $found 0 0] ne $next || [lindex $found 0 1] % 2} {
            lappend bad_scan "$name/QN to [join [lmap end $found {lindex $end 0}] {, }], want $next"
        }
        incr hops 2
    }
    verdict flop_scan_pins [expr {![llength $bad_scan]}] \
        "$hops scan hops traced, [llength $bad_scan] flops off their chain neighbours[some $bad_scan]"
}

figure census_spare_flops [dict get $counts flop]
figure census_spare_gates [dict get $counts gate]
figure census_spare_ties [dict get $counts tie]
figure census_failures $failures
puts "$failures failed"
if {$failures} {
    error "the spare cells depart from their list in $failures checks"
}
