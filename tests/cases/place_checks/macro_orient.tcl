# Window bank a0 mirrored about the x axis (MX) in place: its pins turn to the west edge, upside down.
set a0 [eis::macro {u_win_a0\W}]
set loc [$a0 getLocation]
$a0 setPlacementStatus PLACED
$a0 setOrient MX
$a0 setLocation {*}$loc
$a0 setPlacementStatus FIRM
