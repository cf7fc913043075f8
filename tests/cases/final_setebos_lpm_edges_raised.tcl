# The partition row raised 8 um, widening the south band to 14.48 um
foreach pipe [flow::macros lpm_pipe] {
  lassign [$pipe getLocation] x y
  $pipe setPlacementStatus PLACED
  $pipe setLocation $x [expr {$y + 8000}]
}
