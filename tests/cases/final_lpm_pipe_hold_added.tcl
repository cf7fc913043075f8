# A buffer named as the resizer names its hold buffers at the scan input of
# 400 flops, as a hold repair on the chains would leave them
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm SI]
  set net [$input getNet]
  $input disconnect
  set hold [odb::dbInst_create $block $buffer hold_added_$count]
  set delayed [odb::dbNet_create $block hold_added_net_$count]
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $delayed
  $input connect $delayed
  if {[incr count] == 400} break
}
