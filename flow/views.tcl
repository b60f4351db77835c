source flow/setup.tcl
source flow/lib/eis.tcl
# The timing view of one corner, one session a corner (with several corners loaded a view can take
# another corner's clock-to-output); at SS also the LEF abstract and the constraints as read.
eis::begin views

set in [eis::env EIS_IN]
set spef [eis::env EIS_SPEF]
set sdc [eis::env EIS_SDC]
set corner [eis::env EIS_CORNER]
set out [eis::env EIS_OUT]
if {$corner ni {SS TT FF}} { error "views: EIS_CORNER is $corner, not SS, TT or FF" }
set_thread_count 4
file mkdir $out

eis::read_libs $corner
read_db $in
set ::clock_tree_built 1
# EIS_SDC lacks the set_driving_cell lines, which write_timing_model would count into every arc.
read_sdc $sdc
set_propagated_clock [all_clocks]
eis::set_wire_values
read_spef $spef

set name eis_top_$corner
write_timing_model -library_name $name -cell_name eis_top $out/$name.lib
eis::msg "timing view of corner $corner: $out/$name.lib"

if {$corner eq "SS"} {
    write_abstract_lef $out/eis_top.lef
    eis::msg "LEF abstract: $out/eis_top.lef"
    write_sdc -map_hpins $out/eis_top_func_flat.sdc
    eis::msg "functional constraints as read on the final layout: $out/eis_top_func_flat.sdc"
}
eis::end
