source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
set stem $::env(TIMING_STEM)
file mkdir $reports
file delete -force $reports/${stem}_$mode.ok

read_db $::env(TIMING_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SDC
# Every warning while the mode's SDC is read counts as a failure, since the usual one is a name
# that matches nothing.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {$::env(TIMING_TREE)} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(TIMING_SDC)} sdc_error]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
set sdc_warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $sdc_text]
if {$sdc_failed} {
  puts "Error: $sdc_error"
  incr sdc_warnings
}

if {$::env(TIMING_TREE)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# GATES HELD OPEN
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1 by case analysis (the
# gates that BIST holds open), so its registers launch and capture nothing there. An unconstrained endpoint
# is excused only where it is captured by such a register, or where every startpoint in its
# fan-in is one. Sign-off times these gates itself.
proc net_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

proc held_gate {clock_pin} {
  set driver [net_driver $clock_pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      foreach enable {SE ENA} {
        if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$enable]] eq "1"} {
          return "[get_full_name $cell] ($enable=1)"
        }
      }
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set driver [net_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

proc register_gate {cell} {
  if {![regexp {^(SDFH|DFF|DLL|DHL)} [get_property $cell ref_name]]} { return "" }
  return [held_gate [get_pins [get_full_name $cell]/CLK]]
}

proc excusing_gate {pin} {
  if {![get_property $pin is_port]} {
    set gate [register_gate [get_cells -of_objects $pin]]
    if {$gate ne ""} { return $gate }
  }
  set gates {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} { return "" }
    set gate [register_gate [get_cells -of_objects $start]]
    if {$gate eq ""} { return "" }
    dict set gates $gate 1
  }
  return [lindex [dict keys $gates] 0]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text

set setup_warnings 0
set excused [dict create]
set listing 0
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
  } elseif {[regexp {^(Warning|Error)} $line]} {
    set listing 0
    incr setup_warnings
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[string first / $name] < 0} {
      set object [get_ports $name]
    } else {
      set object [sta::find_pin $name]
    }
    # An endpoint that cannot be traced counts as unconstrained.
    if {[catch {excusing_gate $object} gate] || $gate eq ""} {
      puts "unconstrained: $name"
      incr setup_warnings
    } else {
      dict incr excused $gate
    }
  }
}
set excused_count 0
dict for {gate count} $excused {
  puts "note: $count unconstrained endpoints behind $gate"
  incr excused_count $count
}

# REPORTS
set out [open $reports/${stem}_$mode.rpt w]
puts $out "mode $mode, [file tail $::env(TIMING_SDC)], [file tail $::env(TIMING_ODB)], parasitics from placement"
foreach corner $::env(CORNERS) {
  puts $out [format "%-5s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $out "SDC warnings $sdc_warnings, check_setup warnings $setup_warnings, excused behind gates held open $excused_count"
dict for {gate count} $excused {
  puts $out "  $count behind $gate"
}
puts $out ""
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts $out [sta::redirect_string_end]
close $out

if {$sdc_warnings == 0 && $setup_warnings == 0} {
  close [open $reports/${stem}_$mode.ok w]
} else {
  puts "FAIL: $sdc_warnings SDC warnings and $setup_warnings check_setup warnings in mode $mode"
}
