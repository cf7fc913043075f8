set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set skew_limit 100.0
file mkdir $out
file delete -force $out/flat.ok
suppress_msg 1212 1010

proc seconds_since {start} { expr {[clock seconds] - $start} }
set start [clock seconds]

if {[catch {

# LIBERTY
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, because the gate's
# clock arc carries a when condition. The condition is dropped in a run-time copy of each
# sequential library so that those gates' registers are timed, as sign-off times them.
proc read_sequential_liberty {path copy} {
  set source [open $path]
  set target [open $copy w]
  set previous ""
  while {[gets $source line] >= 0} {
    set dropped [expr {[string trim $previous] eq "timing_type : combinational_fall;"
                       && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}}]
    if {!$dropped} { puts $target $line }
    set previous $line
  }
  close $source
  close $target
  read_liberty $copy
}

set lib_dir $::env(FLAT_LIB_DIR)
foreach vt $::env(FLAT_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_sequential_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $out/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}

# The fakeram views are typical only and stand in at both corners.
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PIPE_NETLIST)
link_design setebos_lpm

set pipes [get_cells u_pipe*]
if {[llength $pipes] != 4} {
  error "expected four partitions, found [llength $pipes]"
}
foreach pipe $pipes {
  if {![get_property $pipe is_hierarchical]} {
    error "[get_full_name $pipe] is linked to a Liberty cell, not to the partition netlist"
  }
}
puts "flat: [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# The top goes first. A partition's SPEF read under -path then joins each port net to the top's
# network of the same net, while a top SPEF read later would replace those networks and leave
# the partition side of every boundary net unannotated.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach pipe $pipes {
  read_spef -path [get_full_name $pipe] $::env(FLAT_PIPE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival of the top's own registers, which is
# what sign-off measures with the partitions as blocks. In the flat netlist the partitions'
# registers, about 33 ps later on average at SS, would join that mean and move every lookup
# port's reference register with it (run T19: 487.9 ps against the top's 454.6 ps), so they are
# left out of it once the SDC has loaded the measuring procedures.
set sdc_file [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set loader "source /opt/signoff/sdc.tcl\n"
set at [string first $loader $sdc_text]
if {$at < 0} { error "$::env(FLAT_SDC) does not load /opt/signoff/sdc.tcl" }
set override {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match u_pipe*/* [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
set ::clock_tree_built 1
eval [string range $sdc_text 0 [expr {$at + [string length $loader] - 1}]]
eval $override
eval [string range $sdc_text [expr {$at + [string length $loader]}] end]

# The top's SDC derates only the store macros. The partitions' SRAMs have the same typical-only
# views, so they get the same 10% here, as the partition's own SDC gives them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# In BIST the partition's SDC holds the SRAM wrappers' BIST select at 1 through bist_level,
# whose scan flop keeps the value inverted on QN.
if {$mode eq "bist"} {
  set_case_analysis 0 [get_pins u_pipe*/bist_level*/QN]
}

set_propagated_clock [all_clocks]

# Bad input for the check's own test
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "flat: case $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

# SLACK
set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $summary "pipe_netlist $::env(FLAT_PIPE_NETLIST)"
puts $summary "pipe_spef $::env(FLAT_PIPE_SPEF)"
set failures {}

# Undriven dummy clock loads and unread ports are the only drivers expected without parasitics.
set annotation [read [set file [open $out/annotation.rpt]]]
close $file
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially unannotated} $annotation -> partial
puts $summary "annotation unannotated_drivers $unannotated partially_unannotated_drivers $partial"
if {$partial > 0} {
  lappend failures "$partial drivers partially unannotated"
}

proc slack_figure {value} {
  if {abs($value) > 1e20} { return "none" }
  format %.1f $value
}

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts $summary [format "%-6s wns %s tns %.1f violating_endpoints %d" $check [slack_figure $worst] $total $count]
  if {$worst < 0} {
    lappend failures "$check slack [slack_figure $worst] ps"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/$check.rpt
}
puts "flat: slack done after [seconds_since $start] s"

# PARTITION BOUNDARIES
# Worst path through each group of partition pins, in each direction.
set boundary_groups {
  broadcast  {wr_valid wr_table* wr_addr* wr_data*}
  write_done {wr_done}
  key        {key_valid key_addr* key_handle*}
  next_hop   {nh_valid nh_index* nh_handle*}
  bist_start {bist_start}
  bist_out   {bist_done bist_fail*}
  reset      {rst_n}
  scan_in    {scan_in*}
  scan_out   {scan_out*}
  scan_enable {scan_enable}
}
set boundary_report [open $out/boundary.rpt w]
close $boundary_report
foreach pipe [lsort [lmap cell $pipes { get_full_name $cell }]] {
  dict for {group names} $boundary_groups {
    set pins [get_pins [lmap name $names { string cat $pipe / $name }]]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side]
      if {![llength $ends]} {
        puts $summary [format "boundary %-8s %-10s %-5s none" $pipe $group $check]
        continue
      }
      set end [lindex $ends 0]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $summary [format "boundary %-8s %-10s %-5s slack %7s from %s to %s" $pipe $group $check \
        [slack_figure [get_property $end slack]] $from $to]
      report_checks -through $pins -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $out/boundary.rpt
    }
  }
}
puts "flat: boundaries done after [seconds_since $start] s"

