# Window bank a1 moved west to 2 um from the pin edge of bank a0, into the channel between them.
set a0 [eis::macro {u_win_a0\W}]
set a1 [eis::macro {u_win_a1\W}]
$a1 setPlacementStatus PLACED
$a1 setLocation [expr {[[$a0 getBBox] xMax] + [eis::dbu 2.0]}] [lindex [$a1 getLocation] 1]
$a1 setPlacementStatus FIRM
