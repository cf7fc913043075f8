# u_pipe1's clock arrives 200 ps late: the delay of each cell on its clock pin is annotated.
set clock_loads [get_pins -of_objects [get_nets u_pipe1/clk_core] -filter "direction == input"]
foreach cell [get_cells -of_objects $clock_loads] {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set_assigned_delay -cell -from $inputs -to $outputs 200
}
