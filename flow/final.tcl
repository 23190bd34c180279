# Fill, final views and extraction of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
set folder [setting STAGE_DIR]
save_stage 6_final
write_def $folder/6_final.def
write_verilog $folder/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $folder/6_final.spef
