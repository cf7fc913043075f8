source $::env(FLOW_LIB_DIR)/floorplan.tcl

set die [[ord::get_db_block] getDieArea]
set width [flow::microns [$die xMax]]
set middle [expr {$width / 2.0}]

# Pins keep 1 um clear of every macro that stands along their edge.
set exclude {}
foreach side {left right top bottom} {
  set low 0.0
  foreach span [flow::free_spans $side 1.0] {
    lassign $span from to
    if {$from > $low} { lappend exclude -exclude "$side:$low-$from" }
    set low $to
  }
  set high [expr {$side in {left right} ? [flow::microns [$die yMax]] : $width}]
  if {$low < $high} { lappend exclude -exclude "$side:$low-$high" }
}

# NORTH
# Clock and reset enter at the head of the west channel. The write port, its
# credit and the BIST port face the top's tap registers on the north strip and
# spread over both channels, since the write data reaches every macro.
lassign [lindex [flow::free_spans top 1.0] 0] from to
set clock_at [expr {($from + $to) / 2.0}]
set_io_pin_constraint -region "top:[expr {$clock_at - 2.0}]-[expr {$clock_at + 2.0}]" \
  -pin_names {clk_core rst_n}
set_io_pin_constraint -region top:* \
  -pin_names [get_ports {wr_valid wr_table[*] wr_addr[*] wr_data[*] wr_done bist_start bist_done bist_fail[*]}]

# SOUTH
# The key enters left of the middle and the result leaves right of it, both
# within reach of the port registers in the southern rows.
set_io_pin_constraint -region "bottom:[expr {$middle - 30.0}]-$middle" \
  -pin_names [get_ports {key_valid key_addr[*] key_handle[*]}]
set_io_pin_constraint -region "bottom:$middle-[expr {$middle + 30.0}]" \
  -pin_names [get_ports {nh_valid nh_index[*] nh_handle[*]}]

# WEST AND EAST
set_io_pin_constraint -region left:* -pin_names [get_ports {scan_in[*] scan_enable test_mode}]
set_io_pin_constraint -region right:* -pin_names [get_ports {scan_out[*]}]

set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclude]
