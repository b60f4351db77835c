# A piece of VDD on M3 in the logic band, joined to nothing: a part of the net cut off from its pins.
set vdd [[eis::block] findNet VDD]
set wire [odb::dbSWire_create $vdd ROUTED]
lassign [eis::core_box] x0 y0 x1 y1
set x [eis::dbu [expr {$x0 + 60.0}]]
set y [eis::dbu [expr {$y0 + 30.0}]]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M3] $x $y [expr {$x + 72}] [expr {$y + 2000}] STRIPE
