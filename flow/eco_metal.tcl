# Metal-only ECO on the final layout: the change of a mapping file made by
# rewiring free spare cells, with no cell added, removed, moved or resized.
# With ECO_TRIAL=1 the change is mapped and timed in memory only, on
# placement estimates of its nets, one corner a session.

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
parasitics
set folder [setting STAGE_DIR]
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
set label [expr {$trial ? "trial_[join $::corners _]" : "estimated"}]

set report [open $folder/[expr {$trial ? $label : "eco"}].rpt w]
proc say {line} {
    puts $::report $line
    puts $line
}
set failures {}
proc fail {line} {
    lappend ::failures $line
    say "FAIL $line"
}
say "# [expr {$::trial ? "mapping trial" : "metal-only ECO"}] of [setting ECO_MAPPING] on [setting IN_DB]"

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc function_of {master} {
    set name [regsub {x[p0-9]+_ASAP7_75t_\w+$} $master {}]
    expr {$name eq "SDFH" ? "FLOP" : $name}
}

# base layers as they start
proc base_layers {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [base_layers]

# spares and whether each is still free
proc is_free {inst function group} {
    set ties [list spare_${group}_high spare_${group}_low]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set pin [[$iterm getMTerm] getName]
        if {$function eq "FLOP"} {
            if {$pin eq "D" && $name ni $ties} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        } elseif {[$iterm isInputSignal] && $name ni $ties} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
set group_clock [dict create]
set masters [dict create]
set input [open [setting SPARE_LIST]]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "group"} {
        if {[llength $fields] != 6} {
            error "spare list: cannot read \"$line\""
        }
        dict set group_clock [lindex $fields 1] [lindex $fields 3]
        continue
    }
    lassign $fields instance master group
    if {[llength $fields] < 6 || ![dict exists $group_clock $group] || ![string match spare_${group}_* $instance]} {
        error "spare list: cannot read \"$line\""
    }
    set function [function_of $master]
    if {$function in {TIEHI TIELO}} {
        continue
    }
    set inst [[block] findInst $instance]
    if {$inst eq "NULL"} {
        error "spare $instance of the list is not in the layout"
    }
    if {[function_of [[$inst getMaster] getName]] ne $function} {
        error "spare $instance is a [[$inst getMaster] getName] in the layout, a $master in the list"
    }
    dict set masters $function [$inst getMaster]
    dict set spares $instance [dict create function $function group $group \
        clock [dict get $group_clock $group] place [centre_of $inst] free [is_free $inst $function $group]]
}
close $input
set free_before [llength [lsearch -all [lmap s [dict values $spares] {dict get $s free}] 1]]
say "spares listed [dict size $spares], free $free_before"
figure eco_spares_free_before $free_before

