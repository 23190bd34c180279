# Power grid of npa

source $::env(FLOW_DIR)/lib.tcl
load_stage [setting IN_DB]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh of M7 to M9 whose M9
# straps are the block's supply pins. Each top strap pair spreads over its
# pitch, so that the drop stays even between pins.
set top_pitch [setting GRID_TOP_PITCH]
set top_width [setting GRID_TOP_WIDTH]
set m7_width [setting GRID_M7_WIDTH]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [setting GRID_M5_PITCH] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [setting GRID_M6_PITCH] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$top_pitch / 2 - $m7_width}] \
    -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
    -pitch $top_pitch -offset [expr {$top_pitch / 4 + ($m7_width - $top_width) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# M5 straps over each macro reach its M4 supply pins and join the core's M6.
# The grid's halo is half the rows' own, so the rails next to a macro still
# meet a core strap.
set halo [expr {[setting MACRO_HALO] / 2}]
define_pdn_grid -macro -name memories -cells [setting MACRO_MASTERS] -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_2_pdn
