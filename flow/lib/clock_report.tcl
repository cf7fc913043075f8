namespace eval flow {}

# Rising-edge clock arrival at a pin in ps at one corner, midway between its
# early and late arrival
proc flow::clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) .*\(clock} [$path tag] -> name] && $name eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

proc flow::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers, macros left out
proc flow::register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

# Clock pins of the registers that a port reaches or that reach a port
proc flow::port_register_pins {ports} {
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set inst [get_cells -of_objects $end]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
      dict set registers [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set clock [sta::find_pin $name/CLK]
    if {$clock ne "NULL"} { lappend pins $clock }
  }
  return $pins
}

# Clock pins below a clock net, through the tree's buffers and inverters
proc flow::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[flow::clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Clock arrivals at each corner: the registers, the port registers and each
# macro against the registers' mean
proc flow::clock_report {file corners lookup_ports} {
  set out [open $file w]
  set registers [flow::register_clock_pins]
  set port_registers [flow::port_register_pins $lookup_ports]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [sta::find_pin [$inst getName]/clk] }
  }
  puts $out [format "%-8s %-40s %5s %8s %8s %8s %8s" corner group count mean min max "off mean"]
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [flow::clock_arrival $pin $corner]
      if {$time ne ""} { lappend times $time }
    }
    set mean [flow::mean $times]
    puts $out [format "%-8s %-40s %5d %8.1f %8.1f %8.1f" $corner registers [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    set port_times {}
    foreach pin $port_registers {
      set time [flow::clock_arrival $pin $corner]
      if {$time ne ""} { lappend port_times $time }
    }
    if {[llength $port_times]} {
      set worst 0.0
      foreach time $port_times { set worst [expr {max($worst, abs($time - $mean))}] }
      puts $out [format "%-8s %-40s %5d %8.1f %8.1f %8.1f %8.1f" $corner "lookup port registers" [llength $port_times] \
        [flow::mean $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] $worst]
    }

    foreach pin $macro_pins {
      set time [flow::clock_arrival $pin $corner]
      if {$time eq ""} {
        puts $out [format "%-8s %-40s unclocked" $corner [get_full_name $pin]]
      } else {
        puts $out [format "%-8s %-40s %5d %8.1f %8s %8s %8.1f" $corner [get_full_name $pin] 1 $time "" "" [expr {$time - $mean}]]
      }
    }
  }
  close $out
}

# Location of a pin in microns, for a buffer placed next to it
proc flow::pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
