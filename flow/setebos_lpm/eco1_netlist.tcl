# Netlist of the start database, as the final report writes it
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO1_NETLIST)
