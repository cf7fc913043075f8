foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps and other cells without signal pins have no Liberty view, so they are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# PARASITICS
# The top is not routed yet, so its wires are estimated from the global routes with the
# platform's layer resistance and capacitance.
source $::env(FLAT_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
