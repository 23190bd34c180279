# ECO rehearsal: the reference changes mapped onto the free spares, in memory only

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
parasitics

set corner [setting CORNERS]
if {$corner ni {slow fast}} {
    error "the rehearsal times one corner a session, slow or fast, not \"$corner\""
}
set scale 1
if {[info exists ::env(REHEARSAL_SCALE)]} {
    set scale [setting REHEARSAL_SCALE]
    if {![string is integer -strict $scale] || $scale < 1} {
        error "REHEARSAL_SCALE must be a whole number of copies, not \"$scale\""
    }
}

set report [open [setting STAGE_DIR]/rehearsal_$corner.rpt w]
set path_report [setting STAGE_DIR]/rehearsal_paths_$corner.rpt
file delete $path_report
proc say {line} {
    puts $::report $line
    puts $line
}
set failures {}
proc fail {line} {
    lappend ::failures $line
    say "FAIL $line"
}
say "# rehearsal on [setting IN_DB] at $corner, changes [setting REHEARSAL_CHANGES] x$scale"

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inside {point box} {
    lassign $point x y
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# spares and whether each is still free
proc function_of {master} {
    set name [regsub {x[p0-9]+_ASAP7_75t_\w+$} $master {}]
    expr {$name eq "SDFH" ? "FLOP" : $name}
}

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
set listed 0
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
    # Repair may size a spare flop, which keeps its function.
    if {[function_of [[$inst getMaster] getName]] ne $function} {
        error "spare $instance is a [[$inst getMaster] getName] in the layout, a $master in the list"
    }
    incr listed
    dict set masters $function [$inst getMaster]
    dict set spares $instance [dict create function $function group $group \
        clock [dict get $group_clock $group] place [centre_of $inst] free [is_free $inst $function $group]]
}
close $input
set free_count [llength [lsearch -all [lmap s [dict values $spares] {dict get $s free}] 1]]
say "spares listed $listed, free $free_count"
figure rehearsal_spares_free $free_count

# Pins of each function from its spare's master. A flop's clock and scan
# pins stay as they are, so the change names only D and QN.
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

# Instances by their name up to the "$" that synthesis appends; copies of a
# distribution register share the original's name there and are left out.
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

# reference changes
proc substitute {text variable value} {
    while {[regexp {<([^<>]*)>} $text whole expression]} {
        set expression [string map [list $variable $value] $expression]
        if {![regexp {^[-+*/%() 0-9]+$} $expression]} {
            error "changes: cannot evaluate <$expression>"
        }
        set text [string map [list $whole [expr $expression]] $text]
    }
    return $text
}

proc pins_of {fields line} {
    set pins [dict create]
    foreach field $fields {
        if {![regexp {^(\w+)=(\S+)$} $field - pin net]} {
            error "changes: cannot read \"$field\" in \"$line\""
        }
        dict set pins $pin $net
    }
    return $pins
}

set changes {}
set alternatives [dict create]
set lines {}
set input [open [setting REHEARSAL_CHANGES]]
while {[gets $input line] >= 0} {
    regsub {(^|\s)#.*$} $line {} line
    if {[string trim $line] ne ""} {
        lappend lines [string trim $line]
    }
}
close $input

# repeats unrolled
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
            error "changes: a repeat within a repeat"
        }
        lappend body [lindex $lines $index]
    }
    if {$index >= [llength $lines]} {
        error "changes: repeat $variable without end"
    }
    for {set value $first} {$value <= $last} {incr value} {
        foreach body_line $body {
            lappend unrolled [substitute $body_line $variable $value]
        }
    }
}

foreach line $unrolled {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        alternative {
            set cells {}
            foreach part [split [join [lrange $fields 2 end]] ";"] {
                set part [regexp -all -inline {\S+} $part]
                lappend cells [list [lindex $part 0] [pins_of [lrange $part 1 end] $line]]
            }
            dict lappend alternatives [lindex $fields 1] $cells
        }
        change {
            lappend changes [dict create name [lindex $fields 1] cells {}]
        }
        window {
            if {[llength $fields] != 5 || [lindex $fields 1] ni {flops centred}} {
                error "changes: cannot read \"$line\""
            }
            lset changes end [dict replace [lindex $changes end] window [lrange $fields 1 end]]
        }
        clock {
            lset changes end [dict replace [lindex $changes end] clock [lindex $fields 1]]
        }
        class {
            lset changes end [dict replace [lindex $changes end] class [lrange $fields 1 2]]
        }
        gate - flop {
            set function [expr {[lindex $fields 0] eq "flop" ? "FLOP" : [lindex $fields 2]}]
            set first [expr {$function eq "FLOP" ? 2 : 3}]
            set cell [dict create name [lindex $fields 1] function $function pins [pins_of [lrange $fields $first end] $line]]
            set change [lindex $changes end]
            dict lappend change cells $cell
            lset changes end $change
        }
        default {
            error "changes: cannot read \"$line\""
        }
    }
}

