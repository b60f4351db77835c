# Revelstoke-EIS placement (place and route), on the floorplan with its power grid and scan flops.
#
#   1. port buffers (sign-off wants a buffer at each port that switches)
#   2. timing-driven global placement, with room for routes
#   3. scan chains stitched by location (flow/scan_stitch.tcl, sourced here)
#   4. electrical repair (slew, load, fan-out; scan_en gets its buffer tree here)
#   5. setup repair at the slow corner in functional mode (5% derates, 10% on the macros, 25 ps
#      setup uncertainty, from constraints/eis_func.sdc), then legal placement
#   6. checks and reports: legal placement, the power grid's connections, slack, worst paths,
#      failing ends, cells, and a trial global route for congestion
#
# Inputs (environment): EIS_IN (scan .odb), EIS_OUT (stage folder).

source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin place

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
set_thread_count 8
eis::load_stage $in SS

# Placement density: the cells take about a third of the room outside the macros and their
# halos (the placer's minimum feasible density read 0.34 on the first netlists). A target of 0.55,
# a little under the platform's 0.60, keeps each region below full, so that the clock tree, the hold
# buffers and the repairs find room near their loads.
set density 0.55

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $density

set scan_stitch_out $out
source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
pnr::repair_tie_fanout 1.0
detailed_placement
estimate_parasitics -placement
eis::report_stage $out place_repair_design

repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
eis::report_stage $out place

# Every cell on the grid: both supply nets connected from the rails to the M9 straps.
check_power_grid -net VDD -error_file $out/grid_VDD.rpt
check_power_grid -net VSS -error_file $out/grid_VSS.rpt

eis::save $out/place.odb $out/place.def

# Congestion on a trial global route (not saved with the placement): the routing resources and
# their use by layer, and the overflowed cells, if any, in place.congestion.rpt.
eis::report_to $out/place.grt.rpt global_route -verbose -allow_congestion \
    -congestion_report_file $out/place.congestion.rpt
eis::end
