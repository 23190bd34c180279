# Global placement of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

buffer_ports -inputs -outputs

# A first placement without the pins, which then take their places by the
# cells inside their edge regions.
global_placement -skip_io -density [setting PLACE_DENSITY]
place_io

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

estimate_parasitics -placement
report_worst_slack -max
report_tns
figure global_wns_ps [format %.1f [worst_slack -max]]
save_stage 3_1_global
