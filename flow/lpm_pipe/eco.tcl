source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# PARASITICS
# The tech LEF gives the cuts no resistance, so the extractor would take them
# as shorts. They get the platform's values (setRC.tcl, in ohms here), as in
# sign-off's extraction. The kit has one set of rules, so both corners read
# the same SPEF.
set corners $::env(CORNERS)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $corners { read_spef -corner $corner $spef }

# CONSTRAINTS
# The functional mode with its own case analysis, as sign-off reads it. The
# scan hops are timed for hold in every mode alike. The SDC comes after the
# wires, as in sign-off: its port budgets count from the register nearest the
# registers' mean arrival, and read before the wires it picked another one, so
# that run P9's port path key_handle[13] had 5 ps of setup here and missed by
# 0.43 ps in sign-off.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc worst_through {corner path_delay inst} {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {![llength $pins]} { return inf }
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -through $pins -group_path_count 8]
  if {![llength $paths]} { return inf }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc flavour {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return "" }
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  return $stem[lindex $order $index]
}

proc worst_slack_at {corner path_delay} {
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] 0]
  return [get_property $path slack]
}

proc report_worst {title} {
  puts "eco: $title"
  foreach corner $::corners {
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay max -corner $corner -group_path_count 1 -digits 1
    puts [format "eco: %s %s worst hold %.1f ps, worst setup %.1f ps" $title $corner \
      [worst_slack_at $corner min] [worst_slack_at $corner max]]
  }
}

report_worst "before"

# HOLD ENDPOINTS
# A scan hop is a bare wire from one flop to the next. The margin covers the
# pin capacitance by which the swapped flops change their nets.
set margin 5.0
set scan_inputs {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      puts [format "eco: %s at %s has %.1f ps of hold, not a scan input, left alone" $name $corner [get_property $path slack]]
      continue
    }
    if {$name ni $scan_inputs} { lappend scan_inputs $name }
  }
}
puts "eco: [llength $scan_inputs] scan inputs under $margin ps of hold"
# With nothing to mend the routed database is written unchanged, so that the
# stage still gives the eco variant that the views and sign-off read.
if {[llength $scan_inputs] == 0} {
  puts "eco: no scan input under $margin ps of hold; the routed database is kept as it is"
}

# LAUNCHING FLOPS TO RVT
# A delay cell at each scan input needs new wires, and an incremental route of
# this database from a fresh session rerouted every net and crashed. The
# launching flop goes from LVT to RVT instead. Both flavours share one layout
# apart from the implant, so the routing stays as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
set swaps {}
foreach name $scan_inputs {
  set driver [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    error "eco: $name is driven by [$driver getName] ($master), which has no slower flavour"
  }
  if {[$driver getName] in $swapped} continue
  if {![$driver swapMaster [$db findMaster $slower]]} { error "eco: [$driver getName] did not take $slower" }
  puts "eco: [$driver getName] $master to $slower for $name"
  lappend swapped [$driver getName]
  dict set swaps [$driver getName] $slower
}

# SETUP ON THE PORT PATHS
# The lookup inputs reach their first registers through hold buffers, with little setup to
# spare, and sign-off's extraction reads them up to 2.5 ps slower than this one. A hold buffer
# on a path under the margin goes from RVT to LVT, and stays so only while the path's
# endpoint keeps its hold margin at the fast corner.
set setup_margin 5.0
set rejected {}
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  return [get_ports $name]
}
for {set round 0} {$round < 100} {incr round} {
  set progress 0
  # Paths are found again after each swap, since a swap invalidates those found before it.
  set endpoints [lmap path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $endpoints {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [endpoint_object $name]] 0]
    if {[get_property $path slack] >= $setup_margin} continue
    set candidate ""
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set inst_name [$inst getName]
      if {$inst_name in $swapped || $inst_name in $rejected} continue
      if {[regexp {^BUF.*_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} continue
    set master [[$candidate getMaster] getName]
    regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster
    $candidate swapMaster [$db findMaster $faster]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to [endpoint_object $name]] 0] slack]
    if {$hold < $margin} {
      $candidate swapMaster [$db findMaster $master]
      lappend rejected [$candidate getName]
      puts [format "eco: %s kept as %s, hold at %s would fall to %.1f ps" [$candidate getName] $master $name $hold]
    } else {
      puts [format "eco: %s %s to %s for setup at %s" [$candidate getName] $master $faster $name]
      lappend swapped [$candidate getName]
      dict set swaps [$candidate getName] $faster
      set progress 1
    }
  }
  if {!$progress} break
}

# SLEW
# Sign-off holds every pin to its Liberty limit, 320 ps at a flop's pins, at every corner. Run
# P9's scan enable leaves reached 332 ps at SS and 352 ps at FF at the candidate registers'
# SE pins. A pin within 5% of the limit at either corner gets its net's driver one flavour
# faster, kept only while the pin's slew falls and hold through the driver keeps its margin
# at the fast corner.
set slew_limit 304.0
set slew_swaps 0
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

# MACRO CLOCK LEAD
# Sizes and flavours of the fakerams' clock chains (flow/lib/macro_clock.tcl). In run P7,
# g_first[3] and g_seed[1] could not reach the window at both corners with the first cell of
# their chain at its size, since most of their delay is the long wire from sram_clock_root. Such
# a chain may resize that cell too, and sram_clock is then routed again. The nets of a resized
# cell are routed again in the hold-recovery stage, and the flavours trimmed once more on the
# routed result.
source $::env(FLOW_LIB_DIR)/macro_clock.tcl
set resized {}
dict for {name change} [macro_clock::trim $block sram_clock_root [macro_clock::register_means clk_core] 2] {
  lassign $change master size_changed
  dict set swaps $name $master
  if {$size_changed} { lappend resized $name }
}
set file [open $::env(RESULTS_DIR)/7_macro_resized.txt w]
puts $file [join $resized \n]
close $file

report_worst "after"
foreach corner $corners {
  if {[worst_slack_at $corner min] < 0 || [worst_slack_at $corner max] < 0} {
    error "eco: timing at $corner misses after the swap"
  }
}

# WRITE
# Extraction re-encodes the wires in memory, and KLayout then drops short
# segments of them from the GDS. The swaps go into a fresh copy of the routed
# database, which is written in its place.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ECO_ODB)
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  if {![[$routed_block findInst $name] swapMaster [$routed findMaster $master]]} { error "eco: $name did not take $master" }
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
