# Holds a stage timing report to a fresh report_checks on the same layout

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
parasitics

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Slack, start and end of the worst path that report_checks gives
set scratch [setting STAGE_DIR]/stage_timing_paths.rpt
proc fresh_path {args} {
    file delete $::scratch
    report_checks {*}$args -digits 3 > $::scratch
    set text [open $::scratch]
    set slack ""
    set start ""
    set end ""
    foreach line [split [read $text] \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set this_start [plain_name $name]
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            set this_end [plain_name $name]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
            if {$slack eq "" || $value < $slack} {
                lassign [list $value $this_start $this_end] slack start end
            }
        }
    }
    close $text
    list $slack $start $end
}

proc same_time {a b} {
    expr {$a ne "" && $b ne "" && abs($a - $b) <= 0.051}
}

# the report
set report [open [setting TIMING_REPORT]]
set corners {}
set stages {}
foreach line [split [read $report] \n] {
    if {[regexp {^(slow|fast)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> corner setup _ hold _]} {
        dict set corners $corner [list $setup $hold]
    } elseif {[regexp {^(\w+)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s+(\S+) -> (\S+)$} $line \
                   -> tag count failing worst _ _ start end]} {
        dict set stages $tag [list $count $worst $start $end]
    } elseif {[regexp {^(\w+)\s+0$} $line -> tag]} {
        dict set stages $tag [list 0]
    }
}
close $report

# corner figures against the worst path of each corner
foreach corner {slow fast} {
    if {![dict exists $corners $corner]} {
        verdict corner:$corner 0 "no line in the report"
        continue
    }
    lassign [dict get $corners $corner] setup hold
    set late [lindex [fresh_path -path_delay max -corner $corner] 0]
    set early [lindex [fresh_path -path_delay min -corner $corner] 0]
    verdict setup:$corner [same_time $setup $late] "report $setup ps, report_checks $late ps"
    verdict hold:$corner [same_time $hold $early] "report $hold ps, report_checks $early ps"
}

# every stage of the front end and the solver, and the macro inputs
foreach tag {rd mq al ss id nz pr ds ac solver macro} {
    if {![dict exists $stages $tag]} {
        verdict stage:$tag 0 "no line in the report"
        continue
    }
    lassign [dict get $stages $tag] count worst start end
    if {$count == 0} {
        verdict stage:$tag 0 "no endpoints"
        continue
    }
    lassign [fresh_path -to [get_pins $end] -path_delay max -corner slow] slack fresh_start fresh_end
    # The report names the start pin, report_checks its instance.
    set start_ok [expr {$fresh_start eq $start || [string first $fresh_start/ $start] == 0}]
    set end_ok [expr {$fresh_end eq $end || [string first $fresh_end/ $end] == 0}]
    verdict stage:$tag [expr {[same_time $worst $slack] && $start_ok && $end_ok}] \
        "$count endpoints, worst $worst ps, report_checks $slack ps from $fresh_start"
}
if {[dict exists $stages other]} {
    puts "note  stage:other: [lindex [dict get $stages other] 0] endpoints outside the tagged stages"
}

puts "$failures failed"
if {$failures} {
    error "the stage timing report departs from report_checks in $failures checks"
}
