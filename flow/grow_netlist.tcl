# Bad input for the utilization bound: the floorplan with GROWTH_PCT more
# cell area, as unplaced buffers

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set count [expr {int(ceil([setting GROWTH_PCT] / 100.0 * [std_cell_area] / $area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create [block] $master grown_$index
}
puts "added $count buffers, [format %.1f [expr {$count * $area}]] um2"
write_db [setting OUT_DB]
