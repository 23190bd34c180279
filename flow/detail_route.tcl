# Detailed routing of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

detailed_route -output_drc [setting STAGE_DIR]/route_drc.rpt -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1
check_antennas -report_file [setting STAGE_DIR]/antenna.rpt

save_stage 5_2_route
