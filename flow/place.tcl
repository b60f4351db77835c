source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin place

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
set_thread_count $::eis_threads
eis::load_stage $in SS

# Spare cells (flow/spares.tcl). The revision wrapper's ties are kept, with their nets, before any
# repair can merge, copy or move them.
source flow/spares.tcl
spares::keep_revision_ties

# Placement density: the cells take about a third of the room outside the macros and their
# halos (the placer's minimum feasible density read 0.34 on the first netlists). A target of 0.55,
# a little under the platform's 0.60, keeps each region below full, so that the clock tree, the hold
# buffers and the repairs find room near their loads.
set density 0.55

# A buffer at each port (sign-off wants one at each port that switches), then timing-driven global
# placement with room for routes.
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $density

# Scan chains stitched by location after the first global placement.
set scan_stitch_out $out
source flow/scan_stitch.tcl

# Electrical repair (slew, load, fan-out; scan_en gets its buffer tree here).
estimate_parasitics -placement
repair_design
pnr::repair_tie_fanout 1.0
detailed_placement

# Spare cells on free sites, in clusters on a grid and at the control units, each revision tie with
# its opposite tie beside it; after the stitch and the tie repair, whose clean-ups they must not meet.
spares::insert $out
estimate_parasitics -placement
eis::report_stage $out place_repair_design

# Setup repair at SS in functional mode (the layout's functional SDC, eis_func_sdc in flow/setup.tcl), then legal placement.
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
