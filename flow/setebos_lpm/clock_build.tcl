source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/clock_report.tcl

proc mean_arrival {pins corner} {
  return [flow::mean [lmap pin $pins { flow::clock_arrival $pin $corner }]]
}

proc register_mean {clock corner} {
  return [flow::mean [lmap pin [dict get $::register_pins $clock] { flow::clock_arrival $pin $corner }]]
}

# Arrival at each corner, as a dict, of the given sinks or, where the sinks are a clock's name, of
# that clock's registers
proc arrivals {corners sinks} {
  set found {}
  foreach corner $corners {
    if {[dict exists $::register_pins $sinks]} {
      dict set found $corner [register_mean $sinks $corner]
    } else {
      dict set found $corner [mean_arrival $sinks $corner]
    }
  }
  return $found
}

# A chain of buffers in front of the load pins, placed where the first load is. One buffer is
# tried to measure its delay at each corner, and the chain is then made as long as brings the
# sinks' arrival nearest its target at the worse corner.
proc delay_to_target {loads sinks targets corners name {limit 24}} {
  set location [flow::pin_location [lindex $loads 0]]
  set start [arrivals $corners $sinks]
  set miss 0.0
  set guess 0.0
  foreach corner $corners {
    set late [expr {[dict get $start $corner] - [dict get $targets $corner]}]
    set miss [expr {max($miss, abs($late))}]
    set guess [expr {max($guess, abs($late + 10.0))}]
  }
  if {$guess >= $miss} { return [list 0 $start] }

  set count 0
  set add 1
  while {$count < $limit && $add > 0} {
    for {set index 0} {$index < $add} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name ${name}_$count -net_name ${name}_net_$count
      set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      set loads [list [sta::find_pin [$buffer getName]/A]]
      incr count
    }
    estimate_parasitics -placement
    set now [arrivals $corners $sinks]
    set best 0
    set best_miss inf
    for {set more 0} {$more <= $limit - $count} {incr more} {
      set worst 0.0
      foreach corner $corners {
        set step [expr {([dict get $now $corner] - [dict get $start $corner]) / $count}]
        set late [expr {[dict get $now $corner] + $more * $step - [dict get $targets $corner]}]
        set worst [expr {max($worst, abs($late))}]
      }
      if {$worst < $best_miss} {
        set best_miss $worst
        set best $more
      }
    }
    set add $best
  }
  return [list $count $now]
}

# A driver at the clock port for one group of macro pins, and a buffer at each pin, so that
# their wires do not load the register tree. Repeaters every 80 um keep the slew of the long
# wire from the port down.
proc feed_macros {name pins {source ""}} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_root]
  if {$source eq ""} {
    set port [$block findBTerm clk_core]
    set box [$port getBBox]
    set feed [$port getNet]
    $driver setLocation {*}[flow::inside_core [list [$box xMin] [$box yMin]] $driver]
  } else {
    set feed [$source getNet]
    $driver setLocation {*}[[$source getInst] getLocation]
  }
  $driver setPlacementStatus PLACED
  [$driver findITerm VDD] connect [$block findNet VDD]
  [$driver findITerm VSS] connect [$block findNet VSS]
  [$driver findITerm A] connect $feed
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  estimate_parasitics -placement

  set root [flow::centre $driver]
  set index 0
  foreach pin $pins {
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    lassign [flow::pin_location $sta_pin] x y
    set length [expr {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1])}]
    set load $sta_pin
    set stop 0
    while {1} {
      set share [expr {$length > 0 ? min(1.0, 80.0 * $stop / $length) : 1.0}]
      set location [list [expr {$x + ([lindex $root 0] - $x) * $share}] [expr {$y + ([lindex $root 1] - $y) * $share}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $load] -location $location \
        -buffer_name ${name}_buffer_${index}_$stop -net_name ${name}_${index}_$stop
      set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
      set load [sta::find_pin [$buffer getName]/A]
      incr stop
      if {$share >= 1.0 || 80.0 * $stop >= $length - 40.0} break
    }
    incr index
  }
  estimate_parasitics -placement
}

