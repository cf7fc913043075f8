# CLOCK GATES
# The gates go to the tree's own Vt. An RVT gate is three times slower at the slow corner than
# at the fast one, so a gated branch balanced at one corner would miss at the other.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $inst swapMaster $gate_master }
}

# MACRO CLOCK PINS
# The store macros and the partitions leave the clock net while the tree is built, so that the
# builder balances the top's registers alone. The post-tree hook feeds them from the port, each
# against its own target.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm [expr {[$master getName] eq "lpm_pipe" ? "clk_core" : "clk"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$inst getName] has no clock net" }
  lappend macro_clock_pins $pin
  $pin disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins left off the tree"

# WEST COLUMN ROOT
# The west column's clock sinks hang on a root buffer of their own at the head of the channel
# between the store column and u_pipe0. The tree builder otherwise joined the column to buffers
# in the channel east of u_pipe0, and global routing took those nets round the partition on M2,
# 150 to 200 ps late.
set block [ord::get_db_block]
set pipe_west inf
set pipe_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpm_pipe"} continue
  set box [$inst getBBox]
  set pipe_west [expr {min($pipe_west, [$box xMin])}]
  set pipe_top [expr {max($pipe_top, [$box yMax])}]
}
set root_net [[$block findBTerm clk_core] getNet]
set west_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_west_root]
$west_root setLocation [expr {$pipe_west - 8640}] [expr {$pipe_top + 1080}]
$west_root setPlacementStatus PLACED
set west_net [odb::dbNet_create $block clk_core_west]
$west_net setSigType CLOCK
[$west_root findITerm Y] connect $west_net
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x >= $pipe_west} continue
  $iterm disconnect
  $iterm connect $west_net
  incr moved
}
[$west_root findITerm A] connect $root_net
puts "cts: $moved clock sinks of the west column moved to clk_west_root"

# EAST ROOTS
# The core registers and clock gates over the partitions, most of them the broadcast taps in
# the north strip, hang on one root buffer for each partition, placed in the strip over its
# centre. With a single tree along the strip, the builder balanced the taps' clock gates
# against a register tree that it had delayed to match the west column, and left the taps'
# ungated registers 120 ps behind their gated neighbours.
set pipes [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpm_pipe"} continue
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}]]
set east_nets {}
set index 0
foreach pair $pipes {
  set centre [lindex $pair 0]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_east_root_$index]
  $root setLocation $centre [expr {$pipe_top + 1080}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_east_$index]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  lappend east_nets [list $centre $net]
  [$root findITerm A] connect $root_net
  incr index
}
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
  if {[string match clk_*_root* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $pipe_west} continue
  set nearest [lindex [lsort -real -index 0 [lmap entry $east_nets {
    list [expr {abs($x - [lindex $entry 0])}] [lindex $entry 1]
  }]] 0 1]
  $iterm disconnect
  $iterm connect $nearest
  incr moved
}
puts "cts: $moved clock sinks over the partitions moved to [llength $east_nets] east roots"

