# Revelstoke-EIS hand-off views (place and route): the timing view of one corner, and at the slow corner also
# the LEF abstract and the constraints as read on the final layout. One session a corner: with
# several corners loaded, a view can take another corner's clock-to-output (the fast view the slow
# one), which would hide hold at the top.
#
# The timing view is written from the functional constraints without their set_driving_cell lines
# (EIS_SDC, made by flow/views.mk): write_timing_model counts a driving cell of the clock port into
# every arc. The clock trees are propagated and the port budgets count from the registers' mean
# arrival (::clock_tree_built), with the parasitics of the hand-off SPEF.
#
# Inputs (environment): EIS_IN (final .odb), EIS_SPEF (its SPEF), EIS_SDC (functional constraints
# without driving cells), EIS_CORNER (SS, TT or FF), EIS_OUT (the views folder).
# Outputs: EIS_OUT/eis_top_<corner>.lib; at SS also eis_top.lef and eis_top_func_flat.sdc.

source flow/setup.tcl
source flow/lib/eis.tcl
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
