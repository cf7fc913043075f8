# u_pipe2 moved 6 um west, widening the channel to u_pipe3 from 6.59 um to 12.59 um
set pipe [[ord::get_db_block] findInst u_pipe2]
lassign [$pipe getLocation] x y
$pipe setPlacementStatus PLACED
$pipe setLocation [expr {$x - 6000}] $y
