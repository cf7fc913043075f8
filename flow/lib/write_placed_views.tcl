source $::env(SCRIPTS_DIR)/load.tcl

# Slow-corner view and abstract of a placed block, with placement parasitics.
# They let the top synthesize and take its early check before the block is
# routed; timing that rests on them is an estimate.
if {[llength $::env(CORNERS)] != 1} { error "placed views: load exactly one corner, not $::env(CORNERS)" }
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

proc set_driving_cell {args} {}
set ::clock_tree_built 0
source $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_SS -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_SS.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