proc function_pins {function} {
    if {$function eq "FLOP"} {
        return {D QN}
    }
    if {![dict exists $::masters $function]} {
        error "no spare is a $function"
    }
    set pins {}
    foreach mterm [[dict get $::masters $function] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {INPUT OUTPUT}} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc output_pin {function} {
    if {$function eq "FLOP"} {
        return QN
    }
    foreach mterm [[dict get $::masters $function] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
}

# Flops by their name up to the "$" that synthesis appends; copies of a
# distribution register share the original's name and are left out.
set by_name [dict create]
foreach inst [[block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp {\$.*_copy\d} $name]} {
        continue
    }
    dict lappend by_name [lindex [split $name $] 0] $inst
}

proc flop_named {name} {
    if {![dict exists $::by_name $name]} {
        error "no flop $name in the layout"
    }
    set found [dict get $::by_name $name]
    if {[llength $found] != 1 || [$found findITerm QN] eq "NULL"} {
        error "$name names [llength $found] instances, not one flop"
    }
    return $found
}

# mapping file
proc substitute {text variable value} {
    while {[regexp {<([^<>]*)>} $text whole expression]} {
        set expression [string map [list $variable $value] $expression]
        if {![regexp {^[-+*/%() 0-9]+$} $expression]} {
            error "mapping: cannot evaluate <$expression>"
        }
        set text [string map [list $whole [expr $expression]] $text]
    }
    return $text
}

proc pins_of {fields line} {
    set pins [dict create]
    foreach field $fields {
        if {![regexp {^(\w+)=(\S+)$} $field - pin net]} {
            error "mapping: cannot read \"$field\" in \"$line\""
        }
        dict set pins $pin $net
    }
    return $pins
}

set lines {}
set input [open [setting ECO_MAPPING]]
while {[gets $input line] >= 0} {
    regsub {(^|\s)#.*$} $line {} line
    if {[string trim $line] ne ""} {
        lappend lines [string trim $line]
    }
}
close $input

set unrolled {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[lindex $line 0] ne "repeat"} {
        lappend unrolled $line
        continue
    }
    lassign $line - variable first last
    set body {}
    while {[incr index] < [llength $lines] && [lindex $lines $index] ne "end"} {
        if {[lindex [lindex $lines $index] 0] eq "repeat"} {
            error "mapping: a repeat within a repeat"
        }
        lappend body [lindex $lines $index]
    }
    if {$index >= [llength $lines]} {
        error "mapping: repeat $variable without end"
    }
    for {set value $first} {$value <= $last} {incr value} {
        foreach body_line $body {
            lappend unrolled [substitute $body_line $variable $value]
        }
    }
}

set cells {}
set alternatives [dict create]
foreach line $unrolled {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        alternative {
            set parts {}
            foreach part [split [join [lrange $fields 2 end]] ";"] {
                set part [regexp -all -inline {\S+} $part]
                lappend parts [list [lindex $part 0] [pins_of [lrange $part 1 end] $line]]
            }
            dict lappend alternatives [lindex $fields 1] $parts
        }
        gate {
            lappend cells [dict create name [lindex $fields 1] function [lindex $fields 2] \
                pins [pins_of [lrange $fields 3 end] $line]]
        }
        flop {
            if {[lindex $fields 2] ni {clk_core clk_reg}} {
                error "mapping: flop [lindex $fields 1] names no clock of the block"
            }
            lappend cells [dict create name [lindex $fields 1] function FLOP clock [lindex $fields 2] \
                pins [pins_of [lrange $fields 3 end] $line]]
        }
        default {
            error "mapping: cannot read \"$line\""
        }
    }
}
if {![llength $cells]} {
    error "mapping: no cell in [setting ECO_MAPPING]"
}

# The true value of a flop comes from the inverter on its output nearest
# the flop; a flop without one gets a spare inverter of the change.
proc true_source {flop} {
    set best ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        set d [distance [centre_of $inst] [centre_of $flop]]
        if {$out ne "NULL" && ($best eq "" || $d < [lindex $best 0])} {
            set best [list $d $out [centre_of $inst]]
        }
    }
    return [lrange $best 1 2]
}

proc resolve {net} {
    if {$net in {high low}} {
        return [list tie $net]
    }
    if {![regexp {^(qn|true|d):(.+)$} $net - kind name]} {
        return [list internal $net]
    }
    set flop [flop_named $name]
    switch $kind {
        qn {
            return [list existing [[$flop findITerm QN] getNet] [centre_of $flop]]
        }
        d {
            return [list d $flop [centre_of $flop]]
        }
        true {
            set source [true_source $flop]
            if {$source eq ""} {
                return [list add_inverter $flop [centre_of $flop]]
            }
            return [list existing {*}$source]
        }
    }
}

# nets resolved
set resolved_cells {}
set tapped [dict create]
foreach cell $cells {
    set function [dict get $cell function]
    set pins [dict get $cell pins]
    if {[lsort [dict keys $pins]] ne [function_pins $function]} {
        error "mapping: [dict get $cell name] is a $function, which takes [function_pins $function], not [lsort [dict keys $pins]]"
    }
    set resolved [dict create]
    dict for {pin net} $pins {
        set reference [resolve $net]
        if {[lindex $reference 0] eq "existing" && ![dict exists $tapped $net]} {
            dict set tapped $net [list [plain_name [[lindex $reference 1] getName]] {*}[lindex $reference 2]]
        }
        if {[lindex $reference 0] eq "add_inverter"} {
            set flop [lindex $reference 1]
            set name true_[regsub -all {\W} [lindex [split [plain_name [$flop getName]] $] 0] _]
            if {$name ni [lmap other $resolved_cells {dict get $other name}]} {
                lappend resolved_cells [dict create name $name function INV \
                    pins [dict create A [list existing [[$flop findITerm QN] getNet] [centre_of $flop]] Y [list internal $name]]]
            }
            set reference [list internal $name]
        }
        dict set resolved $pin $reference
    }
    lappend resolved_cells [dict replace $cell pins $resolved]
}
set cells $resolved_cells
say "the change taps [dict size $tapped] existing nets:"
dict for {net found} [lsort -stride 2 -dictionary $tapped] {
    say [format "  %-40s %-44s driver at %.1f %.1f um" $net {*}$found]
}

