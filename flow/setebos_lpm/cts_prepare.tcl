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
