# The clock gates go to the tree's own Vt. An RVT gate is three times slower
# at the slow corner than at the fast one, so a gated branch balanced at one
# corner came 75 ps early at the other.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $inst swapMaster $gate_master }
}

# The fakeram clock pins leave the clock net while the tree is built, so that
# the builder balances the registers alone. The post-tree hook feeds them from
# the register tree's trunk.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { error "[$inst getName] has no clock net" }
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