# Spare choice: the nearest free spare of the function (for a flop, of its
# clock), then by name so that runs repeat. Where that lies beyond the logic
# reach, an alternative whose spares all lie nearer takes its place.
set reach [setting SPARE_LOGIC_REACH]
proc take {cell target depth} {
    set function [dict get $cell function]
    set best ""
    dict for {name spare} $::spares {
        if {![dict get $spare free] || [dict get $spare function] ne $function} {
            continue
        }
        if {$function eq "FLOP" && [dict get $spare clock] ne [dict get $cell clock]} {
            continue
        }
        set d [distance [dict get $spare place] $target]
        if {$best eq "" || $d < [lindex $best 0] || ($d == [lindex $best 0] && $name < [lindex $best 1])} {
            set best [list $d $name]
        }
    }
    if {$best ne "" && ([lindex $best 0] <= $::reach || $depth >= 2 || ![dict exists $::alternatives $function])} {
        dict set ::spares [lindex $best 1] free 0
        return [list [dict replace $cell spare [lindex $best 1] target $target]]
    }
    if {$depth < 2 && [dict exists $::alternatives $function]} {
        set limit [expr {$best eq "" ? 1e9 : [lindex $best 0]}]
        set taken [alternative_for $cell $target $depth $limit]
        if {[llength $taken]} {
            return $taken
        }
    }
    if {$best ne ""} {
        dict set ::spares [lindex $best 1] free 0
        return [list [dict replace $cell spare [lindex $best 1] target $target]]
    }
    return {}
}

proc alternative_for {cell target depth limit} {
    set function [dict get $cell function]
    foreach alternative [dict get $::alternatives $function] {
        set taken {}
        set part 0
        set complete 0
        foreach sub $alternative {
            lassign $sub sub_function sub_pins
            set pins [dict create]
            dict for {pin net} $sub_pins {
                if {[string match &* $net]} {
                    dict set pins $pin [list internal [dict get $cell name].[string range $net 1 end]]
                } elseif {$net in {high low}} {
                    dict set pins $pin [list tie $net]
                } elseif {[dict exists $cell pins $net]} {
                    dict set pins $pin [dict get $cell pins $net]
                } else {
                    error "alternative for $function names $net, no pin of $function"
                }
            }
            set sub_cell [dict create name [dict get $cell name].[incr part] function $sub_function pins $pins \
                stands_for $function]
            set result [take $sub_cell $target [expr {$depth + 1}]]
            set complete [llength $result]
            lappend taken {*}$result
            foreach sub_result $result {
                if {[distance [dict get $::spares [dict get $sub_result spare] place] $target] >= $limit} {
                    set complete 0
                }
            }
            if {!$complete} {
                break
            }
        }
        if {$complete} {
            return $taken
        }
        foreach result $taken {
            dict set ::spares [dict get $result spare] free 1
        }
    }
    return {}
}

