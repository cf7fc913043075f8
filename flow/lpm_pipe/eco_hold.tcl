# HOLD-BUFFER RECOVERY
# The partition's hold buffers came to 10.006% of its cell area in run P5, over the 10% limit.
# Hold repair adds whole buffers, so a path often ends some 25 ps over its margin at the fast
# corner. This stage takes out such buffers where the path keeps its margin without them, and
# routes the joined nets again. It runs on the swapped database in these sessions:
#   pick    (functional mode) extracts the wires as sign-off does, takes buffers out one at a
#           time with the timing brought up to date after each, and writes the names it took out;
#   pick    (capture, bist and shift, one session each, ECO_HOLD_MODE) reads the same wires,
#           takes the listed buffers out in the same order under that mode's constraints, and
#           keeps only those that still pass there;
#   remove  takes the buffers left on the list out of a fresh copy (extraction would re-encode
#           its wires), routes the joined nets and those of the clock cells that the swap stage
#           resized, fills the gaps and writes the database.
# A buffer on any path from an input port or to an output port stays: such a buffer is part of
# the port's timing in the partition's views, which the top was built against (run P6 took out
# 36 on input paths, and its views asked up to 13 ps more hold of the top). The buffers that go
# lie on register-to-register paths, whose slack does not depend on the port budgets' reference.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/7_hold_removed.txt

# Every hold path through a buffer keeps this much at the fast corner after it goes (the
# constraints' 8 ps hold uncertainty comes on top): about 13 ps of buffer delay comes off
# 25 ps, and flat timing reads hold inside a block a few picoseconds worse than the block alone.
set margin 10.0        ;# ps at the fast corner, after the buffer's delay comes off
set buffer_fast 15.0   ;# ps, a BUFx2 at the fast corner with its wire, rounded up
set buffer_slow 28.0   ;# ps, at the slow corner
set setup_floor 15.0   ;# ps of setup at the slow corner through the driver that takes the loads
set limit 60

proc take_out {block name} {
  set inst [$block findInst $name]
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  set in [$a getNet]
  set out [$y getNet]
  set loads {}
  foreach iterm [$out getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  foreach iterm $loads { $iterm disconnect }
  $a disconnect
  $y disconnect
  foreach iterm $loads { $iterm connect $in }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $in
}

if {$::env(ECO_HOLD_STEP) eq "pick"} {
  set mode $::env(ECO_HOLD_MODE)
  # As in the swap stage: the cuts get the platform's resistances, and both corners read one SPEF.
  set spef $::env(RESULTS_DIR)/7_hold.spef
  if {$mode eq "func"} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
  }
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  # The SDC after the wires, as in the swap stage
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/lpm_pipe_$mode.sdc
  set_propagated_clock [all_clocks]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]

  proc worst_through {pin corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $pin -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
  }
  proc buffer_slacks {name} {
    set pin [sta::find_pin $name/Y]
    return [list [worst_through $pin fast min] [worst_through $pin slow min]]
  }
  # The driver that takes the buffer's loads when it goes
  proc driver_pin {block name} {
    foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    return ""
  }
  # A BUF with no port on either net, on no path from an input port or to an output port, whose
  # driver has setup to spare
  proc eligible {block name} {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} { return 0 }
    set pin [sta::find_pin $name/Y]
    if {[llength [find_timing_paths -path_delay min_max -from $::inputs -through $pin -group_path_count 1]]
        || [llength [find_timing_paths -path_delay min_max -through $pin -to $::outputs -group_path_count 1]]} {
      return 0
    }
    set driver [driver_pin $block $name]
    if {$driver eq ""} { return 0 }
    set setup [worst_through $driver slow max]
    if {$setup ne "" && $setup < $::setup_floor} { return 0 }
    return 1
  }
  # Timed in this mode: every hold path through it keeps the margin at both corners.
  # Not timed in this mode (no path at all): nothing to keep here.
  proc passes {name} {
    lassign [buffer_slacks $name] fast slow
    if {$fast eq "" && $slow eq ""} { return [expr {$::mode ne "func"}] }
    if {$fast eq "" || $slow eq ""} { return 0 }
    return [expr {$fast >= $::margin + $::buffer_fast && $slow >= $::margin + $::buffer_slow}]
  }

  if {$mode eq "func"} {
    set candidates {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match hold* $name] || ![passes $name] || ![eligible $block $name]} continue
      lappend candidates [list [lindex [buffer_slacks $name] 0] $name]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set names {}
    foreach candidate $candidates { lappend names [lindex $candidate 1] }
    puts "eco: $mode: [llength $names] hold buffers with [expr {$margin + $buffer_fast}] ps at the fast corner"
  } else {
    set file [open $list_file]
    set names [split [string trim [read $file]] \n]
    close $file
  }

  foreach corner $::env(CORNERS) {
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
    puts [format "eco: %s: worst hold at %s %.1f ps before the removals" $mode $corner $worst]
  }
  set removed {}
  foreach name $names {
    if {[llength $removed] >= $limit} break
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} { error "eco: no instance $name" }
    # Timing is read again, since an earlier removal may sit on the same path.
    if {![passes $name] || ![eligible $block $name]} {
      puts "eco: $mode: $name stays"
      continue
    }
    lassign [buffer_slacks $name] fast slow
    set load ""
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]; break }
    }
    take_out $block $name
    set after [worst_through [sta::find_pin $load] fast min]
    puts [format "eco: %s: %s out, hold through it %s ps at the fast corner and %s at the slow, then %s at %s" \
      $mode $name $fast $slow $after $load]
    lappend removed $name
  }
  foreach corner $::env(CORNERS) {
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
    puts [format "eco: %s: worst hold at %s %.1f ps after the removals (joined nets without parasitics)" $mode $corner $worst]
    if {$worst < 0} { error "eco: $mode: hold misses at $corner after the removals" }
  }
  set file [open $list_file w]
  puts $file [join $removed \n]
  close $file
  puts "eco: $mode: [llength $removed] hold buffers to take out, listed in $list_file"
} else {
  set file [open $list_file]
  set names [split [string trim [read $file]] \n]
  close $file
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set joined {}
  foreach name $names {
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} { error "eco: no instance $name" }
    lappend joined [take_out $block $name]
  }
  # The clock chain cells that the swap stage resized have their pins elsewhere now.
  set resized_file $::env(RESULTS_DIR)/7_macro_resized.txt
  set resized 0
  if {[file exists $resized_file]} {
    set file [open $resized_file]
    foreach name [split [string trim [read $file]] \n] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend joined [$iterm getNet] }
      }
      incr resized
    }
    close $file
  }
  foreach net [lsort -unique $joined] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_hold_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco: [llength $names] hold buffers taken out and their nets routed again, with the nets of $resized resized clock cells"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
