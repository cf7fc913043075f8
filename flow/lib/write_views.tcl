source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. With several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which would hide hold misses
# at the top.
set view_corner $::env(VIEW_CORNER)
if {[llength $::env(CORNERS)] != 1} { error "views: load exactly one corner, not $::env(CORNERS)" }
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The views are written without a driving cell on the inputs, since
# write_timing_model counts its delay into every arc and the top drives the
# pins with its own cells.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The slow session extracts once; the fast one reads the same SPEF, since the
# kit has one set of extraction rules.
set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME).spef
if {$::env(VIEW_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}
read_spef $spef

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$::env(VIEW_EXTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_DIR)/$::env(DESIGN_NAME).v
}
report_checks -path_delay min_max -digits 1
