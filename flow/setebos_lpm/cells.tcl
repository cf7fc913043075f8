read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by unit, the first level of the flat name, without macros, taps and fill
set cells 0
set flops 0
set cell_area 0.0
set fixed_area 0.0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    incr flops
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  dict incr units $unit
}

puts [format "cells %d, of them flops and latches %d, cell area %.0f um2" $cells $flops $cell_area]
set core [$block getCoreArea]
if {[$core dx] > 0} {
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  puts [format "utilization %.1f%% (cells, taps and macros over a core of %.0f um2)" \
    [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]
}
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-28s %6d" $unit [dict get $units $unit]]
}
