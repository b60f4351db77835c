source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
source flow/lib/macro_paths.tcl
# The early and late arrival of core_clk and apb_pclk at every clock sink of a saved stage, at one
# corner (EIS_CORNER) a session, as sign-off times them; one line a sink, for flow/clock_report.py.
# At SS and FF also the worst one-cycle paths at the SRAM macros by group (EIS_PATHS): setup at SS,
# hold at FF and at SS, where the macros' lead is the largest, each at both sign-off levels (eis,
# 888 ps; eis_1250, 800 ps), with each level's functional constraints. The arrivals are timed once,
# with the layout's functional constraints: the levels' constraints differ only in core_clk's period
# and in the bounds of the crossings and resets, which move no clock arrival.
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
# EIS_RC: estimated from the placement or the global routes, or extracted from the routed wires.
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
set checks [dict get {SS {setup hold} TT {} FF {hold}} $corner]
if {[llength $checks]} {
    set paths [eis::env EIS_PATHS]
    set n [macro_paths::write $paths $corner $checks]
    set levels [dict keys $macro_paths::levels]
    eis::msg "$n macro path lines written to $paths ($corner: [join $checks {, }]; levels [join $levels {, }])"
}
eis::end
