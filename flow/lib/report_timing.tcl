source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
file mkdir $reports
file delete -force $reports/place_timing_$mode.ok

read_db $::env(TIMING_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SDC
# The mode's own case analysis applies here, unlike in the flow.

# Every warning while the mode's SDC is read counts as a failure, since the
# usual one is a name that matches nothing.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(TIMING_SDC)} sdc_error]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
set sdc_warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $sdc_text]
if {$sdc_failed} {
  puts "Error: $sdc_error"
  incr sdc_warnings
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINED ENDPOINTS
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held by case
# analysis (the write buffer's gates in BIST), so the registers
# behind it launch nothing and the scan inputs they feed read as
# unconstrained. Those endpoints are counted and excused, since sign-off times
# such gates itself. Any other unconstrained endpoint fails.
proc net_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

proc behind_gate {pin} {
  set driver [net_driver $pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $master]} {
      set driver [net_driver [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[regexp {^(SDFH|DLL)} $master]} {
      set clock [net_driver [get_pins [get_full_name $cell]/CLK]]
      return [expr {$clock ne "" && [string match ICG* [get_property [get_cells -of_objects $clock] ref_name]]}]
    } else {
      return 0
    }
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text

set setup_warnings 0
set excused 0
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
      set object [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    # An endpoint that cannot be traced counts as unconstrained.
    if {![catch {behind_gate $object} gated] && $gated} {
      incr excused
    } else {
      puts "unconstrained: $name"
      incr setup_warnings
    }
  }
}
if {$excused} {
  puts "note: $excused unconstrained endpoints behind clock gates held by case analysis"
}

# REPORTS
set out [open $reports/place_timing_$mode.rpt w]
puts $out "mode $mode, [file tail $::env(TIMING_SDC)], [file tail $::env(TIMING_ODB)], parasitics from placement"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out "SDC warnings $sdc_warnings, check_setup warnings $setup_warnings, excused behind clock gates $excused"
puts $out ""

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1
set paths [sta::redirect_string_end]
puts $out $paths

sta::redirect_string_begin
report_checks -path_delay min -group_path_count 5 -digits 1
puts $out [sta::redirect_string_end]
close $out

# Failing paths by the modules they start and end in, so that each can go to
# the owner of that RTL
proc module_of {pin} {
  set name [get_full_name $pin]
  set parts [split [regsub {/[^/]*$} $name ""] .]
  if {[llength $parts] < 2} { return "lpm_pipe" }
  return [regsub -all {\\} [join [lrange $parts 0 end-1] .] ""]
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 1 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    lassign [dict get $groups $key] worst count start end
    if {$slack < $worst} { set worst $slack; set start [get_full_name [get_property $path startpoint]]; set end [get_full_name [get_property $path endpoint]] }
    dict set groups $key [list $worst [incr count] $start $end]
  }
}
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
set module_file [open $reports/place_failing_by_module_$mode.rpt w]
puts $module_file [format "%-9s %-9s %-44s %s" "worst ps" endpoints "from -> to" "worst path"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst count start end
  puts $module_file [format "%9.1f %9d %-44s %s -> %s" $worst $count $key $start $end]
}
close $module_file

if {$sdc_warnings == 0 && $setup_warnings == 0} {
  close [open $reports/place_timing_$mode.ok w]
} else {
  puts "FAIL: $sdc_warnings SDC warnings and $setup_warnings check_setup warnings in mode $mode"
}
