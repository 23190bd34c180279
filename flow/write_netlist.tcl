# Netlist of a stage's database, for the equivalence proof

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]
write_verilog [setting OUT_NETLIST]
