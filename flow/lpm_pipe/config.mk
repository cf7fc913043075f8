# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = lpm_pipe
export DESIGN_NICKNAME = lpm_pipe

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BLOCK_DIR    = $(PROJECT_DIR)/flow/lpm_pipe
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

include $(BLOCK_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, $(lpm_pipe_RTL))
export SDC_FILE      = $(PROJECT_DIR)/flow/lpm_pipe/flow.sdc

export ADDITIONAL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/, \
  fakeram_256x64.lef fakeram7_256x34.lef fakeram_256x128.lef)
export ADDITIONAL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  fakeram_256x64.lib fakeram7_256x34.lib fakeram_256x128.lib)

# CORNERS
# Repair sees setup at the slow corner and hold at both. The fakeram views are
# typical only, so the same view stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB_DIR)/wire_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND    = slang
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# FLOORPLAN
# A core of 99.9 x 148.5 um (550 rows) in a die 0.54 um larger on every side,
# so that the edge rails stay inside the die. The sizes are derived in the
# partition budgets note, section "Outline". The core's top edge lies on the
# M4 track grid (48 nm), so that the pins of the macros flush with it are on
# tracks; one row more put every macro pin 30 nm off and left the router
# without access to them.
export CORE_AREA = 0.54 0.54 100.44 149.04
export DIE_AREA  = 0 0 100.98 149.58

export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 8
export SCAN_CHAIN_MAP        = $(WORK_HOME)/lpm_pipe_scan_chains.map
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB_DIR)/connect_supplies.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(BLOCK_DIR)/backend.mk