# CLOCK ARRIVALS
# The arrival of the clock's rising edge at each register and macro clock pin, midway between
# its early and late figures, so that the derates do not count as skew.
proc clock_arrivals {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        dict lappend times $clock $latency
      }
      $paths finish
    }
  }
  dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}
  }
}

proc level_of {name} {
  if {[regexp {^(u_pipe\d+)/} $name -> pipe]} { return $pipe }
  return top
}

set registers {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend registers $pin
}
set macros [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]

set arrival_report [open $out/clock_arrivals.txt w]
foreach {kind pins} [list register $registers macro $macros] {
  set arrivals($kind) {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict for {clock time} [clock_arrivals $pin] {
      dict lappend arrivals($kind) $clock [list $time $name]
      puts $arrival_report [format "%s %s %s %.1f" $kind $clock $name $time]
    }
  }
}
close $arrival_report

# SKEW
# The limit binds the registers of every level together. Macro clock pins are balanced to
# arrive ahead of the registers, so they are reported apart and not held to it.
foreach kind {register macro} {
  dict for {clock entries} $arrivals($kind) {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set levels {}
    foreach entry $entries {
      dict lappend levels [level_of [lindex $entry 1]] [lindex $entry 0]
    }
    set spread [lmap {level values} [lsort -stride 2 -index 0 $levels] {
      format "%s %.1f..%.1f" $level [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    set means($kind,$clock) $mean
    if {[dict exists $levels top]} {
      set top_times [dict get $levels top]
      set top_means($kind,$clock) [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    }
    puts $summary [format "skew %-8s %-10s %.1f pins %d mean %.1f min %.1f %s max %.1f %s" $kind $clock \
      $skew [llength $entries] $mean $earliest $earliest_pin $latest $latest_pin]
    puts $summary "skew_levels $kind $clock [join $spread {, }]"
    if {$kind eq "register" && $skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
    }
  }
}
if {![dict size $arrivals(register)]} {
  lappend failures "no register clock arrival found"
}

# PORT BUDGET REFERENCES
# Flat, the SDC's reference register is the one nearest the mean of every level's registers. The
# top's own sign-off counts from the mean of the top's registers alone, so both are given, and
# port slack moves by their difference.
set register_times {}
foreach clock [dict keys $arrivals(register)] {
  foreach entry [dict get $arrivals(register) $clock] {
    dict set register_times $clock [lindex $entry 1] [lindex $entry 0]
  }
}
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set name [get_full_name $pin]
    set arrival none
    if {[dict exists $register_times $clock $name]} {
      set arrival [format %.1f [dict get $register_times $clock $name]]
    }
    puts $summary [format "reference %-10s %s arrival %s mean_all %.1f mean_top %.1f" $clock $name \
      $arrival $means(register,$clock) $top_means(register,$clock)]
  }
}

puts $summary "runtime [seconds_since $start] s"
foreach failure $failures {
  puts $summary "FAIL: $failure"
}
puts $summary [expr {[llength $failures] ? "FAILED" : "PASSED"}]
close $summary

} error]} {
  puts "Error: $error"
  puts $::errorInfo
  exit 1
}

foreach failure $failures {
  puts "FAIL: $failure"
}
puts "flat: $mode $corner [expr {[llength $failures] ? "FAILED" : "PASSED"}] after [seconds_since $start] s"
if {[llength $failures]} {
  exit 1
}
close [open $out/flat.ok w]
exit 0
