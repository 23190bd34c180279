# Worst hold paths of a mode at one corner, on extracted parasitics

source $::env(FLOW_DIR)/lib.tcl
# Sign-off's view: scan_en is held by each mode's case analysis.
set ::scan_enable_free 0
set mode [setting MODE]
load_stage [setting IN_DB] $mode
parasitics

set file [setting STAGE_DIR]/hold_paths_$mode.rpt
report_worst_slack -min > $file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
figure hold_wns_ps_$mode [format %.1f [worst_slack -min]]
figure hold_tns_ps_$mode [format %.1f [total_negative_slack -min]]
