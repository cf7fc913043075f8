source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

# Columns of 5 um keep each hop within a few rows of cells.
flow::scan_stitch $::env(SCAN_CHAINS) 5.0 clk_core DLLx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  $::env(SCAN_CHAIN_MAP)
