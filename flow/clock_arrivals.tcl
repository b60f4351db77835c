source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
source flow/lib/macro_paths.tcl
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
# Parasitics source (EIS_RC)
switch -- $rc {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extract {
        # Shorts counted by route checks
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
