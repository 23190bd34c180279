# Checks of a placed npa in one mode: constrained endpoints, legal macros
# and connected supplies. A constraint that matches nothing shows in the
# log of this session, which check_logs.sh reads.

source $::env(FLOW_DIR)/lib.tcl
set mode [setting CHECK_MODE]
load_stage [setting IN_DB] $mode

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

# unconstrained endpoints
# Scan inputs that the chains have not reached yet are no endpoints.
set unchained {}
foreach inst [[block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
        dict set unchained "[string map {\\ {}} [$inst getName]]/SI" 1
    }
}
sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set open {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $unchained $name]} {
        lappend open $name
    }
}
verdict unconstrained:$mode [expr {![llength $open]}] "[llength $open] endpoints [lrange $open 0 4]"

# macros: placed, fixed in place, inside the core and apart
set core [[block] getCoreArea]
set macros [macros_of *]
foreach inst $macros {
    set box [$inst getBBox]
    set ok [expr {[$inst isPlaced] && [$core contains [$box getBox]]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
            && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            set ok 0
        }
    }
    verdict macro:[$inst getName] $ok "[$inst getPlacementStatus] [$inst getOrient]"
}

# supplies
set loose 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr loose
            }
        }
    }
}
verdict supply_pins [expr {$loose == 0}] "$loose supply pins off VDD and VSS"
# Cells are not on their rails before legalization, so the grid is checked
# as at the floorplan.
foreach net {VDD VSS} {
    verdict grid:$net [expr {![catch {check_power_grid -net $net -floorplanning} message]}] $message
}

puts "$failures failed"
if {$failures} {
    error "$failures checks failed in $mode mode"
}
