source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# PARASITICS
# Cuts get the platform's resistance and M8 and M9 the extraction rules', as in the final
# report. The kit has one set of rules, so both corners read the same SPEF.
set corners $::env(CORNERS)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
source $::env(BLOCK_DIR)/final_report.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $corners { read_spef -corner $corner $spef }

# CONSTRAINTS
# The functional mode with its own case analysis, as sign-off reads it. Capture and BIST
# time the same paths. The SDC comes after the wires, as in sign-off: its port budgets count
# from the register that is nearest the mean clock arrival when it is read. Read before the
# extraction, it picked one that the extracted tree clocks 14.5 ps early at FF, and hold from
# the lookup inputs read that much worse than sign-off (key3_handle[14] -9.2 against +5.3 ps
# on run T13's layout with sign-off's parasitics).
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {corner path_delay {to ""}} {
  if {$to eq ""} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -to $to -group_path_count 8]
  }
  if {![llength $paths]} { return inf }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc worst_through {corner path_delay inst} {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {![llength $pins]} { return inf }
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -through $pins -group_path_count 8]
  if {![llength $paths]} { return inf }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# The worst of an endpoint's paths, which may come from several clocks
proc worst_path {check corner name} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -to [endpoint_object $name] -group_path_count 8] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  return [get_ports $name]
}

proc report_worst {title} {
  puts "eco: $title"
  foreach corner $::corners {
    report_checks -path_delay min -corner $corner -group_path_count 2 -digits 1
    report_checks -path_delay max -corner $corner -group_path_count 2 -digits 1
    puts [format "eco: %s %s worst hold %.1f ps, worst setup %.1f ps" $title $corner \
      [worst_slack $corner min] [worst_slack $corner max]]
  }
}

# Same cell in the next threshold flavour, faster or slower, or "" if there is none. The
# flavours share one layout apart from the implant, so the routing stays as it is.
proc flavour {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return "" }
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  return $stem[lindex $order $index]
}

report_worst "before"

# MACRO CLOCK LEAD
# The clock chains are set before the threshold swaps, so that the swaps see the clocks as
# they stay. Run T19 trimmed u_pipe0 27 ps earlier after its swaps, and left 12 lookup inputs
# up to 6.4 ps short of setup that the swaps had not seen.
set swaps {}
# Sizes and flavours of the store macros' clock chains (flow/lib/macro_clock.tcl). Run T17's
# stores came 52.5 and 29.0 ps ahead at SS and 27.3 and 15.0 at FF: whole BUFx4 steps in LVT
# scale with the corner more than the register tree does. The first cell of each chain keeps
# its size, so the long feed from the west root is not routed again. The nets of the other
# resized cells are routed with the hold buffers, and the flavours trimmed once more on the
# routed result.
source $::env(FLOW_LIB_DIR)/macro_clock.tcl
set resized {}
dict for {name change} [macro_clock::trim [ord::get_db_block] store_clock_root [macro_clock::register_means clk_core] 1] {
  lassign $change master size_changed
  dict set swaps $name $master
  if {$size_changed} { lappend resized $name }
}