# A change twice over for the self-test: the second copy's cells and nets
# take a suffix and tap the same existing nets.
proc copied {cell suffix} {
    dict set cell name [dict get $cell name]$suffix
    dict for {pin net} [dict get $cell pins] {
        if {![regexp {^(qn|true|d):} $net] && $net ni {high low}} {
            dict set cell pins $pin $net$suffix
        }
    }
    return $cell
}
if {$scale > 1} {
    set doubled {}
    foreach change $changes {
        set cells [dict get $change cells]
        for {set copy 2} {$copy <= $scale} {incr copy} {
            lappend cells {*}[lmap cell [dict get $change cells] {copied $cell _$copy}]
        }
        lappend doubled [dict replace $change cells $cells]
    }
    set changes $doubled
}

# change windows
# A square window that would cross the core's edge is moved inside it.
proc change_window {spec} {
    lassign $spec kind pattern - size
    set places {}
    foreach inst [[block] getInsts] {
        if {[string match [setting SCAN_FLOP]* [[$inst getMaster] getName]] && [regexp $pattern [plain_name [$inst getName]]]} {
            lappend places [centre_of $inst]
        }
    }
    if {![llength $places]} {
        error "window: no flop matches $pattern"
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set core [[block] getCoreArea]
    lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] cx1 cy1 cx2 cy2
    if {$kind eq "flops"} {
        return [list [expr {max($cx1, [tcl::mathfunc::min {*}$xs] - $size)}] [expr {max($cy1, [tcl::mathfunc::min {*}$ys] - $size)}] \
            [expr {min($cx2, [tcl::mathfunc::max {*}$xs] + $size)}] [expr {min($cy2, [tcl::mathfunc::max {*}$ys] + $size)}] [llength $places]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x1 [expr {min(max($cx1, $x - $size / 2.0), $cx2 - $size)}]
    set y1 [expr {min(max($cy1, $y - $size / 2.0), $cy2 - $size)}]
    return [list $x1 $y1 [expr {$x1 + $size}] [expr {$y1 + $size}] [llength $places]]
}

# The true value of a flop comes from the inverter on its output nearest the
# window; a flop without one gets a spare inverter of the change.
proc true_source {flop window} {
    lassign $window x1 y1 x2 y2
    set middle [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set best ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ($best eq "" || [distance [centre_of $inst] $middle] < [lindex $best 0])} {
            set best [list [distance [centre_of $inst] $middle] $out [centre_of $inst]]
        }
    }
    return [lrange $best 1 2]
}

# A net of a cell as the mapper and the edit take it: a tie, a net of the
# change, an existing net with the place of its driver, or a flop's D.
proc resolve {net window} {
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
            set source [true_source $flop $window]
            if {$source eq ""} {
                return [list add_inverter $flop [centre_of $flop]]
            }
            return [list existing {*}$source]
        }
    }
}

