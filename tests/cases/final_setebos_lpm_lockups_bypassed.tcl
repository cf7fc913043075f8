# The fabric-to-core lockup latch of chain 2 taken out
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_fabric_2]
set data [[$latch findITerm D] getNet]
set latched [[$latch findITerm Q] getNet]
foreach iterm [$latched getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
