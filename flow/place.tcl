source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin place

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
set_thread_count $::eis_threads
eis::load_stage $in SS

# Keep the revision ties and their nets before any repair, which could otherwise merge, copy or move
# them.
source flow/spares.tcl
spares::keep_revision_ties

# A density of 0.55, a little under the platform's 0.60, leaves room near the loads for the clock
# tree, the hold buffers and the repairs.
set density 0.55

# Port buffers and global placement
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $density

# Scan stitch
set scan_stitch_out $out
source flow/scan_stitch.tcl

# Electrical repair
estimate_parasitics -placement
repair_design
pnr::repair_tie_fanout 1.0
detailed_placement

# Insert the spares only after the scan stitch and the tie repair, to keep them out of those steps'
# clean-ups.
spares::insert $out
estimate_parasitics -placement
eis::report_stage $out place_repair_design

# Setup repair
repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
eis::report_stage $out place

# Power grid check
check_power_grid -net VDD -error_file $out/grid_VDD.rpt
check_power_grid -net VSS -error_file $out/grid_VSS.rpt

eis::save $out/place.odb $out/place.def

# Congestion on a trial route
eis::report_to $out/place.grt.rpt global_route -verbose -allow_congestion \
    -congestion_report_file $out/place.congestion.rpt
eis::end