# The instance whose name matches `pattern` on the clock path of a register clock pin, found
# through buffers, inverters and clock gates, or "" if there is none
proc clock_root {pin pattern} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match $pattern [$inst getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Half-perimeter of a list of {x y ...} points, in microns
proc spread {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Nets that reach register clock pins over more than `span` um are split: their pins are cut
# into groups west to east of at most `diameter` um, and each group gets a buffer of its own at
# its centre. The builder left such nets along the north strip, where an H-tree branch point
# lies far from the taps' registers that hang on it; the long leaf wire gave 167 ps of clock
# slew at the typical corner and put those registers over 100 ps behind their neighbours.
proc split_long_leaves {pins span diameter} {
  set by_net {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] [concat [flow::pin_location $pin] [list $pin]]
  }
  set added 0
  set split 0
  dict for {name points} $by_net {
    if {[llength $points] < 2 || [spread $points] <= $span} continue
    set groups {}
    set group {}
    foreach point [lsort -real -index 0 $points] {
      if {[llength $group] && [spread [concat $group [list $point]]] > $diameter} {
        lappend groups $group
        set group {}
      }
      lappend group $point
    }
    lappend groups $group
    set index 0
    foreach group $groups {
      set x [flow::mean [lmap point $group { lindex $point 0 }]]
      set y [flow::mean [lmap point $group { lindex $point 1 }]]
      set buffer_name leaf_split_${split}_$index
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap point $group { lindex $point 2 }] \
        -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
      [[sta::sta_to_db_pin [lindex $group 0 2]] getNet] setSigType CLOCK
      incr index
      incr added
    }
    puts [format "cts: %s reached %d clock pins over %.0f um, split into %d groups" $name [llength $points] \
      [spread $points] [llength $groups]]
    incr split
  }
  estimate_parasitics -placement
  return $added
}

# Leaves of a clock tree as {loads sinks}: a net that drives only the given register clock pins,
# besides the builder's dummy loads, is delayed at its driver's input, and the registers on a net
# that also drives the tree below are delayed at their own clock pins.
proc leaf_nets {pins} {
  set nets {}
  set registers {}
  foreach pin $pins {
    dict set registers $pin 1
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set found {}
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set sink [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      if {[dict exists $registers $sink]} {
        lappend sinks $sink
      } elseif {![string match clkload* [$load getName]]} {
        set pure 0
      }
    }
    if {![llength $sinks]} continue
    if {$pure && [regexp {^(BUF|HB)} $master]} {
      lappend found [list [list [sta::find_pin [$inst getName]/A]] $sinks]
    } elseif {$pure && [string match ICG* $master]} {
      lappend found [list [list [sta::find_pin [$inst getName]/CLK]] $sinks]
    } else {
      lappend found [list $sinks $sinks]
    }
  }
  return $found
}

# A chain of buffers in front of an input pin, placed at the pin, built in the database alone so
# that the timer is not updated buffer by buffer
proc buffer_chain {loads count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set iterms [lmap load $loads { sta::sta_to_db_pin $load }]
  set box [[lindex $iterms 0] getBBox]
  set point [flow::inside_core [list [$box xMin] [$box yMin]] [[lindex $iterms 0] getInst]]
  for {set index 0} {$index < $count} {incr index} {
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    set iterms [list [$buffer findITerm A]]
  }
}