# PARTITION CLOCKS
# A partition's port registers sit their own latency behind its clock pin, as its ECO stage
# measured it on the routed and extracted partition, and they must be clocked within 20 ps of
# the top's register mean. Flat timing of run T18 found those of u_pipe0 and u_pipe3 up to
# 23.6 ps early at SS, where the tree step had put them within 11.2 ps. Their chains are set
# as the stores' are, with the window narrowed by the port registers' own spread.
source $::env(BLOCK_DIR)/clock_build.tcl
set pipe_target [partition_clock_target $::env(PIPE_CLOCK_REPORT) {slow fast}]
dict for {name change} [macro_clock::trim [ord::get_db_block] pipe_clock_root [macro_clock::register_means clk_core] 1 \
    $pipe_target] {
  lassign $change master size_changed
  dict set swaps $name $master
  if {$size_changed} { lappend resized $name }
}
# SWAPS
# A path under its margin gets one cell at a time in another flavour: slower for hold at the
# fast corner, faster for setup at the slow one. Only combinational cells are taken, and a swap
# stays only while every path through the cell keeps its margin on the other side. Paths are
# found again after each swap, since a swap invalidates those found before it.
set db [ord::get_db]
set margin 5.0
set rejected {}
foreach {check corner other_check other_corner direction} {
  min fast max slow slower
  max slow min fast faster
} {
  for {set round 0} {$round < 50} {incr round} {
    set progress 0
    set endpoints [lmap path [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
                                -group_path_count 200 -endpoint_path_count 1] {
      get_full_name [get_property $path endpoint]
    }]
    foreach name $endpoints {
      set path [worst_path $check $corner $name]
      if {$path eq ""} continue
      set before [get_property $path slack]
      if {$before >= $margin} continue
      # Hold from an input port is the port's budget. With the SDC read before the wires,
      # this stage read it about 13 ps worse than sign-off (run T11: -8.1 ps here, +5.5 ps in
      # sign-off at key3_handle[14]; see CONSTRAINTS), and swapping the lookup inputs'
      # buffers slower for it cost their setup in flat timing (run T12: 279 of 280 hold
      # swaps, three inputs 1.2 ps short). Flat timing reads setup into a partition up to
      # 23 ps worse than the views, so such paths stay left to sign-off.
      if {$check eq "min" && [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
        continue
      }
      set candidate ""
      foreach point [lreverse [get_property $path points]] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[string match ICG* [$master getName]] || [$inst getName] in $rejected} continue
        if {[flavour [$master getName] $direction] eq ""} continue
        set candidate $inst
        break
      }
      # A scan hop is a bare wire from one flop's output to the next one's scan input, with no
      # cell to swap: its launching flop goes slower instead (run T15: -0.07 ps at FF in
      # sign-off from u_broadcast.send_addr[2] to u_engine.u_gather.match_leaf[21]).
      if {$candidate eq "" && $check eq "min" && [get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
        set db_pin [sta::sta_to_db_pin [get_property $path startpoint]]
        if {$db_pin ne "NULL"} {
          set inst [$db_pin getInst]
          set master [$inst getMaster]
          if {![$master isBlock] && [$inst getName] ni $rejected && [flavour [$master getName] $direction] ne ""} {
            set candidate $inst
          }
        }
      }
      if {$candidate eq ""} continue
      set master [[$candidate getMaster] getName]
      set other_before [worst_through $other_corner $other_check $candidate]
      $candidate swapMaster [$db findMaster [flavour $master $direction]]
      set after [worst_slack $corner $check [endpoint_object $name]]
      set other_after [worst_through $other_corner $other_check $candidate]
      if {$after <= $before || $other_after < min($margin, $other_before)} {
        $candidate swapMaster [$db findMaster $master]
        lappend rejected [$candidate getName]
        puts [format "eco: %s kept as %s for %s at %s (%.1f to %.1f ps; other side %.1f to %.1f ps)" \
          [$candidate getName] $master $check $name $before $after $other_before $other_after]
      } else {
        dict set swaps [$candidate getName] [[$candidate getMaster] getName]
        puts [format "eco: %s %s to %s for %s at %s, %.1f to %.1f ps" [$candidate getName] $master \
          [[$candidate getMaster] getName] $check $name $before $after]
        set progress 1
      }
    }
    if {!$progress} break
  }
}
puts "eco: [dict size $swaps] cells swapped"

# SLEW
# Sign-off holds every pin to its Liberty limit at SS, 320 ps at a flop's data pin, and its
# extraction reads long nets' far ends a little slower than this one (run T15: 331.5 ps at
# u_broadcast.g_pipe[3].tap_data[44]'s D, at the end of a 400 um repeater chain). A signal pin
# within 5% of that limit gets its net's driver one flavour faster, kept only while the pin's
# slew falls and hold through the driver keeps the margin at the fast corner.
set slew_limit 304.0
set slew_swaps 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin $pin }
  }
  if {$worst < $slew_limit || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  set faster [flavour $master faster]
  if {[[$driver getMaster] isBlock] || [string match ICG* $master] || $faster eq ""} {
    puts [format "eco: %s at %.1f ps of slew, its driver %s has no faster flavour" [get_full_name $worst_pin] $worst $master]
    continue
  }
  set hold_before [worst_through fast min $driver]
  $driver swapMaster [$db findMaster $faster]
  set slew_after [get_property $worst_pin slew_max]
  set hold_after [worst_through fast min $driver]
  if {$slew_after >= $worst || $hold_after < min($margin, $hold_before)} {
    $driver swapMaster [$db findMaster $master]
    puts [format "eco: %s kept as %s for slew at %s (%.1f to %.1f ps; hold %.1f to %.1f ps)" [$driver getName] $master \
      [get_full_name $worst_pin] $worst $slew_after $hold_before $hold_after]
  } else {
    dict set swaps [$driver getName] $faster
    incr slew_swaps
    puts [format "eco: %s %s to %s for slew at %s, %.1f to %.1f ps" [$driver getName] $master $faster \
      [get_full_name $worst_pin] $worst $slew_after]
  }
}
puts "eco: $slew_swaps cells swapped for slew"

set file [open $::env(RESULTS_DIR)/7_macro_resized.txt w]
puts $file [join $resized \n]
close $file

report_worst "after"

# WRITE
# The swaps go into a fresh copy of the routed database, which is written in its place, since
# extraction re-encodes the wires in memory.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ECO_ODB)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  if {![[$routed_block findInst $name] swapMaster [$routed findMaster $master]]} { error "eco: $name did not take $master" }
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
