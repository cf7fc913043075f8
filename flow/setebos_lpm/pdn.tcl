set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# One 50 um array with VDD and VSS bumps alternating in both directions, centred on the die in y.
# M9 carries VDD and VSS straps in pairs every 6.25 um, a pair centred on each bump column, so
# that three straps of each net lie under every 20 um pad.
# The flow runs pdngen after this file and bumps.tcl after that, so the bump grid is kept in ::bump.
set ::bump(pitch) 50.0
set ::bump(pad) 20.0
set ::bump(columns) [expr {int(($die_w - $::bump(pad)) / $::bump(pitch)) + 1}]
set ::bump(rows) [expr {int(($die_h - $::bump(pad)) / $::bump(pitch)) + 1}]
set ::bump(y0) [expr {($die_h - ($::bump(rows) - 1) * $::bump(pitch)) / 2.0}]

# In x the array keeps its pads inside the die and otherwise stands where the partition centre
# farthest from a bump column is nearest to one. Sign-off's drop analysis draws a partition's
# current at the middle of each of its M6 supply pins, which span its width, so the drop at a
# partition grows with its centre's distance from the nearest column: run T8, with the array
# centred on the die, read 1.68% at u_pipe3, whose centre was 19 um from a column, and 1.12% at
# u_pipe1, 0.3 um from one. Of equal choices the one nearest the die's centre line is taken.
set pipe_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpm_pipe"} continue
  set box [$inst getBBox]
  lappend pipe_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
if {[llength $pipe_centres] != 4} {
  error "bump grid: expected four lpm_pipe instances, found [llength $pipe_centres]"
}
set span [expr {($::bump(columns) - 1) * $::bump(pitch)}]
set x0_low [expr {$::bump(pad) / 2.0}]
set x0_high [expr {$die_w - $span - $::bump(pad) / 2.0}]
set x0_centred [expr {($die_w - $span) / 2.0}]
set best ""
for {set step 0} {$x0_low + $step * 0.01 <= $x0_high} {incr step} {
  set x0 [expr {$x0_low + $step * 0.01}]
  set worst 0.0
  foreach centre $pipe_centres {
    set column [expr {round(($centre - $x0) / $::bump(pitch))}]
    set column [expr {max(0, min($::bump(columns) - 1, $column))}]
    set worst [expr {max($worst, abs($centre - $x0 - $column * $::bump(pitch)))}]
  }
  set cost [list [format %.2f $worst] [expr {abs($x0 - $x0_centred)}]]
  if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
      ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
    set best [list {*}$cost $x0]
  }
}
set ::bump(x0) [expr {round([lindex $best 2] * 1000) / 1000.0}]
puts [format "bump grid: first column at x %.3f um, partition centres at most %.2f um from a column" \
  $::bump(x0) [lindex $best 0]]
set ::bump(strap_width) 2.0
set ::bump(strap_gap) 1.0
set ::bump(strap_pitch) 6.25
set m9_first [expr {$::bump(x0) - ($::bump(strap_gap) + $::bump(strap_width)) / 2.0}]
while {$m9_first - $::bump(strap_pitch) - $::bump(strap_width) >= $core_x0} {
  set m9_first [expr {$m9_first - $::bump(strap_pitch)}]
}
set m9_offset [expr {$m9_first - $core_x0}]

# TOP GRID
# Rails and M5/M6 straps as in the stock grid for the top's own rows. M7 straps cross the
# partitions and pick up their M6 supply pins. M8 and M9 form the mesh that the bumps feed.
# The four partitions draw about 225 mW, and the kit gives M7 to M9 the same sheet resistance,
# so these layers are filled as far as their rules allow: M7 at 0.608 um (19 tracks' width,
# under its 0.64 um maximum) every 2.16 um, and M8 and M9 at their 2 um maximum width with the
# 1 um spacing of wide wires. With 0.544 um M7 and 1.6 um M8 and M9 straps every 10.8 um and
# 50 um the drop reached 5.5%, and with 0.544 um M7 every 2.7 um 1.9%. M7 carries almost no
# signal wiring at the top, and M8 and M9 carry none.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Offsets are to the centre line of the first (VDD) strap.
add_pdn_stripe -grid top -layer M7 -width 0.608 -spacing 0.472 -pitch 2.16 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::bump(strap_width) -spacing $::bump(strap_gap) \
  -pitch $::bump(strap_pitch) -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between these layers break the cut spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
# The mesh has some 8,000 crossings on each net. Arrays of at most 8 by 8 cuts keep their
# resistance well below the straps' and the layout's cut count within reach of DRC.
add_pdn_connect -grid top -layers {M7 M8} -max_rows 8 -max_columns 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# PARTITIONS
# The grid stops 0.3 um above and below a partition. At 0.5 um the M5 straps ended short of the
# rail of the first row beside it, 0.54 um away, which then took its supply along 100 um of M1
# and M2 (33 mV of VSS drop over u_pipe2).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lpm_pipe -halo {0.5 0.3 0.5 0.3}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# STORE MACROS
define_pdn_grid -name stores -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid stores -layers {M4 M5}