# Spare choice, nearest first, then by name so that runs repeat. Where the
# nearest spare of the function lies beyond the logic reach, an alternative
# whose spares all lie nearer takes its place.
set reach [setting SPARE_LOGIC_REACH]
proc take {cell target depth} {
    set function [dict get $cell function]
    set best ""
    dict for {name spare} $::spares {
        if {![dict get $spare free] || [dict get $spare function] ne $function || ![inside [dict get $spare place] $::window]} {
            continue
        }
        if {$function eq "FLOP" && [dict get $spare clock] ne $::clock} {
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

# free spares in 40 um windows
# Windows on a macro or its halo are left out, as they are no standard-cell
# area. Flops of either clock count.
set class_size 40.0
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
proc worst_windows {label} {
    set free {}
    dict for {name spare} $::spares {
        if {[dict get $spare free]} {
            lappend free [list {*}[dict get $spare place] [expr {[dict get $spare function] eq "FLOP"}]]
        }
    }
    set core [[block] getCoreArea]
    set windows 0
    set short 0
    set worst_flops ""
    set worst_gates ""
    for {set x [microns [$core xMin]]} {$x + $::class_size <= [microns [$core xMax]]} {set x [expr {$x + $::step}]} {
        for {set y [microns [$core yMin]]} {$y + $::class_size <= [microns [$core yMax]]} {set y [expr {$y + $::step}]} {
            set box [list $x $y [expr {$x + $::class_size}] [expr {$y + $::class_size}]]
            set clear 1
            foreach keepout $::keepouts {
                lassign $keepout kx1 ky1 kx2 ky2
                if {$x < $kx2 && $kx1 < $x + $::class_size && $y < $ky2 && $ky1 < $y + $::class_size} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            incr windows
            set flops 0
            set gates 0
            foreach spare $free {
                lassign $spare sx sy is_flop
                if {$sx >= $x && $sx <= $x + $::class_size && $sy >= $y && $sy <= $y + $::class_size} {
                    if {$is_flop} {
                        incr flops
                    } else {
                        incr gates
                    }
                }
            }
            if {$flops < 8 || $gates < 30} {
                incr short
            }
            if {$worst_flops eq "" || $flops < [lindex $worst_flops 0]} {
                set worst_flops [list $flops $gates $box]
            }
            if {$worst_gates eq "" || $gates < [lindex $worst_gates 1]} {
                set worst_gates [list $flops $gates $box]
            }
        }
    }
    if {!$windows} {
        error "no 40 um window lies in the standard-cell rows"
    }
    foreach {kind worst} [list flops $worst_flops gates $worst_gates] {
        lassign $worst flops gates box
        say [format "worst window %s by %s: %d flops, %d gates at %.1f %.1f %.1f %.1f um" $label $kind $flops $gates {*}$box]
    }
    say "windows $label: $windows of [format %.0f $::class_size] um on a [format %.0f $::step] um grid, $short short of 8 flops or 30 gates"
    figure rehearsal_worst_window_flops_$label [lindex $worst_flops 0]
    figure rehearsal_worst_window_gates_$label [lindex $worst_gates 1]
    figure rehearsal_windows_short_$label $short
    if {$label eq "before" && $short} {
        fail "class: $short windows of 40 um hold fewer than 8 free flops or 30 free gates"
    }
}
worst_windows before

# mapping
set applied {}
foreach change $changes {
    set change_name [dict get $change name]
    foreach key {window clock class} {
        if {![dict exists $change $key]} {
            error "change $change_name has no $key"
        }
    }
    set window [change_window [dict get $change window]]
    set clock [dict get $change clock]
    say ""
    say [format "change %s: window %.1f %.1f %.1f %.1f um (%s over %d flops), flops on %s" $change_name \
        {*}[lrange $window 0 3] [join [dict get $change window]] [lindex $window 4] $clock]
    set window [lrange $window 0 3]

    # nets resolved, with a spare inverter where a flop's true value is missing
    set cells {}
    set tapped [dict create]
    foreach cell [dict get $change cells] {
        set function [dict get $cell function]
        set pins [dict get $cell pins]
        if {[lsort [dict keys $pins]] ne [function_pins $function]} {
            error "$change_name/[dict get $cell name]: a $function takes [function_pins $function], not [lsort [dict keys $pins]]"
        }
        set resolved [dict create]
        dict for {pin net} $pins {
            set reference [resolve $net $window]
            if {[lindex $reference 0] eq "existing" && ![dict exists $tapped $net]} {
                dict set tapped $net [list [plain_name [[lindex $reference 1] getName]] {*}[lindex $reference 2]]
            }
            if {[lindex $reference 0] eq "add_inverter"} {
                set flop [lindex $reference 1]
                set name true_[regsub -all {\W} [lindex [split [plain_name [$flop getName]] $] 0] _]
                if {$name ni [lmap other $cells {dict get $other name}]} {
                    lappend cells [dict create name $name function INV \
                        pins [dict create A [list existing [[$flop findITerm QN] getNet] [centre_of $flop]] Y [list internal $name]]]
                }
                set reference [list internal $name]
            }
            dict set resolved $pin $reference
        }
        lappend cells [dict replace $cell pins $resolved]
    }
    say "change $change_name taps [dict size $tapped] existing nets:"
    dict for {net found} [lsort -stride 2 -dictionary $tapped] {
        say [format "  %-52s %-10s driver at %.1f %.1f um" $net {*}$found]
    }
    set flop_count [llength [lsearch -all [lmap c $cells {dict get $c function}] FLOP]]
    set gate_count [expr {[llength $cells] - $flop_count}]
    lassign [dict get $change class] class_flops class_gates
    say "change $change_name: $flop_count flops and $gate_count gates, class $class_flops flops and $class_gates gates"
    set fits 1
    if {$flop_count > $class_flops || $gate_count > $class_gates} {
        fail "$change_name: $flop_count flops and $gate_count gates exceed the class of $class_flops flops and $class_gates gates"
        set fits 0
    }

    # Greedy: the cell with the most placed neighbours goes first, onto the
    # free spare nearest to the mean of their places. A net with none placed
    # yet counts the existing nets of the cells it joins.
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
        if {[llength $points]} {
            set target [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
        } else {
            set target [list [expr {([lindex $window 0] + [lindex $window 2]) / 2}] [expr {([lindex $window 1] + [lindex $window 3]) / 2}]]
        }
        set result [take $cell $target 0]
        if {![llength $result]} {
            set kind [expr {[dict get $cell function] eq "FLOP" ? "$clock flop" : [dict get $cell function]}]
            fail "$change_name: no free $kind in the window for [dict get $cell name]"
            set fits 0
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

    # spares taken
    set counts [dict create]
    set stand_ins 0
    foreach cell $mapped {
        dict incr counts [dict get $cell function]
        if {[dict exists $cell stands_for]} {
            incr stand_ins
        }
    }
    set total [llength $mapped]
    say "change $change_name: spares taken $total ([join [lmap {k v} [lsort -stride 2 $counts] {string cat $k " " $v}] {, }]), $stand_ins of them in place of a missing function"
    say [format "  %-18s %-6s %-22s %-6s %8s %8s %8s" cell kind spare group x_um y_um from_um]
    foreach cell $mapped {
        set spare [dict get $spares [dict get $cell spare]]
        lassign [dict get $spare place] x y
        set kind [dict get $cell function]
        if {[dict exists $cell stands_for]} {
            set kind "$kind/[dict get $cell stands_for]"
        }
        say [format "  %-18s %-6s %-22s %-6s %8.2f %8.2f %8.2f" [dict get $cell name] $kind [dict get $cell spare] \
            [dict get $spare group] $x $y [distance [dict get $spare place] [dict get $cell target]]]
    }
    figure rehearsal_${change_name}_spares $total
    figure rehearsal_${change_name}_spare_flops [expr {[dict exists $counts FLOP] ? [dict get $counts FLOP] : 0}]
    if {$fits} {
        lappend applied [list $change_name $mapped]
    }
}
say ""
worst_windows left

# Edits in memory. The spares' ties and gates are dont_touch in the layout,
# which the edit lifts for the cells it takes.
proc tie_net {group level} {
    set net [[block] findNet spare_${group}_$level]
    $net setDoNotTouch 0
    return $net
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "net $name is in the layout already"
    }
    odb::dbNet_create [block] $name
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set touched {}
set change_nets [dict create]
foreach entry $applied {
    lassign $entry change_name mapped
    set nets [dict create]
    set existing {}

    # flop outputs on the spares' own nets
    # These nets go on to the next scan input, which keeps its connection.
    foreach cell $mapped {
        if {[dict get $cell function] eq "FLOP"} {
            set reference [dict get $cell pins QN]
            if {[lindex $reference 0] ne "internal"} {
                error "$change_name/[dict get $cell name]: a flop's QN must be a net of the change"
            }
            dict set nets [lindex $reference 1] [[[[block] findInst [dict get $cell spare]] findITerm QN] getNet]
        }
    }
    foreach cell $mapped {
        set inst [[block] findInst [dict get $cell spare]]
        set group [dict get $spares [dict get $cell spare] group]
        $inst setDoNotTouch 0
        tie_net $group low
        tie_net $group high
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
                    if {![dict exists $nets $value]} {
                        dict set nets $value [new_net eco_${change_name}_[regsub -all {\W} $value _]]
                    }
                    set net [dict get $nets $value]
                }
                existing {
                    set net $value
                    lappend existing $net
                }
                d {
                    set net [[$value findITerm D] getNet]
                    lappend existing $net
                }
            }
            attach [$inst findITerm $pin] $net
        }
        if {[dict get $cell function] eq "FLOP"} {
            continue
        }
        lassign [dict get $cell pins $output] kind value
        switch $kind {
            internal {
                if {![dict exists $nets $value]} {
                    dict set nets $value [new_net eco_${change_name}_[regsub -all {\W} $value _]]
                }
                attach [$inst findITerm $output] [dict get $nets $value]
            }
            d {
                set net [new_net eco_${change_name}_[regsub -all {\W} [dict get $cell name] _]]
                dict set nets [dict get $cell name] $net
                attach [$inst findITerm $output] $net
                attach [$value findITerm D] $net
            }
            default {
                error "$change_name/[dict get $cell name]: its output must go to a net of the change or a flop's D"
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
            error "$change_name: net $name has $drivers drivers and $loads loads"
        }
    }
    dict set change_nets $change_name [list [dict values $nets] [lsort -unique $existing] $mapped]
    lappend touched {*}[dict values $nets] {*}$existing
}

# New and changed nets are estimated from their placed pins, as the flow
# estimates wires before routing, whatever PARASITICS gives the rest.
foreach net [lsort -unique $touched] {
    est::estimate_parasitic_net [sta::db_net_to_sta $net]
}
set source placement
if {[info exists ::env(PARASITICS)]} {
    set source $::env(PARASITICS)
}
say ""
say "parasitics: $source for the layout's nets, the placement estimate for [llength [lsort -unique $touched]] new or changed nets"

# nets and new paths
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$corner eq "slow" ? "setup" : "hold"}]
dict for {change_name entry} $change_nets {
    lassign $entry nets existing mapped
    set longest {0 -}
    foreach net $nets {
        set length [half_perimeter $net]
        if {$length > [lindex $longest 0]} {
            set longest [list $length [$net getName]]
        }
    }
    set longest_existing {0 -}
    foreach net $existing {
        set length [half_perimeter $net]
        if {$length > [lindex $longest_existing 0]} {
            set longest_existing [list $length [plain_name [$net getName]]]
        }
    }
    say ""
    say [format "change %s: longest new net %.1f um (%s); longest existing net it joins %.1f um (%s)" \
        $change_name {*}$longest {*}$longest_existing]
    figure rehearsal_${change_name}_longest_new_net_um [format %.1f [lindex $longest 0]]

    # worst path through the outputs of the change's gates
    set new_cells [lmap cell $mapped {dict get $cell spare}]
    set pins {}
    foreach cell $mapped {
        if {[dict get $cell function] ne "FLOP"} {
            lappend pins [get_pins [dict get $cell spare]/[output_pin [dict get $cell function]]]
        }
    }
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -corner $corner] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        fail "$change_name: no $check_name path through the new cells"
        continue
    }
    set points [get_property $worst points]
    set new_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            if {[file dirname $previous_pin] in $new_cells || [file dirname $pin] in $new_cells} {
                set new_delay [expr {$new_delay + [get_property $point arrival] - $previous_arrival}]
            }
        }
        set previous [list $pin [get_property $point arrival]]
    }
    set slack [get_property $worst slack]
    set arrival [get_property [lindex $points end] arrival]
    say [format "change %s: %s at %s, worst slack %.1f ps, data arrival %.1f ps after the launching edge, %.1f ps of it in the new cells and their nets" \
        $change_name $check_name $corner $slack $arrival $new_delay]
    say "  [plain_name [get_full_name [get_property $worst startpoint]]] -> [plain_name [get_full_name [get_property $worst endpoint]]]"
    figure rehearsal_${change_name}_${check_name}_slack_ps [format %.1f $slack]
    figure rehearsal_${change_name}_${check_name}_new_delay_ps [format %.1f $new_delay]
    set text [open $path_report a]
    puts $text "change $change_name, worst $check_name path through the new cells at $corner"
    close $text
    report_checks -through $pins -path_delay $check -corner $corner -fields {slew cap fanout} -digits 1 >> $path_report
}

say ""
if {[llength $failures]} {
    say "rehearsal: [llength $failures] failures, the spares do not serve the changes"
    close $report
    error "rehearsal failed: [llength $failures] FAIL lines in [setting STAGE_DIR]/rehearsal_$corner.rpt"
}
say "rehearsal: every change fits its window"
close $report
