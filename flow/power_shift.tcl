source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin power_shift

set in [eis::env EIS_IN]
set spef [eis::env EIS_SPEF]
set corner [eis::env EIS_CORNER]
set activity [eis::env EIS_ACTIVITY]
set file [eis::env EIS_FILE]
if {$corner ni {SS TT FF}} { error "power_shift: EIS_CORNER is $corner, not SS, TT or FF" }
set_thread_count 4

eis::read_libs $corner
read_db $in
set ::clock_tree_built 1
read_sdc constraints/eis_shift.sdc
set_propagated_clock [all_clocks]
eis::set_wire_values
read_spef $spef

foreach clock {core_clk apb_pclk} {
    set period [get_property [get_clocks $clock] period]
    if {abs($period - 10000.0) > 0.5} { error "power_shift: $clock period $period ps in shift mode, not 10000" }
}
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
file mkdir [file dirname $file]
set text [eis::report_to $file report_power]
# Total line of the report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "power_shift: no Total line in the power report"
}
eis::msg [format "shift mode at %s, activity %s: total %.3f mW (internal %.3f, switching %.3f, leakage %.3f; report in %s)" \
    $corner $activity [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $file]
eis::end
