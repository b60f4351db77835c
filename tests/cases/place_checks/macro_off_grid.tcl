# The vector table moved 0.010 um north, off the M4 tracks that its pins sit on.
set vec [eis::macro {u_vec\W}]
lassign [$vec getLocation] x y
$vec setPlacementStatus PLACED
$vec setLocation $x [expr {$y + [eis::dbu 0.010]}]
$vec setPlacementStatus FIRM
