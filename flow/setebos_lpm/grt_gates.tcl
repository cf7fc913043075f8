# CLOCK-GATE ENABLES AT GLOBAL ROUTE
# After the stage's own repair, which sped up logic on enable paths that it does not check for
# hold (gate_enables.tcl), every clock-gate enable under the stage's hold margin plus 10 ps gets
# its chain of buffers, after the input buffer of the port that starts its worst hold path where
# there is one. The new nets are routed incrementally and the guides written again.
source $::env(BLOCK_DIR)/gate_enables.tcl
global_route -start_incremental
flow::delay_gate_enables grt [expr {$::env(HOLD_SLACK_MARGIN) + 10}] 50.0 -placement 1
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set hold [flow::enable_slack [sta::find_pin [$inst getName]/ENA] min]
  if {$hold ne "" && $hold < $::env(HOLD_SLACK_MARGIN)} {
    puts [format "grt: %s/ENA hold %.1f ps on global routes" [$inst getName] $hold]
  }
}
write_guides $::env(RESULTS_DIR)/route.guide
