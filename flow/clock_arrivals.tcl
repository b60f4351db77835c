# Revelstoke-EIS clock arrivals (place and route): the early and late arrival of core_clk and apb_pclk at
# every clock sink (register and SRAM clock pins) of a saved stage, at one corner, in one session
# (one corner loaded at a time, as sign-off times them). flow/clock_report.py reads the files.
#
# Inputs (environment):
#   EIS_IN       the stage's .odb (clock tree built)
#   EIS_CORNER   SS, TT or FF (the cells' Liberty; the SRAMs have one view, derated in the SDC)
#   EIS_RC       placement (estimated from the placement, clock wires on M5's values),
#                global (estimated from the global routes in the database) or
#                extract (extracted from the routed wires with the platform's rules)
#   EIS_FILE     the arrivals file to write
# The file has one line a sink: corner clock group pin early_ps late_ps (flow/lib/backend.tcl).

source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin clock_arrivals

set in [eis::env EIS_IN]
set corner [eis::env EIS_CORNER]
set rc [eis::env EIS_RC]
set file [eis::env EIS_FILE]
if {$corner ni {SS TT FF}} { error "clock_arrivals: EIS_CORNER is $corner, not SS, TT or FF" }
set_thread_count 4
eis::load_stage $in $corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
switch -- $rc {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extract {
        # Layout faults (metal of two nets touching) are counted by the routing stage's checks.
        pnr::extract $eis_platform/rcx_patterns.rules
    }
    default { error "clock_arrivals: EIS_RC is $rc, not placement, global or extract" }
}
file mkdir [file dirname $file]
set n [backend::write_arrivals $file {core_clk apb_pclk} "" $corner]
eis::msg "$n clock sinks written to $file ($corner, parasitics: $rc)"
eis::end
