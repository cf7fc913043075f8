source $::env(FLOW_LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [flow::microns [$core xMin]]
set core_y0 [flow::microns [$core yMin]]
set core_x1 [flow::microns [$core xMax]]
set die_y1 [flow::microns [[$block getDieArea] yMax]]

# Macro origins go on this grid, so that the partitions' pins stay on the top's M4 and M5
# tracks and the rows beside them keep whole sites. The partition pitch is rounded to it too.
proc snap {value} {
  return [expr {round($value / 0.432) * 0.432}]
}

# PARTITIONS
# Pipe 0 at the west end, the east edge of pipe 3 one margin inside the core, channels between.
# The row stands as high as keeps the north strip within the channel limit, and the rows under
# it hold the lookup port buffers.
# The channel between partitions is 6.48 um: the partition pitch then comes within 7.6 um of
# twice the 50 um bump pitch, so that the four partitions' centres, where sign-off's drop analysis
# draws each partition's current, all lie within 11.4 um of a bump column (pdn.tcl). At 8.64 um
# they spread over 29 um of the bump pitch, and run T8's drop at u_pipe3, 19 um from a column,
# was 1.68%. Narrower than 6.48 um, a channel could miss every M5 strap of the 5.4 um pitch,
# which its rows' rails need.
set channel 6.48          ;# between partitions, under the 12 um limit
set store_channel 8.64    ;# between the east store macro and pipe 0
set east_margin 4.32      ;# routing from pipe 3's scan_out to the north strip
set north_strip 12.0      ;# die edge to the partitions' north edge, at most

set pipes [flow::macros lpm_pipe]
if {[llength $pipes] != 4} {
  error "expected four lpm_pipe instances, found [llength $pipes]"
}
lassign [flow::macro_size [lindex $pipes 0]] pipe_width pipe_height
set pitch [snap [expr {$pipe_width + $channel}]]
set x [snap [expr {$core_x1 - $east_margin - 3 * $pitch - $pipe_width}]]
set y [expr {ceil(($die_y1 - $north_strip - $pipe_height) / 2.16 - 1e-6) * 2.16}]
foreach pipe $pipes {
  flow::place_macro_at $pipe $x $y R0
  set x [expr {$x + $pitch}]
}
set pipe_west [flow::microns [[[lindex $pipes 0] getBBox] xMin]]

# STORE MACROS
# Both stand upright on the south core edge, with pins facing the engine between them. The
# west one is mirrored, since fakeram pins are all on the macro's left edge.
set ahb_strip 10.8        ;# AHB-Lite and TAP logic along the west edge

set stores [flow::macros fakeram7_2048x39]
if {[llength $stores] != 2} {
  error "expected two fakeram7_2048x39 instances, found [llength $stores]"
}
set store_width [lindex [flow::macro_size [lindex $stores 0]] 0]
# The core edge is off the grid, and pins off the M4 tracks have no access, so the stores stand on
# the first grid line above it.
set store_y [expr {ceil($core_y0 / 0.432 - 1e-6) * 0.432}]
flow::place_macro_at [lindex $stores 0] [snap [expr {$core_x0 + $ahb_strip}]] $store_y MY
flow::place_macro_at [lindex $stores 1] [snap [expr {$pipe_west - $store_channel - $store_width}]] $store_y R0

set engine_width [expr {$pipe_west - $store_channel - 2 * $store_width - $ahb_strip - $core_x0}]
puts [format "engine area between the store macros: %.1f um wide" $engine_width]
