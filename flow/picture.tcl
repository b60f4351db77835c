source flow/setup.tcl
read_lef $eis_tech_lef
foreach f $eis_cell_lefs { read_lef $f }
foreach f $eis_macro_lefs { read_lef $f }
read_def $::env(EIS_DEF)
set args [list -width 1600]
if {[info exists ::env(EIS_PNG_WIDTH)]} { set args [list -width $::env(EIS_PNG_WIDTH)] }
# Detail area (EIS_PNG_AREA)
if {[info exists ::env(EIS_PNG_AREA)]} { lappend args -area $::env(EIS_PNG_AREA) }
# Supply nets hidden
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend args -display_option $option
}
save_image {*}$args $::env(EIS_PNG)
