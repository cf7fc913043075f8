# The lookup key's valid and the result's valid moved to the north edge
set die [[ord::get_db_block] getDieArea]
set top [expr {[$die yMax] / double([[ord::get_db_block] getDefUnits])}]
place_pin -pin_name key_valid -layer M5 -location [list 30.0 $top] -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name nh_valid -layer M5 -location [list 31.0 $top] -pin_size {0.024 0.2} -force_to_die_boundary