# Greedy: the cell with the most placed neighbours goes first, onto the free
# spare nearest to the mean of their places. A net with none placed yet
# counts the existing nets of the cells that it joins.
set fixed [dict create]
set joins [dict create]
foreach cell $cells {
    dict for {pin reference} [dict get $cell pins] {
        if {[lindex $reference 0] in {existing d}} {
            dict lappend fixed [dict get $cell name] [lindex $reference 2]
        } elseif {[lindex $reference 0] eq "internal"} {
            dict lappend joins [lindex $reference 1] [dict get $cell name]
        }
    }
}
set places [dict create]
set pending $cells
set mapped {}
while {[llength $pending]} {
    set best ""
    set index 0
    foreach cell $pending {
        set name [dict get $cell name]
        set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
        set near {}
        dict for {pin reference} [dict get $cell pins] {
            if {[lindex $reference 0] ne "internal"} {
                continue
            }
            set net [lindex $reference 1]
            if {[dict exists $places $net]} {
                lappend points {*}[dict get $places $net]
                continue
            }
            foreach other [dict get $joins $net] {
                if {$other ne $name && [dict exists $fixed $other]} {
                    lappend near {*}[dict get $fixed $other]
                }
            }
        }
        if {$best eq "" || [llength $points] > [llength [lindex $best 1]]} {
            set best [list $index $points $near]
        }
        incr index
    }
    lassign $best index points near
    set cell [lindex $pending $index]
    set pending [lreplace $pending $index $index]
    lappend points {*}$near
    if {![llength $points]} {
        error "mapping: [dict get $cell name] joins no existing net, directly or through a cell of the change"
    }
    set target [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    set result [take $cell $target 0]
    if {![llength $result]} {
        set kind [expr {[dict get $cell function] eq "FLOP" ? "[dict get $cell clock] flop" : [dict get $cell function]}]
        fail "no free $kind for [dict get $cell name]"
        continue
    }
    foreach taken $result {
        set place [dict get $spares [dict get $taken spare] place]
        dict for {pin reference} [dict get $taken pins] {
            if {[lindex $reference 0] eq "internal"} {
                dict lappend places [lindex $reference 1] $place
            }
        }
    }
    lappend mapped {*}$result
}
if {[llength $failures]} {
    close $report
    error "the free spares cannot take the change: [join $failures {; }]"
}

# spares taken
set counts [dict create]
set stand_ins 0
foreach cell $mapped {
    dict incr counts [dict get $cell function]
    if {[dict exists $cell stands_for]} {
        incr stand_ins
    }
}
say ""
say "spares taken [llength $mapped] ([join [lmap {k v} [lsort -stride 2 $counts] {string cat $k " " $v}] {, }]), $stand_ins of them in place of a missing function"
say [format "  %-18s %-11s %-22s %-6s %8s %8s %8s" cell kind spare group x_um y_um from_um]
foreach cell $mapped {
    set spare [dict get $spares [dict get $cell spare]]
    set kind [dict get $cell function]
    if {[dict exists $cell stands_for]} {
        set kind "$kind/[dict get $cell stands_for]"
    }
    if {$kind eq "FLOP"} {
        set kind "FLOP/[dict get $spare clock]"
    }
    say [format "  %-18s %-11s %-22s %-6s %8.2f %8.2f %8.2f" [dict get $cell name] $kind [dict get $cell spare] \
        [dict get $spare group] {*}[dict get $spare place] [distance [dict get $spare place] [dict get $cell target]]]
}
figure eco_spares_used [llength $mapped]
figure eco_spare_flops_used [expr {[dict exists $counts FLOP] ? [dict get $counts FLOP] : 0}]
figure eco_stand_ins $stand_ins

# Used spares in any 40 um window, against the class of 30 gates and 8
# flops (60 and 16 in the register file and the solver's control)
proc used_in_windows {} {
    set core [[block] getCoreArea]
    set most {0 0 {}}
    for {set x [microns [$core xMin]]} {$x + 40 <= [microns [$core xMax]] + 2} {set x [expr {$x + 2.0}]} {
        for {set y [microns [$core yMin]]} {$y + 40 <= [microns [$core yMax]] + 2} {set y [expr {$y + 2.0}]} {
            set flops 0
            set gates 0
            foreach cell $::mapped {
                lassign [dict get $::spares [dict get $cell spare] place] sx sy
                if {$sx >= $x && $sx <= $x + 40 && $sy >= $y && $sy <= $y + 40} {
                    if {[dict get $cell function] eq "FLOP"} {
                        incr flops
                    } else {
                        incr gates
                    }
                }
            }
            if {$flops + $gates > [lindex $most 0] + [lindex $most 1]} {
                set most [list $flops $gates [list $x $y]]
            }
        }
    }
    return $most
}
lassign [used_in_windows] window_flops window_gates window_corner
say [format "most used spares in one 40 um window: %d flops and %d gates, at %.1f %.1f um" $window_flops $window_gates {*}$window_corner]
figure eco_window_flops_used $window_flops
figure eco_window_gates_used $window_gates
if {$window_flops > 8 || $window_gates > 30} {
    say "note: above the class of 8 flops and 30 gates, within that of the register file and solver control only"
}
if {$window_flops > 16 || $window_gates > 60} {
    fail "a 40 um window uses $window_flops flops and $window_gates gates, beyond every class"
}

# Edits. The spares' gates and ties are dont_touch; the edit lifts it for
# the cells it takes and for the tie nets it cuts, and sets it again after.
set tie_nets [dict create]
proc tie_net {group level} {
    set net [[block] findNet spare_${group}_$level]
    if {$net eq "NULL"} {
        error "spare group $group has no $level tie net"
    }
    $net setDoNotTouch 0
    dict set ::tie_nets [$net getName] $net
    return $net
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            dict set ::tie_nets [$old getName] $old
            $old setDoNotTouch 0
        }
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "net $name is in the layout already"
    }
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}

