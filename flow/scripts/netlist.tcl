# Netlist of a database, without fill and taps

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

read_db $::env(DATABASE)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST_OUT)
