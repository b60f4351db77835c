source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin fix_timing

set in [eis::env EIS_IN]
set spef [eis::env EIS_SPEF]
set sdc [eis::env EIS_SDC]
set corner [eis::env EIS_CORNER]
set layout [eis::env EIS_LAYOUT]
set out [eis::env EIS_FILE]
if {$corner ni {SS FF}} { error "fix_timing: EIS_CORNER is $corner, not SS or FF" }
set_thread_count 4

# Parasitics are read before and after the SDC, as sign-off reads them.
eis::read_libs $corner
read_db $in
eis::set_wire_values
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set period [format %.0f [get_property [get_clocks core_clk] period]]

# Worst path slack in ps
proc path_slack {delay args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { error "fix_timing: no $delay path $args" }
    return [format %.1f [get_property $path slack]]
}

set fh [open $out w]
puts $fh [format "design\t%s\t%s\t%s\tsetup %.1f\thold %.1f" $layout $corner $period \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# FIX PATHS
# The fix's nets are found by the names that the fix gave them.
if {$layout eq "fixed"} {
    set cut [get_nets eco_frame_cut]
    foreach net [lsort -dictionary [lmap n [get_nets eco_record_min_inliers_*] { get_full_name $n }]] {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set gate [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        if {[llength $loads] != 1 || [llength $gate] != 1} { error "fix_timing: net $net has [llength $loads] loads and [llength $gate] drivers" }
        set d [get_full_name $loads]
        puts $fh [format "cut\t%s\t%s\t%s\tsetup %s\thold %s" $d $corner $period \
            [path_slack max -through $cut -to $loads] [path_slack min -through $cut -to $loads]]
        set inputs {}
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            set name [get_full_name [get_nets -of_objects $pin]]
            if {$name ne "eco_frame_cut" && $name ni $inputs} { lappend inputs $name }
        }
        foreach name $inputs {
            puts $fh [format "config\t%s\t%s\t%s\tsetup %s\thold %s" "$name to $d" $corner $period \
                [path_slack max -through [get_nets $name] -to $loads] [path_slack min -through [get_nets $name] -to $loads]]
        }
    }
    foreach tie [lsort [lmap c [get_cells spare_rev*] { get_full_name $c }]] {
        set pin [get_pins -of_objects [get_cells $tie] -filter "direction == output"]
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        # A tie's net is a constant, so no path may run through it.
        set paths [find_timing_paths -through $net -path_delay min_max]
        if {[llength $paths]} { error "fix_timing: [llength $paths] timed paths run through the tie net [get_full_name $net]" }
        puts $fh [format "version\t%s\t%s\t%s\tconstant\tconstant" "$tie net [get_full_name $net]" $corner $period]
    }
}
close $fh
eis::msg "fix_timing: $layout layout at $corner, $period ps: $out"
eis::end
