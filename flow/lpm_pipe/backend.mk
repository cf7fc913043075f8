# CLOCK TREE
# Timing is repaired in the post-tree hook, after the port budgets have been
# measured against the built tree.
export PRE_CTS_TCL            = $(BLOCK_DIR)/cts_gates.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters span at most 30 um: at 40 um run P9's write buffer leaf reached 64.7 ps of
# clock slew at TT at its farthest pins, over the kit's 60 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/lpm_pipe_func.sdc
export FLOW_SDC              = $(PROJECT_DIR)/flow/lpm_pipe/flow.sdc
export SRAM_CLOCK_LEAD        = 40
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# ROUTING
# Repair at global route sees estimated wires. The routed and extracted
# partition lost up to 13 ps of hold and went over the scan enable's slew
# limit (3% with no margin, and in run P9 10% at FF with 20% of margin, on a
# long leaf net of the scan enable), so both are repaired there with margin,
# set in grt_margins.tcl. Placement keeps 20% of slew margin: with 40% there,
# a build from an empty folder placed the partition differently from run P9,
# and its write buffer leaf reached 61.4 ps of clock slew at TT.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_margins.tcl
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

