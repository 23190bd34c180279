# Flops whose clock reaches them through buffers only, with no clock gate
# on the way from the port: written one name a line to UNGATED_LIST, for
# the power parts of the run record

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

# driver chain of a clock net back to a port or a clock gate
proc gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            error "clock net [$net getName] is driven by [$driver getName] with no input"
        }
        set net $input
    }
    error "clock net [$net getName] deeper than 64 cells"
}

set out [open [setting UNGATED_LIST] w]
set counts {gated 0 ungated 0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    if {[gated [$clock getNet]]} {
        dict incr counts gated
    } else {
        dict incr counts ungated
        puts $out [plain_name [$inst getName]]
    }
}
close $out
puts "flops behind a clock gate [dict get $counts gated], ungated [dict get $counts ungated]"
figure ungated_flops [dict get $counts ungated]
