# HOLD-BUFFER RECOVERY
# The partition's hold buffers came to 10.006% of its cell area in run P5, over the 10% limit.
# Hold repair adds whole buffers, so an internal path often ends some 25 ps over its margin at
# the fast corner. This stage takes out such buffers where the path keeps its margin without
# them, and routes the joined nets again. It runs in two sessions on the swapped database:
#   pick    extracts the wires as sign-off does, takes buffers out one at a time with the
#           timing brought up to date after each, and writes the names it took out;
#   remove  takes the same buffers out of a fresh copy (extraction would re-encode its wires),
#           routes the joined nets, fills the gaps and writes the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/7_hold_removed.txt

# A buffer drives only flop data pins, away from the ports, and every hold path through it
# keeps this much at the fast corner after it goes: about 13 ps of buffer delay comes off
# 25 ps, and flat timing reads hold inside a block a few picoseconds worse than the block alone.
set margin 10.0        ;# ps at the fast corner, before the buffer's delay comes off
set buffer_fast 15.0   ;# ps, a BUFx2 at the fast corner with its wire, rounded up
set buffer_slow 28.0   ;# ps, at the slow corner
set limit 40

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
  unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
  # As in the swap stage: the cuts get the platform's resistances, and both corners read one SPEF.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_hold.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

  proc worst_through {pin corner} {
    set paths [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
  }
  proc buffer_slacks {name} {
    set pin [sta::find_pin $name/Y]
    return [list [worst_through $pin fast] [worst_through $pin slow]]
  }
  proc eligible {block inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} { return 0 }
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "D"} { return 0 }
    }
    return 1
  }

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![eligible $block $inst]} continue
    lassign [buffer_slacks [$inst getName]] fast slow
    if {$fast eq "" || $slow eq ""} continue
    if {$fast >= $margin + $buffer_fast && $slow >= $margin + $buffer_slow} {
      lappend candidates [list $fast $slow [$inst getName]]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "eco: [llength $candidates] hold buffers with [expr {$margin + $buffer_fast}] ps at the fast corner"

  set removed {}
  foreach candidate $candidates {
    if {[llength $removed] >= $limit} break
    set name [lindex $candidate 2]
    # Timing is read again, since an earlier removal may sit on the same path.
    lassign [buffer_slacks $name] fast slow
    if {$fast eq "" || $fast < $margin + $buffer_fast || $slow < $margin + $buffer_slow} continue
    set load ""
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { set load [$iterm getInst]; break }
    }
    take_out $block $name
    set after [worst_through [sta::find_pin [$load getName]/D] fast]
    puts [format "eco: %s out, hold through it %.1f ps at the fast corner and %.1f at the slow, then %.1f at %s/D" \
      $name $fast $slow $after [$load getName]]
    lappend removed $name
  }
  foreach corner $::env(CORNERS) {
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
    puts [format "eco: worst hold at %s %.1f ps after the removals (joined nets without parasitics)" $corner $worst]
    if {$worst < 0} { error "eco: hold misses at $corner after the removals" }
  }
  set file [open $list_file w]
  puts $file [join $removed \n]
  close $file
  puts "eco: [llength $removed] hold buffers to take out, listed in $list_file"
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
  foreach net [lsort -unique $joined] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_hold_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco: [llength $names] hold buffers taken out and their nets routed again"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
