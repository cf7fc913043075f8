# HOLD ON THE ECO'S NEW PATHS
# The edit step lists the pins that the ECO gave new paths: the new flops' data and scan inputs,
# the scan input after each new flop, and the rewired endpoints. Two sessions on the routed ECO:
#   pick    for one mode, extracts the wires as sign-off does, adds buffers in front of a listed
#           pin one at a time while its hold at FF is under the margin and its setup at SS keeps
#           the floor, and writes the picks with the timing of every listed pin;
#   insert  adds the picked buffers of every mode to a fresh copy, places them around the locked
#           cells, routes their nets and fills.
# The functional pick also reads the clock: every start register's arrival must stay within
# shift_limit of the start's, and each new flop within mate_limit of the start flop whose leaf
# its leaf copies (design review, E1). The start's arrivals come from an arrivals session on
# the start database. A miss leaves no 7_eco1_clock.ok, which fails make eco1-clock-check, and
# the stage goes on, so that sign-off's timing can be read on the result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/clock_report.tcl
source $::env(BLOCK_DIR)/eco1_route.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set margin 10.0       ;# ps of hold at FF in this stage's own extraction, as in the release's hold stage
set any_margin 5.0    ;# the same for a start endpoint; the release's sign-off left its worst at +4.2 ps
set setup_margin 5.0  ;# ps of setup at SS under which the new cells of a path go to SLVT
set setup_floor 20.0  ;# ps of setup at SS that a pin keeps after a buffer
set buffer_cell BUFx2_ASAP7_75t_R
set shift_limit 2.0   ;# ps that a start register's clock may move
set mate_limit 3.0    ;# ps between a new flop's clock and its leaf mate's

proc buffer_name {pin count} {
  return eco1_hold_${count}_[string map {/ _ . _ [ _ ] _ \\ {} $ _} $pin]
}

proc write_arrivals {file} {
  set out [open $file w]
  foreach pin [flow::register_clock_pins] {
    puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] [flow::clock_arrival $pin slow] [flow::clock_arrival $pin fast]]
  }
  close $out
}

proc read_arrivals {file} {
  set arrivals {}
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] pin slow fast
    dict set arrivals $pin [list $slow $fast]
  }
  close $in
  return $arrivals
}

