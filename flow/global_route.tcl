# Global routing of npa, with timing repair on its parasitics

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting ROUTING_ADJUSTMENT]
global_route -congestion_iterations 50 -congestion_report_file [setting STAGE_DIR]/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes' parasitics, then route the changed nets again.
repair_timing -setup
repair_hold [setting HOLD_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [setting STAGE_DIR]/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
figure grt_setup_wns_ps [format %.1f [worst_slack -max]]
figure grt_hold_wns_ps [format %.1f [worst_slack -min]]
save_stage 5_1_global_route
