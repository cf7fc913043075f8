# First-stage macro 0 turned upright in its place, so its pins face the west edge
set inst [[ord::get_db_block] findInst {g_first\[0\].u_sram.g_256x64.u_macro}]
set box [$inst getBBox]
set units [expr {double([[ord::get_db_block] getDefUnits])}]
$inst setPlacementStatus PLACED
place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
  -orientation R0 -exact -allow_overlap
