source $::env(BLOCK_DIR)/clock_build.tcl

set block [ord::get_db_block]
set corners $::env(CORNERS)

# The macro clock pins that the pre-tree hook took off the clock net
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm [expr {[$master getName] eq "lpm_pipe" ? "clk_core" : "clk"}]]
  if {[$pin getNet] ne "NULL"} { error "[$inst getName] is already clocked" }
  lappend ::macro_clock_pins $pin
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::register_pins {}
foreach clock {clk_core clk_fabric tck} {
  dict set ::register_pins $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { dict lappend ::register_pins $clock $pin }
  }
}
set pipe_latency [partition_port_latency $::env(PIPE_CLOCK_REPORT) $corners]

# LONG LEAVES
set added [split_long_leaves [concat {*}[dict values $::register_pins]] 60.0 40.0]
puts "cts: $added leaf buffers added where a leaf net spread too far"

# PARTITIONS AND STORE MACROS
set pipe_pins {}
set store_pins {}
foreach pin $::macro_clock_pins {
  if {[[[$pin getInst] getMaster] getName] eq "lpm_pipe"} {
    lappend pipe_pins $pin
  } else {
    lappend store_pins $pin
  }
}
feed_macros pipe_clock $pipe_pins
# The stores tap the west column's root, so that their feed and the column's registers share
# the trunk along the north strip and keep their lead at both corners.
feed_macros store_clock $store_pins [[$block findInst clk_west_root] findITerm A]
proc sta_pin {pin} { return [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] }

# TREE INSERTION
# A partition's port registers sit its own insertion delay behind its clock pin, and they must
# be clocked with the top's registers. The shortest feed of the partitions plus that delay sets
# the target, and every leaf of the register tree that comes earlier is delayed up to it, which
# also takes out the builder's skew.
set means [arrivals $corners clk_core]
set targets {}
foreach corner $corners {
  set earliest [tcl::mathfunc::max {*}[lmap pin $pipe_pins { flow::clock_arrival [sta_pin $pin] $corner }]]
  dict set targets $corner [expr {max([dict get $means $corner], $earliest + [dict get $pipe_latency $corner])}]
}
# The west root and the four east roots are first delayed as a whole, each with one chain at
# its input, up to the target or to the latest root's mean, which the leaves can only follow.
set root_sinks {}
foreach pin [dict get $::register_pins clk_core] {
  set root [clock_root $pin clk_*_root*]
  if {$root ne ""} { dict lappend root_sinks $root $pin }
}
foreach root [dict keys $root_sinks] {
  dict for {corner time} [arrivals $corners [dict get $root_sinks $root]] {
    dict set targets $corner [expr {max([dict get $targets $corner], $time)}]
  }
}
foreach root [lsort [dict keys $root_sinks]] {
  lassign [delay_to_target [list [sta::find_pin $root/A]] [dict get $root_sinks $root] $targets $corners \
    ${root}_delay] count found
  puts [format "cts: %s %d registers, %d delay buffers, %.1f ps from the target at the slow corner" $root \
    [llength [dict get $root_sinks $root]] $count [expr {[dict get $found slow] - [dict get $targets slow]}]]
}
lassign [raise_leaves [leaf_nets [dict get $::register_pins clk_core]] $targets $corners 16] count step
set means [arrivals $corners clk_core]
puts [format "cts: %d leaf delay buffers of %.1f ps at the slow corner, register mean %.1f ps for a target of %.1f" \
  $count [dict get $step slow] [dict get $means slow] [dict get $targets slow]]

# Each partition then gets buffers at its pin up to the top's mean less its insertion delay.
set index 0
foreach pin $pipe_pins {
  set targets [dict map {corner mean} $means { expr {$mean - [dict get $pipe_latency $corner]} }]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  lassign [delay_to_target [list [sta::find_pin [$buffer getName]/A]] [list [sta_pin $pin]] $targets $corners \
    pipe_clock_delay_$index] count found
  puts [format "cts: %s port registers %+.1f ps from the mean at the slow corner, %+.1f at the fast" [[$pin getInst] getName] \
    [expr {[dict get $found slow] - [dict get $targets slow]}] [expr {[dict get $found fast] - [dict get $targets fast]}]]
  incr index
}

# The store macros come SRAM_CLOCK_LEAD ps ahead of the registers' mean, which covers their 50 ps
# hold.
set targets [dict map {corner mean} $means { expr {$mean - $::env(SRAM_CLOCK_LEAD)} }]
set index 0
foreach pin $store_pins {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  lassign [delay_to_target [list [sta::find_pin [$buffer getName]/A]] [list [sta_pin $pin]] $targets $corners \
    store_clock_delay_$index] count found
  puts [format "cts: %s %.1f ps ahead at the slow corner, %.1f at the fast" [[$pin getInst] getName] \
    [expr {[dict get $means slow] - [dict get $found slow]}] [expr {[dict get $means fast] - [dict get $found fast]}]]
  incr index
}
global_connect

# PORT BUDGETS ON THE TREE
# The SDC measures its port delays from the registers' mean arrival, so it is read again now that
# the tree is final.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper

# CLOCK-GATE ENABLES
# The hold margin plus 20 ps, since the repair at global route does not see these checks either
# (gate_enables.tcl); global route takes the enables again after its own repair.
source $::env(BLOCK_DIR)/gate_enables.tcl
flow::delay_gate_enables cts [expr {$::env(HOLD_SLACK_MARGIN) + 20}] 50.0 -placement

detailed_placement
check_placement -verbose

# CLOCK REPORT
top_clock_report $::env(REPORTS_DIR)/4_clock.rpt $corners $pipe_latency
puts [exec cat $::env(REPORTS_DIR)/4_clock.rpt]
