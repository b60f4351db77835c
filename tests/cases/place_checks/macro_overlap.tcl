# Window bank a1 moved onto bank a0 (freed to move, then fixed again).
set a0 [eis::macro {u_win_a0\W}]
set a1 [eis::macro {u_win_a1\W}]
$a1 setPlacementStatus PLACED
$a1 setLocation {*}[$a0 getLocation]
$a1 setPlacementStatus FIRM
