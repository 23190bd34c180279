# Holds the routed npa to its clone list

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr ::failures
    }
}

# the driver of a net ahead of any buffers
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            return [source_of [$input getNet]]
        }
        return [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
    return none
}

set instances {}
foreach inst [[block] getInsts] {
    dict set instances [plain_name [$inst getName]] $inst
}

# the clone list
set list_file [open [setting CLONE_LIST]]
set copies {}
set registers {}
set moved 0
set lines 0
foreach line [split [read $list_file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    incr lines
    set register [lindex $line 0]
    dict set registers $register 1
    if {[lindex $line 2] eq "moved"} {
        incr moved
        continue
    }
    set copy [lindex $line 2]
    set count [lindex $line 3]
    set pins [lrange $line 6 end]
    if {![string is integer -strict $count] || [llength $pins] != $count} {
        verdict list_line 0 "unreadable line: [string range $line 0 80]"
        continue
    }
    dict set copies $copy [list $register $pins]
}
close $list_file
verdict clone_list [expr {$lines > 0 && [dict size $copies] > 0}] \
    "[dict size $copies] copies of [dict size $registers] registers and $moved moved registers listed"

# registers and copies of the list
set missing_registers {}
dict for {register _} $registers {
    if {![dict exists $instances $register]} {
        lappend missing_registers $register
    }
}
verdict registers [expr {![llength $missing_registers]}] \
    "[llength $missing_registers] listed registers missing [lrange $missing_registers 0 2]"

set absent {}
set short {}
set other_data {}
set reached_loads 0
set extra_loads 0
dict for {copy entry} $copies {
    lassign $entry register pins
    if {![dict exists $instances $copy]} {
        lappend absent $copy
        continue
    }
    set inst [dict get $instances $copy]
    set loads [loads_of [[$inst findITerm QN] getNet]]
    foreach pin $pins {
        if {$pin in $loads} {
            incr reached_loads
        } else {
            lappend short "$copy:$pin"
        }
    }
    foreach load $loads {
        if {$load ni $pins && ![string match */SI $load]} {
            incr extra_loads
        }
    }

    # a copy holds the same data as its register
    if {[dict exists $instances $register]} {
        set original [dict get $instances $register]
        set want [source_of [[$original findITerm D] getNet]]
        set have [source_of [[$inst findITerm D] getNet]]
        if {$want ne $have} {
            lappend other_data "$copy: $have, register $want"
        }
    }
}
verdict copies_present [expr {![llength $absent]}] \
    "[expr {[dict size $copies] - [llength $absent]}] of [dict size $copies] listed copies in the layout, missing [lrange $absent 0 2]"
verdict copy_loads [expr {![llength $short] && $reached_loads > 0}] \
    "$reached_loads listed loads reached, [llength $short] not reached [lrange $short 0 2]"
verdict copy_data [expr {![llength $other_data]}] \
    "[llength $other_data] copies whose D differs from their register's [lrange $other_data 0 1]"
puts "note  copy_loads: $extra_loads loads beyond the list, scan inputs aside"

# copies in the layout that the list lacks
set unlisted {}
set found 0
dict for {name inst} $instances {
    if {[string match [setting CLONE_PATTERN] $name] && [regexp {_copy[0-9_]+$} $name]} {
        incr found
        if {![dict exists $copies $name]} {
            lappend unlisted $name
        }
    }
}
verdict unlisted_copies [expr {![llength $unlisted]}] \
    "$found copies in the layout, [llength $unlisted] not listed [lrange $unlisted 0 2]"

puts "$failures failed"
if {$failures} {
    error "the layout departs from its clone list in $failures checks"
}
