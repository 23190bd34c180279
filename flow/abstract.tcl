# Abstract LEF of the finished block

source $::env(FLOW_DIR)/lib.tcl
read_physical
read_db [setting IN_DB]

# The top routes around the block, so every layer in use is blocked whole
# and only the pins stay open.
write_abstract_lef -bloat_occupied_layers [setting OUT_FILE]
