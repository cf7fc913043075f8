set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMP SOURCES
# A pad is modelled as five points along each M9 strap of its net that lies wholly under it, for
# the sign-off IR drop run. The list is written where the sign-off configuration can take it in.
set sources [dict create VDD {} VSS {}]
set half_pair [expr {($::bump(strap_gap) + $::bump(strap_width)) / 2.0}]
for {set column 0} {$column < $::bump(columns)} {incr column} {
  for {set row 0} {$row < $::bump(rows)} {incr row} {
    set x [expr {$::bump(x0) + $column * $::bump(pitch)}]
    set y [expr {$::bump(y0) + $row * $::bump(pitch)}]
    if {($column + $row) % 2 == 0} {
      set net VDD
      set centre [expr {$x - $half_pair}]
    } else {
      set net VSS
      set centre [expr {$x + $half_pair}]
    }
    for {set step -3} {$step <= 3} {incr step} {
      set strap_x [expr {$centre + $step * $::bump(strap_pitch)}]
      if {abs($strap_x - $x) + $::bump(strap_width) / 2.0 > $::bump(pad) / 2.0} continue
      foreach dy {-8 -4 0 4 8} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
    }
    lappend bumps [list $net $x $y]
  }
}

# Every source point must lie on an M9 wire of its own net.
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach point [dict get $sources $net] {
    regexp {, ([0-9.]+), ([0-9.]+)\]} $point -> px py
    set px [expr {round($px * $dbu)}]
    set py [expr {round($py * $dbu)}]
    set hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      error "bump source $point is not on an M9 wire of $net"
    }
  }
}

set count [llength $bumps]
set vdd_count [llength [lsearch -all -index 0 $bumps VDD]]
set file [open $::env(BUMP_SOURCES) w]
puts $file "# $count bumps on one $::bump(pitch) um grid, $vdd_count VDD and [expr {$count - $vdd_count}] VSS, written by flow/setebos_lpm/bumps.tcl"
foreach site $bumps {
  puts $file "#   [lindex $site 0] bump at [format {%.1f %.1f} [lindex $site 1] [lindex $site 2]]"
}
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point [dict get $sources $net] {
    puts $file "  $point,"
  }
  puts $file "\]"
}
close $file
puts "bumps: $count ($vdd_count VDD) at a $::bump(pitch) um pitch, sources in $::env(BUMP_SOURCES)"
