namespace eval flow {}

# Macros whose master matches the pattern, ordered by instance name
proc flow::macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc flow::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc flow::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# Macro size in microns as placed upright
proc flow::macro_size {inst} {
  set master [$inst getMaster]
  return [list [flow::microns [$master getWidth]] [flow::microns [$master getHeight]]]
}

# Place a macro by its lower-left corner in microns and fix it there.
# -exact keeps the corner flush with the core edge, and the corner is first
# rounded to the manufacturing grid.
proc flow::place_macro_at {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set units [[ord::get_db_block] getDefUnits]
  set step [expr {double($grid) / $units}]
  set x [expr {round($x / $step) * $step}]
  set y [expr {round($y / $step) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Edge side ("left", "right", "bottom", "top") of a placed macro that holds its signal pins
proc flow::pin_side {inst} {
  set box [$inst getBBox]
  set lx [$box xMin]; set ly [$box yMin]; set ux [$box xMax]; set uy [$box yMax]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  if {![llength $xs]} { return "" }
  set mx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set my [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distances [list \
    left   [expr {$mx - $lx}] \
    right  [expr {$ux - $mx}] \
    bottom [expr {$my - $ly}] \
    top    [expr {$uy - $my}]]
  set side left
  set least inf
  foreach {name distance} $distances {
    if {$distance < $least} {
      set least $distance
      set side $name
    }
  }
  return $side
}

# Count of a macro's signal pins
proc flow::signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}

# Spans {from to} in microns along one die edge that no macro flush with the
# core edge covers, with a margin on each side of every macro, so that pins
# stay off macro obstructions
proc flow::free_spans {side margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$side in {left right}} {
    set low [flow::microns [$die yMin]]
    set high [flow::microns [$die yMax]]
  } else {
    set low [flow::microns [$die xMin]]
    set high [flow::microns [$die xMax]]
  }
  set touch [expr {max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin]) + [flow::dbu 0.01]}]

  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $side {
      left   { set hit [expr {[$box xMin] - [$die xMin] <= $touch}] }
      right  { set hit [expr {[$die xMax] - [$box xMax] <= $touch}] }
      bottom { set hit [expr {[$box yMin] - [$die yMin] <= $touch}] }
      top    { set hit [expr {[$die yMax] - [$box yMax] <= $touch}] }
    }
    if {!$hit} continue
    if {$side in {left right}} {
      lappend taken [list [expr {[flow::microns [$box yMin]] - $margin}] [expr {[flow::microns [$box yMax]] + $margin}]]
    } else {
      lappend taken [list [expr {[flow::microns [$box xMin]] - $margin}] [expr {[flow::microns [$box xMax]] + $margin}]]
    }
  }

  set spans {}
  set start $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span from to
    if {$from > $start} { lappend spans [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} { lappend spans [list $start $high] }
  return $spans
}
