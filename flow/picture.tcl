# Revelstoke-EIS: a PNG of a saved layout (openroad draws it; the place-and-route tool draws nothing).
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
# Inputs (environment): EIS_DEF (the layout), EIS_PNG (the picture), and optional EIS_PNG_WIDTH
# (pixels) and EIS_PNG_AREA ({x0 y0 x1 y1} in microns, for a detail). The supply nets and the
# taps are hidden so that the cells show.
source flow/setup.tcl
read_lef $eis_tech_lef
foreach f $eis_cell_lefs { read_lef $f }
foreach f $eis_macro_lefs { read_lef $f }
read_def $::env(EIS_DEF)
set args [list -width 1600]
if {[info exists ::env(EIS_PNG_WIDTH)]} { set args [list -width $::env(EIS_PNG_WIDTH)] }
if {[info exists ::env(EIS_PNG_AREA)]} { lappend args -area $::env(EIS_PNG_AREA) }
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend args -display_option $option
}
save_image {*}$args $::env(EIS_PNG)
