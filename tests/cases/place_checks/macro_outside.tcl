# Source cache bank a3 moved 5 um east, past the core's east edge.
set a3 [eis::macro {u_src_a3\W}]
lassign [$a3 getLocation] x y
$a3 setPlacementStatus PLACED
$a3 setLocation [expr {$x + [eis::dbu 5.0]}] $y
$a3 setPlacementStatus FIRM
