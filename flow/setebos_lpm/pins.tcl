set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly from the top of a west edge segment downwards.
proc place_west {names y_top y_bottom} {
  set step [expr {($y_top - $y_bottom) / ([llength $names] + 1)}]
  set y $y_top
  foreach name $names {
    set y [expr {$y - $step}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
  }
}

# LOOKUP PORTS
# Each key and result pin goes on the south edge straight under the partition pin that it
# serves, so its buffer sits in the band of top rows below that partition.
set lookup [ports_matching $block {^(key|nh)[0-3]_}]
foreach name $lookup {
  set net [[$block findBTerm $name] getNet]
  set target {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lpm_pipe"} {
      set target $iterm
    }
  }
  if {$target eq {}} {
    error "$name does not reach an lpm_pipe pin"
  }
  regexp {^(?:key|nh)(\d)_} $name -> port_pipe
  regexp {pipe\D*(\d+)} [[$target getInst] getName] -> inst_pipe
  if {$port_pipe != $inst_pipe} {
    error "$name reaches [[$target getInst] getName]"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
}

# CORE CLOCK
# On the north edge, centred over the four partitions, where the trunk along the north strip starts.
set pipe_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_pipe"} {
    lappend pipe_boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $pipe_boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $pipe_boxes {$box xMax}]]
set centre [expr {($west + $east) / 2.0 / $dbu}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_y1] -pin_size {0.024 0.3} -force_to_die_boundary

# WEST EDGE
# TAP and scan at the north end, clocks and resets in the middle, AHB-Lite below, so that the
# AHB-Lite pins face the AHB and queue logic and the TAP the BIST control near the north strip.
set tap {tck trst_n tms tdi tdo}
set test [concat [ports_matching $block {^scan_in}] [ports_matching $block {^scan_out}] scan_enable test_mode]
set clocks {clk_fabric rst_fabric_n rst_core_n}
set ahb_in {}
set ahb_out {}
foreach field {hsel htrans hwrite hsize hburst hprot hready haddr hwdata} {
  set ahb_in [concat $ahb_in [ports_matching $block "^ahb_${field}(\\\[|\$)"]]
}
foreach field {hreadyout hresp irq hrdata} {
  set ahb_out [concat $ahb_out [ports_matching $block "^ahb_${field}(\\\[|\$)"]]
}
set west_pins [concat $tap $test $clocks $ahb_in $ahb_out]
place_west $west_pins [expr {$die_y1 - 1.0}] 1.0

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $lookup && $name ni $west_pins && $name ne "clk_core"} {
    error "port $name has no place in the pin plan"
  }
}
