source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

set result $::env(CHECK_RESULT)
file delete -force $result

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying [file tail $::env(CHECK_EDIT)] before the checks"
  source $::env(CHECK_EDIT)
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 2.0   ;# percentage points, see the partition budgets note
set halo 1.0                    ;# um, rows cut around every macro
set shortest_row 14.0           ;# um, shorter rows beside a macro get no taps
set chain_count 8
set chain_spread 0.05           ;# of the mean chain length
set top_layer M6
set lockup_pattern DLL*

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, without fill or decap
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
}
set core_area [expr {[flow::microns [$core dx]] * [flow::microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.1f%% within %.1f points" $utilization $utilization_target $utilization_tolerance]
} else {
  pass [format "utilization %.1f%% (%.0f of %.0f um2)" $utilization $used $core_area]
}

# MACRO PLACEMENT
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }

  # Flush with a core edge, pins facing the cells
  set edges {}
  if {[$box xMin] == [$core xMin]} { lappend edges left }
  if {[$box xMax] == [$core xMax]} { lappend edges right }
  if {[$box yMin] == [$core yMin]} { lappend edges bottom }
  if {[$box yMax] == [$core yMax]} { lappend edges top }
  set side [flow::pin_side $inst]
  if {![llength $edges]} {
    fail "macro $name is not flush with a core edge"
  }
  if {$side in $edges} {
    fail "macro $name has its pins ($side) on the core edge"
  }
  # Nothing but cells in a halo-wide strip in front of the pins
  set reach [flow::dbu [expr {$halo + 0.5}]]
  switch $side {
    left   { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    right  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    bottom { set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    top    { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
  }
  lassign $front fx0 fy0 fx1 fy1
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {$fx0 < [$second xMax] && [$second xMin] < $fx1 && $fy0 < [$second yMax] && [$second yMin] < $fy1} {
      fail "macro $name faces macro [$other getName] with its pins"
    }
  }
  pass "macro $name [$inst getOrient], flush [join $edges ,], pins $side"
}

# KEEP-OUTS
# No cell within the halo of a macro, and no row shorter than the tap limit
set halo_dbu [flow::dbu $halo]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]} {
      if {[incr intruders] <= 5} { puts "  [$inst getName] inside the halo of [$macro getName]" }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside a macro halo of $halo um"
} else {
  pass "no cell within $halo um of a macro"
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[flow::microns [$box dx]] < $shortest_row} { incr short_rows }
}
if {$short_rows} {
  fail "$short_rows rows shorter than $shortest_row um"
} else {
  pass "every row is at least $shortest_row um long"
}

# PIN SIDES
set sides {
  key_*       bottom
  nh_*        bottom
  wr_*        top
  bist_*      top
  clk_core    top
  rst_n       top
  scan_in*    left
  scan_enable left
  test_mode   left
  scan_out*   right
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the floorplan"
    continue
  }
  set box [$bterm getBBox]
  switch $wanted {
    left   { set on [expr {[$box xMin] == [$die xMin]}] }
    right  { set on [expr {[$box xMax] == [$die xMax]}] }
    bottom { set on [expr {[$box yMin] == [$die yMin]}] }
    top    { set on [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$on} {
    if {[incr misplaced] <= 5} { puts "  $name is not on the $wanted edge" }
  }
}
if {$misplaced} {
  fail "$misplaced ports off their edge"
} else {
  pass "every port on its edge"
}

# SUPPLIES
set open 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr open] <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open} {
  fail "$open supply pins unconnected"
} else {
  pass "every supply pin connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  } else {
    pass "power grid of $net"
  }
  set pin_layers {}
  set supply [$block findNet $net]
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $pin_layers] ne $top_layer} {
    fail "$net pins on [lsort -unique $pin_layers], not only $top_layer"
  }
}

# PLACEMENT LEGALITY
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "check_placement clean"
}

# ROUTING LAYERS
set top_routing [$tech findLayer $top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} { incr high }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_routing getRoutingLevel]} { incr high }
    }
  }
}
if {$high} {
  fail "$high pins or supply wires above $top_layer"
} else {
  pass "nothing above $top_layer"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan flops (QN to SI, buffers
# allowed) to a lockup latch that drives scan_out[i].
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match $::lockup_pattern $master] && $pin eq "D"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[chain_loads $out] }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in getNet]
  set length 0
  set ended 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after $length flops ([llength $loads] scan loads on [$net getName])"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match $lockup_pattern [[$inst getMaster] getName]]} {
      set driven [[$inst findITerm Q] getNet]
      set reaches [expr {$driven ne "NULL" && [$out getNet] eq $driven}]
      if {!$reaches && $driven ne "NULL"} {
        foreach iterm [$driven getITerms] {
          set buffer [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]] &&
              [[$buffer findITerm Y] getNet] eq [$out getNet]} { set reaches 1 }
        }
      }
      if {!$reaches} { fail "chain $chain lockup [$inst getName] does not drive scan_out\[$chain\]" }
      set ended 1
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $chain loops or ends open"
      break
    }
  }
  if {$ended} {
    lappend lengths $length
    incr seen $length
  }
}
if {[llength $lengths] == $chain_count} {
  set mean [expr {double($seen) / $chain_count}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  }
  if {$worst > $chain_spread} {
    fail [format "chain lengths %s spread %.1f%% from the mean" $lengths [expr {100 * $worst}]]
  } elseif {$seen != $scan_flops} {
    fail "chains hold $seen of $scan_flops scan flops"
  } else {
    pass [format "%d chains of %s flops, within %.1f%% of the mean, all %d scan flops" $chain_count $lengths [expr {100 * $worst}] $scan_flops]
  }
}
set plain 0
foreach inst $cells {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  fail "$plain flops without scan"
}

if {$failures} {
  puts "floorplan check: $failures failures"
} else {
  puts "floorplan check: all passed"
  close [open $result w]
}
