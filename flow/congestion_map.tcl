# Global route of a placed layout, its guides kept for a congestion map

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting ROUTING_ADJUSTMENT]
global_route -congestion_iterations 50 -verbose -guide_file [setting STAGE_DIR]/congestion_map.guide
