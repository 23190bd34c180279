# A bad floorplan for the checker's own test: the matrix store turned to
# face the east edge instead of its logic.

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]
set store [lindex [memory_macros u_mtx] 0]
$store setPlacementStatus PLACED
$store setOrient MY
write_db [setting STAGE_DIR]/flipped.odb
