# Revelstoke-EIS routing (laypnr), on the clock stage's database.
#
#   1. timing set-up as after the tree: propagated clocks, constraints read again with
#      ::clock_tree_built set (port budgets from the registers' mean arrival), SS and FF scenes
#   2. layers: signals on M2 to M7 (M1 is the cells' own pin layer, reached only to enter pins),
#      clocks on M4 to M7; M8 and M9 carry only the power grid (requirements, targets). The clock
#      trunk and the SRAM branches keep M6 and M7 and their rule of double width and spacing
#      (flow/clock.tcl)
#   3. global route, timing repair on the global routes (setup at SS, hold at SS and FF), legal
#      placement and a second global route
#   4. antennas: checked (the ASAP7 technology LEF has no antenna rules, so the check counts none)
#      and repaired if any are found
#   5. detailed route, then timing repair on extracted parasitics with rerouting
#      (repair_routed_timing)
#   6. filler and decap cells in the gaps of the rows; metal fill on M2 to M7 by the project's
#      rules (flow/fill_asap7.json: the kit has no fill rules; shapes 0.1 um wide, 0.5 to 2 um
#      long, 0.1 um apart and 0.3 um from every other shape)
#   7. checks: placement, wiring (opens), the router's design rule check, antennas
#   8. saved (database, DEF, netlist) before extraction, which drops the router's patches; then
#      extraction and the stage's timing reports; the GDS from the DEF by KLayout (flow/gds.py)
#
# Inputs (environment): EIS_IN (clock stage .odb), EIS_OUT (stage folder); EIS_FINAL (optional): a
# folder that also gets the routed layout as eis_top.def and eis_top.gds (flow/flow.mk's route target).
# Outputs: route.odb, route.def, route.v, route.spef, route.gds, route.summary (eis::report_stage),
# route_clock.rpt (eis::clock_report), route.wire.rpt, route.checks and the routers' reports.
# EIS_ROUTE_UNTIL=global ends the stage after step 4 and saves route_global.odb (a check of
# routability, minutes rather than the hour of detailed routing).

source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin route

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
set until [expr {[info exists ::env(EIS_ROUTE_UNTIL)] ? $::env(EIS_ROUTE_UNTIL) : ""}]
set rules $eis_platform/rcx_patterns.rules
set_thread_count 8

# 1. Timing set-up
eis::load_scenes $in
set ::clock_tree_built 1
eis::read_func_constraints
set_propagated_clock [all_clocks]

# 2. Layers
set_routing_layers -signal $eis_signal_layers -clock $eis_clock_layers
set trunk [backend::trunk_nets]
foreach net $trunk { set_net_routing -layers M6-M7 [get_nets $net] }
eis::msg "clock trunk and SRAM branches kept on M6 and M7: [llength $trunk] nets"

# 3. Global route and repair on it
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
eis::report_stage $out route_global_before_repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 2
detailed_placement
check_placement
global_route -congestion_report_file $out/route_congestion2.rpt
estimate_parasitics -global_routing
eis::report_stage $out route_global

# 4. Antennas
set antennas [check_antennas -report_file $out/route_antenna_global.rpt]
eis::msg "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
    repair_antennas
    detailed_placement
    check_placement
}
if {$until eq "global"} {
    eis::save $out/route_global.odb $out/route_global.def
    eis::end
    return
}

# 5. Detailed route and repair on extracted parasitics
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# 6. Fillers and metal fill
filler_placement [backend::filler_cells]
global_connect
density_fill -rules flow/fill_asap7.json

# 7. Checks
check_placement
set opens [check_wiring]
drt::check_drc -output_file $out/route_check_drc.rpt
set markers [backend::count_markers $out/route_check_drc.rpt]
set antennas [check_antennas -report_file $out/route_antenna.rpt]
eis::msg "route: wiring faults $opens, design rule markers $markers, antenna violations $antennas"

# 8. Save, extract, report, stream
eis::save $out/route.odb $out/route.def
write_verilog -remove_cells [backend::physical_cells] $out/route.v
eis::report_to $out/route.wire.rpt report_wire_length -summary -global_route -detailed_route
# A fault of the layout (metal of two nets touching, RCX-0572) would make extraction keep nothing;
# it is allowed here so that the stage still reports timing, and the faults are counted by the
# design rule check above (route.checks), which sign-off's routing check does not pass.
extract_parasitics -for_timing -ext_model_file $rules -allow_connection_faults
write_spef $out/route.spef
eis::report_stage $out route
eis::clock_report $out/route_clock.rpt
set fh [open $out/route.checks w]
puts $fh "# route checks (generated by flow/route.tcl)"
puts $fh "wiring_faults $opens"
puts $fh "drc_markers $markers"
puts $fh "antenna_violations $antennas"
close $fh
backend::write_gds $out/route.def $out/route.gds
if {[info exists ::env(EIS_FINAL)] && $::env(EIS_FINAL) ne ""} {
    file mkdir $::env(EIS_FINAL)
    file copy -force $out/route.def $::env(EIS_FINAL)/eis_top.def
    file copy -force $out/route.gds $::env(EIS_FINAL)/eis_top.gds
    eis::msg "routed layout copied to $::env(EIS_FINAL)/eis_top.def and eis_top.gds"
}
eis::end
