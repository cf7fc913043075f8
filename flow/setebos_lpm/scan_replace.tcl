source $::env(FLOW_LIB_DIR)/scan.tcl

# Scan flops go in before placement, so placed timing and area include them. The reset
# synchronizers and the TAP keep their asynchronous flops, which have no scan twin.
flow::scan_replace scan_enable
