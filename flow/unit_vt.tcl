# Cells of each threshold by unit, against the SLVT budget

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set units {}
set patterns {}
set input [open [setting UNITS_FILE]]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lappend units [lindex $line 0]
    lappend patterns [lindex $line 0] [lrange $line 1 end]
}
close $input

proc name_unit {name patterns} {
    set name [string map {\\ {}} $name]
    foreach {unit list} $patterns {
        foreach pattern $list {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# Cells that carry a unit's name seed a walk back through their inputs,
# clock pins left out, so that logic and repair buffers join the unit that
# they feed.
set unit_of [dict create]
set queue {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set unit [name_unit [$inst getName] $patterns]
    if {$unit ne ""} {
        dict set unit_of [$inst getName] $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} {
                    continue
                }
                set source [$driver getInst]
                if {[[$source getMaster] getType] eq "CORE" && ![dict exists $unit_of [$source getName]]} {
                    dict set unit_of [$source getName] $unit
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

# census
set counts [dict create]
foreach unit [concat $units clock_and_other] {
    dict set counts $unit {L 0 R 0 SL 0}
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        continue
    }
    if {[regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [$master getName]]} {
        continue
    }
    set unit clock_and_other
    if {[dict exists $unit_of [$inst getName]]} {
        set unit [dict get $unit_of [$inst getName]]
    }
    dict set counts $unit $vt [expr {[dict get $counts $unit $vt] + 1}]
}

set total 0
set total_slvt 0
dict for {unit mix} $counts {
    incr total [tcl::mathop::+ {*}[dict values $mix]]
    incr total_slvt [dict get $mix SL]
}
if {$total == 0} {
    error "no standard cells in [setting IN_DB]"
}
set report [open [setting OUT_FILE] w]
puts $report "stage [setting VT_STAGE]"
puts $report "unit              cells    LVT    RVT   SLVT  SLVT_of_unit  SLVT_of_all"
dict for {unit mix} $counts {
    set cells [tcl::mathop::+ {*}[dict values $mix]]
    set slvt [dict get $mix SL]
    puts $report [format "%-15s  %6d  %5d  %5d  %5d  %11.1f%%  %10.2f%%" $unit $cells [dict get $mix L] [dict get $mix R] \
        $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}] [expr {100.0 * $slvt / $total}]]
}
set share [expr {100.0 * $total_slvt / $total}]
puts $report [format "%-15s  %6d  %5s  %5s  %5d  %11.1f%%  (limit %s%%)" all $total "" "" $total_slvt $share [setting SLVT_MAX_PCT]]
close $report
figure slvt_pct_[setting VT_STAGE] [format %.1f $share]
set text [open [setting OUT_FILE]]
puts [read $text]
close $text
if {$share > [setting SLVT_MAX_PCT]} {
    puts "FAIL  SLVT share [format %.1f $share]% over [setting SLVT_MAX_PCT]%"
    exit 1
}
