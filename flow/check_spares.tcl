# Census of the spare cells against the list that the spare stage wrote

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set stage [setting CENSUS_STAGE]
if {$stage ni {spare stitched placed cts routed final eco}} {
    error "CENSUS_STAGE is $stage, not one of spare, stitched, placed, cts, routed, final or eco"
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
        if {[llength $line] != 6 || $kind ni {logic register channel} || $clock ni {clk_core clk_reg}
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

# Stage eco: the spares that a metal-only ECO took, one a line as
# "instance master group function cell", where function is the master's
# (FLOP for a flop), followed by "/FUNCTION" where the spare is part of a
# stand-in for a function that no spare has. A line that cannot be read, or
# a list with no used spare, fails the list verdict; a missing or unreadable
# file stops the census. Every other stage has no used spare.
set used {}
set used_twice {}
set used_unread {}
if {$stage eq "eco"} {
    set used_file [setting SPARE_USED]
    if {![file isfile $used_file] || ![file readable $used_file]} {
        error "SPARE_USED $used_file cannot be read"
    }
    set input [open $used_file]
    while {[gets $input line] >= 0} {
        if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string match spare_* [lindex $fields 0]]
            || ![regexp {^[A-Z][A-Z0-9]*(/[A-Z][A-Z0-9]*)?$} [lindex $fields 3]]} {
            lappend used_unread $line
            continue
        }
        lassign $fields name master group function cell_name
        if {[dict exists $used $name]} {
            lappend used_twice $name
            continue
        }
        dict set used $name [dict create master $master group $group function $function cell $cell_name]
    }
    close $input
    set text "[dict size $groups] groups and [dict size $cells] cells listed, [llength $unread] lines unread[some $unread]"
    append text "; [dict size $used] used spares listed, [llength $used_unread] lines unread[some $used_unread]"
    verdict list [expr {![llength $unread] && [dict size $groups] && [dict size $cells]
        && ![llength $used_unread] && [dict size $used]}] $text
} else {
    verdict list [expr {![llength $unread] && [dict size $groups] && [dict size $cells]}] \
        "[dict size $groups] groups and [dict size $cells] cells listed, [llength $unread] lines unread[some $unread]"
}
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
# gives it. At stage eco the pins of the used spares are left out of that:
# an input of a used spare of the group may stay on either of its tie nets
# or leave them.
set bad_ties {}
set tie_pins 0
set cut_nets {}
set gained_nets {}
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
        set cut {}
        set kept {}
        foreach name $names {
            dict for {pin net_name} [dict get $cells $name pins] {
                if {$net_name eq "spare_${group}_$side" && $name ne $tie} {
                    if {[dict exists $used $name]} {
                        lappend cut $name/$pin
                        lappend kept $name/$pin
                    } else {
                        lappend want $name/$pin
                    }
                }
            }
        }
        set have {}
        set drivers {}
        set gained 0
        foreach iterm [$net getITerms] {
            set inst_name [plain_name [[$iterm getInst] getName]]
            set pin $inst_name/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers $pin
            } elseif {[dict exists $used $inst_name] && [dict exists $cells $inst_name]
                && [dict get $cells $inst_name group] eq $group && [$iterm isInputSignal]} {
                incr tie_pins
                set cut [lsearch -all -inline -not -exact $cut $pin]
                if {$pin ni $kept} {
                    set gained 1
                }
            } else {
                lappend have $pin
            }
        }
        if {[llength $cut]} {
            lappend cut_nets [plain_name [$net getName]]
        }
        if {$gained} {
            lappend gained_nets [plain_name [$net getName]]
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
if {$stage eq "eco"} {
    puts "note  tie nets: [llength $cut_nets] lose pins of used spares[some $cut_nets],\
 [llength $gained_nets] gain inputs of used spares that were on the other tie net[some $gained_nets],\
 [llength [lsort -unique [concat $cut_nets $gained_nets]]] changed"
}

# gate outputs open, but for the used gates at stage eco
set driving {}
dict for {name inst} $present {
    if {[dict get $cells $name kind] ne "gate" || [dict exists $used $name]} {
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
if {$stage eq "eco"} {
    verdict gate_outputs_open [expr {![llength $driving]}] \
        "[llength $driving] outputs of gates not in the used list on a net with other pins[some $driving]"
} else {
    verdict gate_outputs_open [expr {![llength $driving]}] "[llength $driving] gate outputs on a net with other pins[some $driving]"
}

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

    # a used flop's D is on a net of the change, which the used list's
    # verdict checks
    set low [[block] findInst spare_${group}_tielo]
    set data [[$inst findITerm D] getNet]
    if {![dict exists $used $name] && ($low eq "NULL" || $data eq "NULL" || $data ne [[$low findITerm L] getNet])} {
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
if {$stage eq "eco"} {
    set used_flops 0
    foreach name $flops {
        incr used_flops [dict exists $used $name]
    }
    verdict flop_data [expr {![llength $bad_data]}] \
        "[llength $flops] flops, $used_flops used, [llength $bad_data] others with D off the group's tie-low net[some $bad_data]"
} else {
    verdict flop_data [expr {![llength $bad_data]}] "[llength $flops] flops, [llength $bad_data] with D off the group's tie-low net[some $bad_data]"
}
verdict flop_scan_enable [expr {![llength $bad_enable]}] \
    "[llength $bad_enable] flops whose SE does not come from scan_en through buffers and inverter pairs[some $bad_enable]"
verdict flop_clock [expr {![llength $bad_clock]}] \
    "[llength $bad_clock] flops whose clock does not come ungated from their group's clock port[some $bad_clock]"

# Stage eco: the used spares against their list
# A used gate drives a net with a load, and each of its inputs is on a
# driven net; a used flop's D is off its group's tie-low net and on a
# driven net. A spare that the list lacks stays as the spare list gives it:
# a gate's inputs on their listed nets and its output open, a flop's D on
# the tie-low net.
proc function_of {master} {
    set name [regsub {x[p0-9]+_ASAP7_75t_\w+$} $master {}]
    expr {$name eq "SDFH" ? "FLOP" : $name}
}
proc driven {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}
proc loaded {net driver} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
proc net_name {net} {
    expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}
}

# how a present spare departs from its listed free state, as a list of pins
proc departures {name} {
    set inst [dict get $::present $name]
    set cell [dict get $::cells $name]
    set found {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict get $cell kind] eq "flop"} {
            if {$pin eq "D" && [net_name $net] ne "spare_[dict get $cell group]_low"} {
                lappend found "$name/D on [net_name $net]"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend found "$name/$pin on [net_name $net]"
            }
        } elseif {[$iterm isInputSignal]} {
            set listed [expr {[dict exists $cell pins $pin] ? [dict get $cell pins $pin] : "no net"}]
            if {[net_name $net] ne $listed} {
                lappend found "$name/$pin on [net_name $net], listed on $listed"
            }
        }
    }
    return $found
}

if {$stage eq "eco"} {
    set bad_used {}
    foreach name $used_twice {
        lappend bad_used "$name listed twice"
    }
    dict for {name entry} $used {
        if {![dict exists $cells $name]} {
            lappend bad_used "$name not in the spare list"
            continue
        }
        set cell [dict get $cells $name]
        if {[dict get $cell kind] eq "tie"} {
            lappend bad_used "$name is a tie"
            continue
        }
        if {[dict get $entry group] ne [dict get $cell group]} {
            lappend bad_used "$name of group [dict get $entry group], listed in [dict get $cell group]"
        }
        if {![dict exists $present $name]} {
            lappend bad_used "$name not in the layout"
            continue
        }
        set inst [dict get $present $name]
        set master [[$inst getMaster] getName]
        if {[dict get $entry master] ne $master} {
            lappend bad_used "$name a [dict get $entry master], $master in the layout"
        }
        if {[lindex [split [dict get $entry function] /] 0] ne [function_of $master]} {
            lappend bad_used "$name used as [dict get $entry function], a $master in the layout"
        }
        if {[dict get $cell kind] eq "flop"} {
            set data [[$inst findITerm D] getNet]
            if {$data eq "NULL" || [net_name $data] eq "spare_[dict get $cell group]_low" || ![driven $data]} {
                lappend bad_used "$name/D on [net_name $data]: not used"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || ![loaded $net $iterm]} {
                    lappend bad_used "$name/$pin on [net_name $net] with no load: not used"
                }
            } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![driven $net])} {
                lappend bad_used "$name/$pin on [net_name $net], undriven"
            }
        }
    }
    verdict used_spares [expr {![llength $bad_used]}] \
        "[dict size $used] spares in the used list, [llength $bad_used] faults: not listed, not used or not as listed[some $bad_used]"

    # every spare that the used list lacks and is not free, each by name
    set unlisted {}
    set departed {}
    set free {}
    dict for {name inst} $present {
        if {[dict get $cells $name kind] eq "tie" || [dict exists $used $name]} {
            continue
        }
        set departs [departures $name]
        if {[llength $departs]} {
            lappend unlisted $name
            lappend departed {*}$departs
        } else {
            dict set free $name [dict get $cells $name kind]
        }
    }
    verdict unlisted_use [expr {![llength $unlisted]}] [string cat "[llength $unlisted] spares used that the used list lacks" \
        [expr {[llength $unlisted] ? ": [join $unlisted {, }][some $departed]" : ""}]]
}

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
        if {[dict exists $used $name]} {
            # A used flop's QN drives the change as well: the next scan
            # input must be among its loads, once and uninverted, and no
            # other scan, enable or clock pin.
            set ends [lmap end $found {lindex $end 0}]
            set at [lsearch -all -exact $ends $next]
            set forks [lsearch -all -inline -regexp [lsearch -all -inline -not -exact $ends $next] {/(SI|SE|CLK)$}]
            if {[llength $at] != 1 || [lindex $found [lindex $at 0] 1] % 2 || [llength $forks]} {
                lappend bad_scan "used $name/QN to [join $ends {, }], want $next among them and no other scan pin"
            }
        } elseif {[llength $found] != 1 || [lindex $found 0 0] ne $next || [lindex $found 0 1] % 2} {
            lappend bad_scan "$name/QN to [join [lmap end $found {lindex $end 0}] {, }], want $next"
        }
        incr hops 2
    }
    verdict flop_scan_pins [expr {![llength $bad_scan]}] \
        "$hops scan hops traced, [llength $bad_scan] flops off their chain neighbours[some $bad_scan]"
}

