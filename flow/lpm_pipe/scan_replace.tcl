source $::env(FLOW_LIB_DIR)/scan.tcl

# Scan flops go in before placement, so placed timing and area include them.
flow::scan_replace scan_enable
