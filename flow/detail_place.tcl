# Repair and detailed placement of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]
estimate_parasitics -placement

# Slew, load and fan-out repair, which also builds the scan_en tree.
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
figure placed_wns_ps [format %.1f [worst_slack -max]]
figure placed_cells [llength [[block] getInsts]]
figure utilization_pct [format %.2f [expr {100 * ([std_cell_area] + [macro_area]) / [core_area]}]]

save_stage 3_4_detail
write_def [setting STAGE_DIR]/3_4_detail.def
