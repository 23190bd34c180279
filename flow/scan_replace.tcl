# Scan flops in place of the plain ones

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

# Each DFFHQNx becomes the SDFHx of its drive, in the threshold that
# SCAN_FLOP_VT names (the flop's own where it is empty). Both give only QN,
# so the stored value keeps its polarity; SE goes to scan_en and SI waits
# for the chains.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# every register must now be a scan flop
set plain 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match [setting SCAN_FLOP]* [$master getName]]} {
        puts "not a scan flop: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} {
    error "$plain registers have no scan twin"
}

figure scan_flops $swapped
figure utilization_scan_pct [format %.2f [expr {100 * ([std_cell_area] + [macro_area]) / [core_area]}]]
save_stage 2_3_scan