# Buffers in front of each leaf net's driver bring its registers up to the target at each corner.
# The delay of one buffer is measured on the first leaf, and each chain is then as long as brings
# its leaf nearest the target at the worse corner, so the parasitics are estimated only twice.
proc raise_leaves {leaves targets corners limit} {
  set measured {}
  foreach leaf $leaves {
    lassign $leaf loads sinks
    lappend measured [list $loads $sinks [arrivals $corners $sinks]]
  }
  set step {}
  set added 0
  set index 0
  foreach leaf $measured {
    lassign $leaf loads sinks now
    set best 0
    if {![dict size $step]} {
      lassign [delay_to_target $loads $sinks [dict map {corner time} $now { expr {$time + 1000.0} }] $corners \
        leaf_delay_$index 1] count after
      set step [dict map {corner time} $after { expr {$time - [dict get $now $corner]} }]
      set now $after
      set loads [list [sta::find_pin [[[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst] getName]/A]]
      incr added
      incr index
    }
    set best_miss inf
    for {set more 0} {$more <= $limit} {incr more} {
      set worst 0.0
      foreach corner $corners {
        set worst [expr {max($worst, abs([dict get $now $corner] + $more * [dict get $step $corner] - [dict get $targets $corner]))}]
      }
      if {$worst < $best_miss} {
        set best_miss $worst
        set best $more
      }
    }
    buffer_chain $loads $best leaf_delay_$index
    incr added $best
    incr index
  }
  estimate_parasitics -placement
  return [list $added $step]
}

# Port register latency of the partition at each corner, counted from its clock pin. The
# partition's view gives the latest register's latency (max_clock_tree_path, rising edge), and the
# clock report that its own flow writes gives how far the port registers' mean lies before that
# register.
proc partition_port_latency {report corners} {
  set spread {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+registers\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> corner latest]} {
      dict set spread $corner latest $latest
    }
    if {[regexp {^(\S+)\s+lookup port registers\s+\d+\s+([-0-9.]+)} $line -> corner mean]} {
      dict set spread $corner mean $mean
    }
  }
  close $file

  set found {}
  foreach corner $corners {
    set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] *lpm_pipe*.lib]
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latest]} {
      error "no max_clock_tree_path in $view"
    }
    if {![dict exists $spread $corner mean] || ![dict exists $spread $corner latest]} {
      error "no port registers at $corner in $report"
    }
    dict set found $corner [expr {$latest - ([dict get $spread $corner latest] - [dict get $spread $corner mean])}]
  }
  return $found
}

# What the ECO stage's clock trim aims at for the partitions (flow/lib/macro_clock.tcl): the
# port registers' mean latency behind each partition's pin, and the window for that mean that
# keeps every port register within 20 ps of the top's register mean at both corners.
proc partition_clock_target {report corners} {
  set early 0.0
  set late 0.0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+lookup port registers\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> corner mean low high]} {
      set early [expr {max($early, $mean - $low)}]
      set late [expr {max($late, $high - $mean)}]
    }
  }
  close $file
  return [dict create pattern lpm_pipe pin clk_core low [expr {$late - 20.0}] high [expr {20.0 - $early}] \
    offsets [partition_port_latency $report $corners]]
}

# Clock arrivals of the registers, the store macros and the partitions, the last with their
# port registers' latency added
proc top_clock_report {file corners pipe_latency} {
  set out [open $file w]
  puts $out [format "%-6s %-44s %6s %8s %8s %8s %9s" corner group count mean min max "off mean"]
  foreach corner $corners {
    foreach clock {clk_fabric tck} {
      set times [lmap pin [dict get $::register_pins $clock] { flow::clock_arrival $pin $corner }]
      puts $out [format "%-6s %-44s %6d %8.1f %8.1f %8.1f" $corner "$clock registers" [llength $times] [flow::mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set times [lmap pin [dict get $::register_pins clk_core] { flow::clock_arrival $pin $corner }]
    set mean [flow::mean $times]
    puts $out [format "%-6s %-44s %6d %8.1f %8.1f %8.1f" $corner "clk_core registers" [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    foreach pin $::macro_clock_pins {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set time [flow::clock_arrival [sta::find_pin $name] $corner]
      if {[[[$pin getInst] getMaster] getName] eq "lpm_pipe"} {
        set inside [dict get $pipe_latency $corner]
        puts $out [format "%-6s %-44s %6d %8.1f %8s %8s %9.1f" $corner "$name + $inside" 1 [expr {$time + $inside}] "" "" \
          [expr {$time + $inside - $mean}]]
      } else {
        puts $out [format "%-6s %-44s %6d %8.1f %8s %8s %9.1f" $corner $name 1 $time "" "" [expr {$time - $mean}]]
      }
    }
  }
  close $out
}