set touched [dict create]
set nets [dict create]
set endpoints {}
proc change_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [new_net eco_irq_ack_[regsub -all {\W} $name _]]
    }
    return [dict get $::nets $name]
}

# a flop's output keeps its net, which goes on to the next scan input
foreach cell $mapped {
    if {[dict get $cell function] eq "FLOP"} {
        set reference [dict get $cell pins QN]
        if {[lindex $reference 0] ne "internal" || [dict exists $nets [lindex $reference 1]]} {
            error "[dict get $cell name]: a flop's QN must be a net of the change of its own"
        }
        set net [[[[block] findInst [dict get $cell spare]] findITerm QN] getNet]
        dict set nets [lindex $reference 1] $net
        dict set touched [$net getName] $net
    }
}
foreach cell $mapped {
    set inst [[block] findInst [dict get $cell spare]]
    set group [dict get $spares [dict get $cell spare] group]
    $inst setDoNotTouch 0
    set output [output_pin [dict get $cell function]]
    dict for {pin reference} [dict get $cell pins] {
        if {$pin eq $output} {
            continue
        }
        lassign $reference kind value
        switch $kind {
            tie {
                set net [tie_net $group $value]
            }
            internal {
                set net [change_net $value]
            }
            existing {
                set net $value
            }
            d {
                set net [[$value findITerm D] getNet]
            }
        }
        attach [$inst findITerm $pin] $net
        if {[dict get $cell function] eq "FLOP"} {
            lappend endpoints [$inst findITerm $pin]
        }
    }
    if {[dict get $cell function] eq "FLOP"} {
        continue
    }
    lassign [dict get $cell pins $output] kind value
    switch $kind {
        internal {
            attach [$inst findITerm $output] [change_net $value]
        }
        d {
            set net [change_net [dict get $cell name]]
            attach [$inst findITerm $output] $net
            attach [$value findITerm D] $net
            lappend endpoints [$value findITerm D]
        }
        default {
            error "[dict get $cell name]: its output must go to a net of the change or a flop's D"
        }
    }
}

# every net of the change has one driver and a load
dict for {name net} $nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 || !$loads} {
        error "net $name of the change has $drivers drivers and $loads loads"
    }
}

proc hold_dont_touch {} {
    dict for {name net} $::tie_nets {
        $net setDoNotTouch 1
    }
    foreach cell $::mapped {
        if {[dict get $cell function] ne "FLOP"} {
            [[block] findInst [dict get $cell spare]] setDoNotTouch 1
        }
    }
}
hold_dont_touch
say "nets of the change [dict size $nets], nets touched [dict size $touched], tie nets cut and held dont_touch again [dict size $tie_nets]"

# New and changed nets are estimated from their pins until they are routed.
proc estimate_touched {} {
    dict for {name net} $::touched {
        est::estimate_parasitic_net [sta::db_net_to_sta $net]
    }
}

