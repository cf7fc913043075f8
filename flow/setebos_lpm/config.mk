# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = setebos_lpm
export DESIGN_NICKNAME = setebos_lpm

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BLOCK_DIR    = $(PROJECT_DIR)/flow/setebos_lpm
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

include $(BLOCK_DIR)/rtl.mk
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/, $(setebos_lpm_RTL))
export VERILOG_TOP_PARAMS = SEED_LANES $(SEED_LANES)
export SDC_FILE           = $(PROJECT_DIR)/flow/setebos_lpm/flow.sdc
SEED_LANES ?= 2

# PARTITION ABSTRACT
# The partition flow writes its abstract here. Before that, PIPE_VIEWS on make's command line can
# point at a provisional outline of the planned size.
PIPE_VIEWS ?= $(PROJECT_DIR)/build/lpm_pipe/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PIPE_VIEWS)/lpm_pipe.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PIPE_VIEWS)/lpm_pipe_SS.lib

# CORNERS
# Repair sees setup at the slow corner and hold at both. The store macros have a typical view
# only, so it stands in both corners; the partition has a view for each.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PIPE_VIEWS)/lpm_pipe_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PIPE_VIEWS)/lpm_pipe_FF.lib
export LAYER_PARASITICS_FILE = $(FLOW_LIB_DIR)/wire_rc.tcl

# SYNTHESIS
# The partitions are black boxes through their Liberty view.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 833

# FLOORPLAN
# Die 550 x 170.91 um. The store column sets the core's height, 625 rows that hold the store
# macros with their 1 um halos, 1.08 um inside the die.
export DIE_AREA  = 0 0 550 170.91
export CORE_AREA = 1.08 1.08 548.92 169.83

export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL        = $(BLOCK_DIR)/bumps.tcl
export BUMP_SOURCES        = $(WORK_HOME)/power_sources.toml

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/pins.tcl
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 8
export SCAN_CHAIN_MAP        = $(WORK_HOME)/setebos_lpm_scan_chains.map
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB_DIR)/connect_supplies.tcl

# ROUTING
# Signals up to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(BLOCK_DIR)/backend.mk
