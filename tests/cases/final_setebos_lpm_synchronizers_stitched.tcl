# The first stage of a core-side synchronizer made a scan flop and stitched in
# as the last flop of chain 0's core segment, ahead of its lockup latch
set db [ord::get_db]
set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
  if {[string match *_sync.meta* [$inst getName]] && [clock_port [$inst findITerm CLK]] eq "clk_core"} {
    set stage $inst
    break
  }
}
set name [$stage getName]
set nets [dict create]
foreach pin {CLK D QN} { dict set nets $pin [[$stage findITerm $pin] getNet] }
odb::dbInst_destroy $stage
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
[$flop findITerm SE] connect [[$block findBTerm scan_enable] getNet]

set latch [$block findInst scan_lockup_core_0]
set tail [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
[$flop findITerm SI] connect $tail
[$latch findITerm D] connect [dict get $nets QN]