# Stage eco: the used spares by kind and group, and the free spares left in
# the worst 40 um window of the rows, as the rehearsal counts them: windows
# on a 2 um grid, those on a macro or its halo left out, flops of either
# clock, each spare at the centre of its box.
if {$stage eq "eco"} {
    set by_function {}
    set by_group {}
    set used_counts [dict create flop 0 gate 0]
    set stand_ins 0
    dict for {name entry} $used {
        dict incr by_function [lindex [split [dict get $entry function] /] 0]
        dict lappend by_group [dict get $entry group] "$name [dict get $entry function]"
        if {[string match */* [dict get $entry function]]} {
            incr stand_ins
        }
        if {[dict exists $cells $name] && [dict get $cells $name kind] in {flop gate}} {
            dict incr used_counts [dict get $cells $name kind]
        }
    }
    puts "note  used: [dict get $used_counts flop] flops and [dict get $used_counts gate] gates in [dict size $by_group] groups,\
[join [lmap {function count} [lsort -stride 2 $by_function] {string cat $function " " $count}] {, }];\
 $stand_ins stand in for another function"
    foreach group [lsort [dict keys $by_group]] {
        set about [expr {[dict exists $groups $group] ? "[dict get $groups $group kind], [dict get $groups $group clock]" : "no such group"}]
        puts "note  used in $group ($about): [join [lsort [dict get $by_group $group]] {, }]"
    }
    figure census_used_flops [dict get $used_counts flop]
    figure census_used_gates [dict get $used_counts gate]

    set free_counts [dict create flop 0 gate 0]
    set free_places {}
    dict for {name kind} $free {
        dict incr free_counts $kind
        set box [[dict get $present $name] getBBox]
        lappend free_places [list [microns [$box xCenter]] [microns [$box yCenter]] [expr {$kind eq "flop"}]]
    }
    puts "note  free: [dict get $free_counts flop] flops and [dict get $free_counts gate] gates"
    figure census_free_flops [dict get $free_counts flop]
    figure census_free_gates [dict get $free_counts gate]

    set window 40.0
    set step 2.0
    set halo [setting MACRO_HALO]
    set keepouts {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
        }
    }
    set core [[block] getCoreArea]
    set windows 0
    set short 0
    set worst_flops ""
    set worst_gates ""
    for {set x [microns [$core xMin]]} {$x + $window <= [microns [$core xMax]]} {set x [expr {$x + $step}]} {
        for {set y [microns [$core yMin]]} {$y + $window <= [microns [$core yMax]]} {set y [expr {$y + $step}]} {
            set clear 1
            foreach keepout $keepouts {
                lassign $keepout kx1 ky1 kx2 ky2
                if {$x < $kx2 && $kx1 < $x + $window && $y < $ky2 && $ky1 < $y + $window} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            incr windows
            set flops_in 0
            set gates_in 0
            foreach place $free_places {
                lassign $place sx sy is_flop
                if {$sx >= $x && $sx <= $x + $window && $sy >= $y && $sy <= $y + $window} {
                    if {$is_flop} {
                        incr flops_in
                    } else {
                        incr gates_in
                    }
                }
            }
            if {$flops_in < 8 || $gates_in < 30} {
                incr short
            }
            set box [list $x $y [expr {$x + $window}] [expr {$y + $window}]]
            if {$worst_flops eq "" || $flops_in < [lindex $worst_flops 0]} {
                set worst_flops [list $flops_in $gates_in $box]
            }
            if {$worst_gates eq "" || $gates_in < [lindex $worst_gates 1]} {
                set worst_gates [list $flops_in $gates_in $box]
            }
        }
    }
    if {!$windows} {
        error "no 40 um window lies in the standard-cell rows"
    }
    foreach {kind worst} [list flops $worst_flops gates $worst_gates] {
        lassign $worst flops_in gates_in box
        puts [format "note  worst window by free %s: %d flops, %d gates at %.1f %.1f %.1f %.1f um" $kind $flops_in $gates_in {*}$box]
    }
    puts "note  windows: $windows of 40 um on a 2 um grid, $short with fewer than 8 free flops or 30 free gates"
    figure census_worst_window_free_flops [lindex $worst_flops 0]
    figure census_worst_window_free_gates [lindex $worst_gates 1]
    figure census_windows_short $short
}

figure census_spare_flops [dict get $counts flop]
figure census_spare_gates [dict get $counts gate]
figure census_spare_ties [dict get $counts tie]
figure census_failures $failures
puts "$failures failed"
if {$failures} {
    error "the spare cells depart from their list in $failures checks"
}
