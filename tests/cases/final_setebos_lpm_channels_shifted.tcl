# u_pipe2 moved 4 um west, widening the channel to u_pipe3 to 12.75 um
set pipe [[ord::get_db_block] findInst u_pipe2]
lassign [$pipe getLocation] x y
$pipe setPlacementStatus PLACED
$pipe setLocation [expr {$x - 4000}] $y
