# Every cell that has an SLVT twin swapped to it, as a setup repair free to
# use SLVT would leave the block
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast]} continue
  set twin [$db findMaster $fast]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
