# The lockup latch of chain 4 taken out, its last flop driving the port buffer
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_4]
set data [[$latch findITerm D] getNet]
set latched [[$latch findITerm Q] getNet]
foreach iterm [$latched getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
