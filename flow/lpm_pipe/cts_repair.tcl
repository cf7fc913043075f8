source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/clock_report.tcl

# PORT BUDGETS ON THE TREE
# The SDC measures its port delays from the registers' mean arrival, so it is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set corners {slow fast}

proc mean_arrival {pins corner} {
  return [flow::mean [lmap pin $pins { flow::clock_arrival $pin $corner }]]
}

# Buffers go in one by one right at a clock pin, each one where the previous
# one put its output, for as long as the next one is expected to bring the
# sinks' mean arrival nearer its target at the worse corner. A chain of the
# tree's own buffers follows the tree across corners.
proc delay_to_target {pin sinks targets corners name} {
  set location [flow::pin_location $pin]
  set now [dict map {corner target} $targets { mean_arrival $sinks $corner }]
  set step [dict map {corner target} $targets { expr {0.0} }]
  set count 0
  while {$count < 12} {
    set miss 0.0
    set next 0.0
    foreach corner $corners {
      set late [expr {[dict get $now $corner] - [dict get $targets $corner]}]
      set miss [expr {max($miss, abs($late))}]
      set next [expr {max($next, abs($late + ($count ? [dict get $step $corner] : 15.0)))}]
    }
    if {$next >= $miss} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location $location \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set pin [sta::find_pin [$buffer getName]/A]
    estimate_parasitics -placement
    set before $now
    set now [dict map {corner target} $targets { mean_arrival $sinks $corner }]
    set step [dict map {corner target} $targets { expr {[dict get $now $corner] - [dict get $before $corner]} }]
    incr count
  }
  return [list $count $now]
}

# CLOCK GATES
# The builder hangs the write buffer's two gates on its macro tree, and their
# registers then came 30 ps before the others. Buffers at each gate's clock
# pin bring them back to the registers' mean.
set means {}
foreach corner $corners { dict set means $corner [mean_clock_arrival clk_core $corner] }
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [flow::clock_sinks [[$inst findITerm GCLK] getNet]]
  lassign [delay_to_target [sta::find_pin [$inst getName]/CLK] $sinks $means $corners gate_clock_delay_$index] count found
  puts [format "cts: %s behind %d buffers, registers %+.1f ps from the mean at the slow corner, %+.1f at the fast" \
    [$inst getName] $count [expr {[dict get $found slow] - [dict get $means slow]}] \
    [expr {[dict get $found fast] - [dict get $means fast]}]]
  incr index
}

# MACRO CLOCKS
# The fakeram clock pins get a driver of their own at the clock port and a
# buffer at each pin, so that their wires do not load the register tree. More
# buffers at each pin then bring it to SRAM_CLOCK_LEAD ps ahead of the
# registers' mean, which covers the macros' 50 ps hold.
set port [$block findBTerm clk_core]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
set box [$port getBBox]
$driver setLocation {*}[flow::inside_core [list [$box xMin] [$box yMin]] $driver]
$driver setPlacementStatus PLACED
[$driver findITerm VDD] connect [$block findNet VDD]
[$driver findITerm VSS] connect [$block findNet VSS]
[$driver findITerm A] connect [$port getNet]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
[$driver findITerm Y] connect $sram_clock
foreach pin $::sram_clock_pins { $pin connect $sram_clock }
estimate_parasitics -placement
set index 0
foreach pin $::sram_clock_pins {
  set sta_pin [sta::find_pin [[$pin getInst] getName]/clk]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $sta_pin] -location [flow::pin_location $sta_pin] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}
estimate_parasitics -placement

foreach corner $corners { dict set means $corner [mean_clock_arrival clk_core $corner] }
set targets [dict map {corner mean} $means { expr {$mean - $::env(SRAM_CLOCK_LEAD)} }]
set index 0
foreach pin $::sram_clock_pins {
  set name [[$pin getInst] getName]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set input [sta::find_pin [$buffer getName]/A]
  set output [sta::find_pin $name/clk]
  lassign [delay_to_target $input [list $output] $targets $corners sram_clock_delay_$index] count found
  puts [format "cts: %s behind %d buffers, %.1f ps ahead at the slow corner, %.1f at the fast" $name [expr {$count + 1}] \
    [expr {[dict get $means slow] - [dict get $found slow]}] [expr {[dict get $means fast] - [dict get $found fast]}]]
  incr index
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK REPORT
flow::clock_report $::env(REPORTS_DIR)/4_clock.rpt $corners \
  [get_ports {key_valid key_addr[*] key_handle[*] nh_valid nh_index[*] nh_handle[*]}]
puts [exec cat $::env(REPORTS_DIR)/4_clock.rpt]