if {$::env(ECO1_HOLD_STEP) in {pick arrivals}} {
  set mode $::env(ECO1_MODE)
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  source $::env(BLOCK_DIR)/final_report.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_eco1_$mode.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/setebos_lpm_$mode.sdc
  set_propagated_clock [all_clocks]

  if {$::env(ECO1_HOLD_STEP) eq "arrivals"} {
    write_arrivals $::env(RESULTS_DIR)/7_eco1_start_arrivals.txt
    puts "eco1: start arrivals written"
    exit
  }

  # CLOCK
  set clock_misses 0
  if {$mode eq "func"} {
    write_arrivals $::env(RESULTS_DIR)/7_eco1_arrivals.txt
    set start [read_arrivals $::env(RESULTS_DIR)/7_eco1_start_arrivals.txt]
    set now [read_arrivals $::env(RESULTS_DIR)/7_eco1_arrivals.txt]
    set clock_report [open $::env(REPORTS_DIR)/7_eco1_clock.rpt w]
    foreach corner {0 1} name {SS FF} {
      set worst 0.0
      set worst_pin ""
      dict for {pin times} $start {
        if {![dict exists $now $pin]} continue
        set shift [expr {abs([lindex [dict get $now $pin] $corner] - [lindex $times $corner])}]
        if {$shift > $worst} { set worst $shift; set worst_pin $pin }
      }
      puts $clock_report [format "start registers at %s: largest clock shift %.2f ps at %s (limit %.1f)" $name $worst $worst_pin $shift_limit]
      if {$worst > $shift_limit} { incr clock_misses }
    }
    # The edit step writes the database's names, whose hierarchical brackets are escaped.
    set in [open $::env(RESULTS_DIR)/7_eco1_leaves.txt]
    foreach line [split [string trim [read $in]] \n] {
      lassign [split $line \t] leaf mate flops
      set mate [string map {\\ {}} $mate]
      set mate_times [dict get $now $mate/CLK]
      foreach corner {0 1} name {SS FF} {
        set worst 0.0
        foreach flop $flops {
          set flop [string map {\\ {}} $flop]
          set gap [expr {[lindex [dict get $now $flop/CLK] $corner] - [lindex $mate_times $corner]}]
          if {abs($gap) > abs($worst)} { set worst $gap }
        }
        puts $clock_report [format "%s at %s: new flops' clock %+.2f ps from %s's (limit %.1f)" $leaf $name $worst $mate $mate_limit]
        if {abs($worst) > $mate_limit} { incr clock_misses }
      }
    }
    puts $clock_report [expr {$clock_misses ? "FAIL: $clock_misses clock checks missed" : "PASS"}]
    close $clock_report
    if {!$clock_misses} { close [open $::env(RESULTS_DIR)/7_eco1_clock.ok w] }
    set in [open $::env(REPORTS_DIR)/7_eco1_clock.rpt]
    puts [read $in]
    close $in
  }

  # Worst slack to a pin over its path groups, and that path's startpoint
  proc worst_to {pin path_delay corner} {
    set worst {}
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -to $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    return $worst
  }
  proc endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} { return [list $pin 1] }
    set port [get_ports -quiet $name]
    if {[llength $port]} { return [list $port 0] }
    error "eco1: no pin or port $name"
  }

  # SETUP
  # A copied cell comes at its synthesis flavour. Where an endpoint misses setup_margin at SS,
  # every new cell in its fan-in cone goes to SLVT, which has the same footprint and pins, so
  # the swap needs no placement or routing.
  # Path objects go stale once a cell changes, so the endpoints are read first.
  set swaps {}
  set ends [lmap path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 \
                         -endpoint_path_count 1] { get_property $path endpoint }]
  foreach pin $ends {
    lassign [worst_to $pin max slow] before
    if {$before eq "" || $before >= $setup_margin} continue
    foreach cell [get_fanin -to $pin -flat -only_cells -levels 40] {
      set name [get_full_name $cell]
      if {![string match eco1_cell_* $name] || [dict exists $swaps $name]} continue
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      replace_cell $cell ${base}_ASAP7_75t_SL
      dict set swaps $name ${base}_ASAP7_75t_SL
    }
    lassign [worst_to $pin max slow] after
    puts [format "eco1: %s setup %.1f ps at SS, %.1f after the swaps" [get_full_name $pin] $before $after]
  }
  set file [open $::env(RESULTS_DIR)/7_eco1_swaps_$mode.txt w]
  dict for {name master} $swaps { puts $file "$name $master" }
  close $file

  set file [open $::env(RESULTS_DIR)/7_eco1_checks.txt]
  set checks [split [string trim [read $file]] \n]
  close $file
  set picks {}
  set report [open $::env(REPORTS_DIR)/7_eco1_hold_$mode.rpt w]
  puts $report "pin\thold_ff_before\thold_ff_after\tsetup_ss\tbuffers\tstartpoint"
  foreach check $checks {
    lassign [split $check \t] name check_mode
    if {$check_mode ne $mode && ![string match */SI $name]} continue
    lassign [endpoint $name] pin is_pin
    lassign [worst_to $pin min fast] hold start
    lassign [worst_to $pin max slow] setup
    set before $hold
    set count 0
    while {$hold ne "" && $hold < $margin && $count < 4 && ($setup eq "" || $setup - 30.0 >= $setup_floor)
           && $is_pin} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
        -buffer_name [buffer_name $name $count]
      incr count
      lassign [worst_to $pin min fast] hold
      lassign [worst_to $pin max slow] setup
    }
    puts $report [format "%s\t%s\t%s\t%s\t%d\t%s" $name $before $hold $setup $count $start]
    if {$count} { lappend picks [list $name $count] }
  }

  # Start endpoints that the ECO left under any_margin of hold, where a rerouted clock net moved
  # their capture edge late, get buffers the same way. A path from or to a port is only
  # reported, since the release's hold stage weighed those against their port budgets.
  set listed {}
  foreach check $checks {
    lassign [split $check \t] name check_mode
    if {$check_mode eq $mode || [string match */SI $name]} { dict set listed $name 1 }
  }
  set ends [lmap path [find_timing_paths -path_delay min -corner fast -slack_max $any_margin -group_path_count 1000 \
                         -endpoint_path_count 1] { get_property $path endpoint }]
  foreach pin $ends {
    lassign [worst_to $pin min fast] hold start
    if {$hold eq "" || $hold >= $any_margin} continue
    if {[get_property $pin is_port] || [llength [get_ports -quiet $start]]} {
      puts $report [format "%s\t%s\t%s\t\t0\t%s (port path, not repaired)" [get_full_name $pin] $hold $hold $start]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $listed $name]} continue
    lassign [worst_to $pin max slow] setup
    set before $hold
    set count 0
    while {$hold ne "" && $hold < $any_margin && $count < 4 && ($setup eq "" || $setup - 30.0 >= $setup_floor)} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
        -buffer_name [buffer_name $name $count]
      incr count
      lassign [worst_to $pin min fast] hold
      lassign [worst_to $pin max slow] setup
    }
    puts $report [format "%s\t%s\t%s\t%s\t%d\t%s (start endpoint)" $name $before $hold $setup $count $start]
    if {$count} { lappend picks [list $name $count] }
  }
  close $report

  sta::redirect_file_begin $::env(REPORTS_DIR)/7_eco1_paths_$mode.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
  sta::redirect_file_end

  foreach corner $::env(CORNERS) {
    foreach check {min max} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts [format "eco1: %s worst %s slack at %s %.1f ps after the buffers (new nets without parasitics)" \
        $mode $check $corner $worst]
    }
  }
  set file [open $::env(RESULTS_DIR)/7_eco1_picks_$mode.txt w]
  foreach pick $picks { puts $file $pick }
  close $file
  puts "eco1: $mode: [llength $picks] pins get hold buffers"
} else {
  # A pin picked in both modes gets the larger count, since each mode counted from none.
  set counts {}
  set swaps {}
  foreach mode $::env(ECO1_MODES) {
    set file [open $::env(RESULTS_DIR)/7_eco1_picks_$mode.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} continue
      lassign $line name count
      if {![dict exists $counts $name] || [dict get $counts $name] < $count} { dict set counts $name $count }
    }
    close $file
    set file [open $::env(RESULTS_DIR)/7_eco1_swaps_$mode.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} { dict set swaps {*}$line }
    }
    close $file
  }
  set picks {}
  dict for {name count} $counts { lappend picks [list $name $count] }
  set db [ord::get_db]
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name to swap" }
    $inst swapMaster [$db findMaster $master]
  }
  puts "eco1: [dict size $swaps] new cells swapped to SLVT"

  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
  set old {}
  foreach inst [$block getInsts] {
    dict set old [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set touched {}
  foreach pick $picks {
    lassign $pick name count
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco1: no pin $name" }
    lappend touched [[[sta::sta_to_db_pin $pin] getNet] getName]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [flow::pin_location $pin] \
        -buffer_name [buffer_name $name $k]
    }
  }
  detailed_placement
  dict for {name status} $old {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  eco1_detailed_route $block $::env(REPORTS_DIR)/7_eco1_hold_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco1: [llength $picks] pins got hold buffers"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