# worst setup and hold through the change's cells
proc report_change {title} {
    set pins {}
    foreach cell $::mapped {
        lappend pins [get_pins [dict get $cell spare]/[output_pin [dict get $cell function]]]
    }
    say ""
    say $title
    foreach corner $::corners {
        foreach check {max min} {
            set worst ""
            foreach end [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -corner $corner] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            if {$worst eq ""} {
                fail "no $name path through the change at $corner"
                continue
            }
            say [format "  %-5s at %-4s %7.1f ps  %s -> %s" $name $corner [get_property $worst slack] \
                [plain_name [get_full_name [get_property $worst startpoint]]] [plain_name [get_full_name [get_property $worst endpoint]]]]
            figure eco_${::label}_${name}_${corner}_ps [format %.1f [get_property $worst slack]]
        }
    }
    foreach end $::endpoints {
        set pin [get_pins [plain_name [[$end getInst] getName]]/[[$end getMTerm] getName]]
        foreach corner $::corners {
            set setup [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
            set hold [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
            say [format "  endpoint %-44s %-4s setup %7.1f  hold %7.1f ps" [plain_name [get_full_name $pin]] $corner \
                [expr {$setup eq "" ? "nan" : [get_property $setup slack]}] [expr {$hold eq "" ? "nan" : [get_property $hold slack]}]]
        }
    }
}
estimate_touched
report_change "new paths on placement estimates of the change's nets, [join $::corners { and }]:"

if {$trial} {
    say ""
    if {[llength $failures]} {
        say "trial: [llength $failures] failures"
        close $report
        error "mapping trial failed: [llength $failures] FAIL lines in $folder/$label.rpt"
    }
    say "trial: the change fits the free spares"
    close $report
    exit
}

# Hold: an endpoint of the change under the margin at the fast corner gets
# the free delay cell nearest to it, in front of its pin, until it meets
# the margin or no delay cell is left.
set margin [setting HOLD_ECO_MARGIN]
set delays 0
proc hold_slack {iterm} {
    set pin [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}
foreach end $endpoints {
    while {[set slack [hold_slack $end]] < $margin} {
        set place [centre_of [$end getInst]]
        set best ""
        dict for {name spare} $spares {
            if {[dict get $spare free] && [dict get $spare function] eq "HB1"} {
                set d [distance [dict get $spare place] $place]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $name]
                }
            }
        }
        if {$best eq ""} {
            fail [format "hold %.1f ps at %s, below %s ps, and no free delay cell is left" $slack \
                [plain_name [[$end getInst] getName]]/[[$end getMTerm] getName] $margin]
            break
        }
        set name [lindex $best 1]
        dict set spares $name free 0
        set inst [[block] findInst $name]
        $inst setDoNotTouch 0
        set group [dict get $spares $name group]
        tie_net $group low
        tie_net $group high
        set net [$end getNet]
        set delayed [new_net eco_irq_ack_hold[incr delays]]
        attach [$inst findITerm A] $net
        attach [$inst findITerm Y] $delayed
        attach $end $delayed
        lappend mapped [dict create name hold$delays function HB1 spare $name target $place pins {}]
        say [format "hold: %s at %.1f ps takes %s" [plain_name [[$end getInst] getName]]/[[$end getMTerm] getName] $slack $name]
        hold_dont_touch
        estimate_touched
    }
}
figure eco_hold_delay_cells $delays

# slew and load on the estimates
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
say "slew violations $slew, load violations $load on the estimates"
if {$slew || $load} {
    fail "the change leaves $slew slew and $load load violations that only new cells could repair"
}
if {[llength $failures]} {
    close $report
    error "metal-only ECO failed: [llength $failures] FAIL lines in $folder/eco.rpt"
}

# Routing: the touched nets lose their wires and are routed again, the
# rest of the layout keeps its own.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $folder/congestion_eco.rpt
figure eco_nets_touched [dict size $touched]
detailed_route -output_drc $folder/eco_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1
check_antennas -report_file $folder/eco_antenna.rpt

# base layers as they end: every cell, fill included, as it started
set cells_after [base_layers]
set changed 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        say "FAIL cell $name was removed"
        incr changed
    } elseif {[dict get $cells_after $name] ne $cell} {
        say "FAIL cell $name changed from $cell to [dict get $cells_after $name]"
        incr changed
    }
}
foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name]} {
        say "FAIL cell $name was added"
        incr changed
    }
}
figure eco_cells_changed $changed
if {$changed} {
    close $report
    error "the ECO changed $changed cells of the base layers"
}

# used spares, for the census and the record
set used [open $folder/spares_used.rpt w]
puts $used "# spares taken by the ECO: instance master group function cell"
foreach cell $mapped {
    set inst [[block] findInst [dict get $cell spare]]
    set kind [dict get $cell function]
    if {[dict exists $cell stands_for]} {
        set kind $kind/[dict get $cell stands_for]
    }
    puts $used [format "%s %s %s %s %s" [dict get $cell spare] [[$inst getMaster] getName] \
        [dict get $spares [dict get $cell spare] group] $kind [dict get $cell name]]
}
close $used
set listing [open $folder/nets_touched.rpt w]
foreach name [lsort [dict keys $touched]] {
    puts $listing [plain_name $name]
}
close $listing

save_stage 8_eco
write_def $folder/8_eco.def
write_verilog $folder/8_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $folder/8_eco.spef
foreach corner $::corners {
    read_spef -corner $corner $folder/8_eco.spef
}
read_constraints func
set label routed
report_change "new paths on the extracted wires:"
report_worst_slack -max
report_worst_slack -min
figure eco_setup_wns_ps [format %.1f [worst_slack -max]]
figure eco_hold_wns_ps [format %.1f [worst_slack -min]]
say ""
say "eco: [llength $mapped] spares taken, [dict size $touched] nets routed again, no cell changed"
close $report
