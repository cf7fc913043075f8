# CLOCK TREE
# Timing is repaired in the post-tree hook, once the macros hang on the tree and the port budgets
# have been measured against it.
export PRE_CTS_TCL            = $(BLOCK_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
export BLOCK_SDC              = $(PROJECT_DIR)/constraints/setebos_lpm_func.sdc
export FLOW_SDC              = $(PROJECT_DIR)/flow/setebos_lpm/flow.sdc
export PIPE_CLOCK_REPORT     ?= $(PROJECT_DIR)/build/lpm_pipe/reports/asap7/lpm_pipe/eco/7_clock.rpt
export SRAM_CLOCK_LEAD        = 42
export SETUP_SLACK_MARGIN     = 0
# A hold margin of 25 ps at the tree step took 6,000 buffers, most of them on scan hops, so
# the tree step keeps 10 ps and global route, which sees the routed clock nets' estimate, 15 ps.
# Hold that extraction of the routed top still finds goes to the ECO stage.
export HOLD_SLACK_MARGIN      = 10
export PRE_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/grt_margins.tcl
export POST_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/grt_gates.tcl
# Run T5 left one long net from a x1 flop 2% over the slew limit after extraction.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

# FINISH
# M8 and M9 carry the bump mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl

# GDS
# The partitions' layout comes from their own flow. A run against a provisional abstract has none
# to merge, and its GDS leaves the partitions empty.
PIPE_GDS ?= $(PROJECT_DIR)/build/lpm_pipe/results/asap7/lpm_pipe/eco/6_final.gds
export ADDITIONAL_GDS  = $(wildcard $(PIPE_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(PIPE_GDS)),,|lpm_pipe)
