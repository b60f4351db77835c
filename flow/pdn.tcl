source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin pdn

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
read_db $in

lassign [eis::core_box] cx0 cy0 cx1 cy1

# Bank group boxes
proc group_box {pattern} {
    set xs {}
    set ys {}
    foreach inst [eis::macros] {
        if {![regexp -- $pattern [$inst getName]]} continue
        set b [$inst getBBox]
        lappend xs [eis::um [$b xMin]] [eis::um [$b xMax]]
        lappend ys [eis::um [$b yMin]] [eis::um [$b yMax]]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set win_box [group_box {u_win_[ab][0-3]\W}]
set src_box [group_box {u_src_[ab][0-3]\W}]
set band_y0 [lindex $win_box 1]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

# M8 straps
set logic_h [expr {$band_y0 - $cy0}]
set n_low [expr {int(floor(($logic_h - 5.4) / 21.6)) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4 -number_of_straps $n_low
set off_high [expr {$band_y0 - $cy0 + 2.7}]
set n_high [expr {int(floor(($cy1 - $band_y0 - 2.7 - 3.2) / 10.8)) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $off_high -number_of_straps $n_high

# M9 straps
proc m9_span {x0 x1 pitch} {
    global cx0
    set off [expr {$x0 - $cx0 + 1.35}]
    set n [expr {int(floor(($x1 - $x0 - 1.35 - 3.2) / $pitch)) + 1}]
    if {$n < 1} return
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch -offset $off -number_of_straps $n
}
set wx0 [lindex $win_box 0]
set wx1 [lindex $win_box 2]
set sx0 [lindex $src_box 0]
set sx1 [lindex $src_box 2]
m9_span $cx0 $wx0 21.6
m9_span $wx0 $wx1 10.8
m9_span $wx1 $sx0 21.6
m9_span $sx0 $sx1 10.8
if {$cx1 - $sx1 > 5.0} { m9_span $sx1 $cx1 21.6 }

# Set the cut pitch between the wide straps to keep their cuts as far apart as the kit's rule deck
# asks (V6 spacing from M6 to M7, 0.114 um from M8 to M9).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
define_pdn_grid -macro -cells {fakeram_256x64 fakeram_256x128} -name macros \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# The vector table gets M7 straps of its own that join the M8 mesh directly. It is narrower (8.36 um)
# than the core's M7 pitch of 10.8 um, and without them its M6 straps reach the core grid through a
# single lengthened strap.
define_pdn_grid -macro -cells {fakeram7_256x32} -name narrow_macros \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid narrow_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow_macros -layers {M7 M8}

pdngen -failed_via_report $out/pdn_failed_vias.rpt

# BUMP MAP
set bump_pitch 25.0
set pad 16.0
set straps [dict create VDD {} VSS {}]
foreach net [[eis::block] getNets] {
    if {![$net isSpecial] || [$net getName] ni {VDD VSS}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps [$net getName] [list [eis::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [eis::um [$box yMin]] [eis::um [$box yMax]]]
        }
    }
}
lassign [eis::die_box] dx0 dy0 dx1 dy1
set cols [expr {int(floor(($dx1 - $dx0 - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($dy1 - $dy0 - $pad) / $bump_pitch)) + 1}]
set mx [expr {$dx0 + ($dx1 - $dx0 - ($cols - 1) * $bump_pitch) / 2.0}]
set my [expr {$dy0 + ($dy1 - $dy0 - ($rows - 1) * $bump_pitch) / 2.0}]
set table [open $out/bumps.tsv w]
puts $table "# Bump map of eis_top (generated by flow/pdn.tcl): pad centre in um from the die's lower-left corner."
puts $table "bump\tnet\tx_um\ty_um\tover"
set sources [dict create VDD {} VSS {}]
set n 0
for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $cols} {incr c} {
        set net [expr {($r + $c) % 2 ? "VSS" : "VDD"}]
        set x [expr {$mx + $c * $bump_pitch}]
        set y [expr {$my + $r * $bump_pitch}]
        set under {}
        set nearest {}
        foreach st [dict get $straps $net] {
            lassign $st sx sy0 sy1
            if {$y < $sy0 || $y > $sy1} continue
            if {abs($sx - $x) <= $pad / 2} { lappend under $sx }
            if {$nearest eq "" || abs($sx - $x) < abs($nearest - $x)} { set nearest $sx }
        }
        if {![llength $under]} {
            set x $nearest
            set under [list $nearest]
        }
        set over [expr {$y >= $band_y0 ? ($x >= $wx0 && $x <= $wx1 ? "window group" : ($x >= $sx0 && $x <= $sx1 ? "cache group" : "north band")) : "south band (logic)"}]
        incr n
        puts $table [format "B%02d\t%s\t%.2f\t%.2f\t%s" $n $net $x $y $over]
        foreach sx $under {
            foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $sx [expr {$y + $dy}]]
            }
        }
    }
}
close $table
set fh [open $out/power_sources.toml w]
puts $fh "# Generated (make pdn power-sources): IR feed points on M9 straps under $n bump pads, in um."
puts $fh "\[power\]"
foreach net {VDD VSS} {
    puts $fh "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $fh
eis::msg "bump map: $n pads ($rows rows of $cols, [format %.0f $bump_pitch] um), [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

eis::save $out/pdn.odb $out/pdn.def
eis::end
