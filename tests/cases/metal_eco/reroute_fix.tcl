# A fix that needs no spare (the metal-only ECO stage's test on a layout without spares): five short
# signal nets nearest the core's centre whose wires lie on the fix's layers alone are destroyed and
# routed again, with every other net held. Read by flow/metal_eco.tcl (step edit) through make
# metal-eco METAL_ECO_FIX=tests/cases/metal_eco/reroute_fix.tcl.
lassign [eis::core_box] x0 y0 x1 y1
set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
set picked 0
foreach item [fix::low_nets $centre 8.0] {
    fix::reroute [lindex $item 0]
    if {[incr picked] == 5} break
}
