# Every buffer upsized to BUFx16f, about 600 um2 more cell area
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [$db findMaster BUFx16f_ASAP7_75t_$vt]
  }
}
