source flow/setup.tcl
source flow/lib/eis.tcl
eis::begin floorplan

set netlist [eis::env EIS_NETLIST]
set out [eis::env EIS_OUT]

eis::read_lefs
eis::read_libs SS
read_verilog $netlist
link_design $eis_top
eis::read_func_constraints
eis::set_wire_values
eis::bar_cells

# OUTLINE
set target_util 0.52
set aspect 1.6
set flop_growth 0.0
# Registers count at the size of their scan twins, because the scan swap comes after the floorplan.
foreach inst [[eis::block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set flop_growth [expr {$flop_growth + [eis::um [expr {[$twin getWidth] - [[$inst getMaster] getWidth]}]] * [eis::um [$twin getHeight]]}]
    }
}
set cells [eis::cell_area]
set macros [eis::macro_area]
set core_area [expr {($cells + $flop_growth + $macros) / $target_util}]
set core_w [expr {sqrt($core_area * $aspect)}]
set core_h [expr {$core_w / $aspect}]

set site [eis::site $eis_site]
set site_w [eis::um [$site getWidth]]
set row_h [eis::um [$site getHeight]]

# Core to die margin
set margin [expr {8 * $row_h}]
set rows [expr {int(ceil($core_h / $row_h))}]
set sites [expr {int(ceil($core_w / $site_w))}]

# Held outline
# The chip reserves the outline of the block as handed off, 600 rows of 4,793 sites. A netlist whose
# own outline lies within two rows and eight sites of it keeps it, at a starting utilisation that
# stays within 0.5 points of 52%. A larger change needs a new outline and pin plan.
set held_rows 600
set held_sites 4793
if {abs($rows - $held_rows) > 2 || abs($sites - $held_sites) > 8} {
    error "floorplan: the netlist asks for $rows rows of $sites sites, too far from the held outline of $held_rows rows of $held_sites sites"
}
eis::msg "outline: the netlist asks for $rows rows of $sites sites; the held outline of $held_rows rows of $held_sites sites is kept"
set rows $held_rows
set sites $held_sites
initialize_floorplan -site $eis_site -rows $rows -sites $sites -core_space $margin
source $eis_platform/openRoad/make_tracks.tcl
pnr::align_tracks
set_routing_layers -signal $eis_signal_layers -clock $eis_clock_layers

lassign [eis::core_box] cx0 cy0 cx1 cy1
set core_w [expr {$cx1 - $cx0}]
set core_h [expr {$cy1 - $cy0}]
eis::msg [format "cells %.0f um2 (scan twins add %.0f), macros %.0f um2, core %.2f x %.2f um = %.0f um2, starting utilisation %.1f%%" \
    $cells $flop_growth $macros $core_w $core_h [expr {$core_w * $core_h}] \
    [expr {100.0 * ($cells + $flop_growth + $macros) / ($core_w * $core_h)}]]

# MACRO PLACEMENT
set blkq [eis::macro {u_blkq\W}]
set vec [eis::macro {u_vec\W}]
foreach s {a b} {
    foreach i {0 1 2 3} {
        set win($s$i) [eis::macro "u_win_$s$i\\W"]
        set src($s$i) [eis::macro "u_src_$s$i\\W"]
    }
}
lassign [eis::master_size [$win(a0) getMaster]] bank_w bank_h
lassign [eis::master_size [$blkq getMaster]] blkq_w blkq_h
lassign [eis::master_size [$vec getMaster]] vec_w vec_h

# North band widths
set blkq_channel 10.0
set axi_room 41.0
set group_w [expr {($core_w - $blkq_w - $blkq_channel - $axi_room) / 2.0}]
set channel [expr {($group_w - 4 * $bank_w) / 2.0}]
set channel [expr {floor($channel / $site_w) * $site_w}]
if {$channel < 8.0} { error "eis: bank channels of [format %.2f $channel] um are too narrow; the core is too small" }
set group_w [expr {4 * $bank_w + 2 * $channel}]
eis::msg [format "bank channels %.2f um, bank groups %.2f um wide" $channel $group_w]

# Bank rows
set row_gap 1.08
set band_top [expr {$cy1}]
# Lower the band one M4 track pitch at a time until the upper row fits. place_macro puts the macro
# pins on the M4 tracks, which can lift a macro past the north edge of the core.
set wx0 [expr {$cx0 + $blkq_w + $blkq_channel}]
set m4_step [eis::um [lindex [[[eis::block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]
while {1} {
    place_macro -macro_name [$win(a0) getName] -location [list $wx0 [expr {$band_top - $bank_h}]] -orientation MY
    set top [eis::um [[$win(a0) getBBox] yMax]]
    $win(a0) setPlacementStatus PLACED
    if {$top <= $cy1 + 1e-6} break
    set band_top [expr {$band_top - $m4_step}]
}
if {$band_top < $cy1} { eis::msg [format "north band top %.3f um, %.3f um below the core's edge (M4 tracks)" $band_top [expr {$cy1 - $band_top}]] }
set upper_y [expr {$band_top - $bank_h}]
set lower_y [expr {$upper_y - $row_gap - $bank_h}]
set band_bottom $lower_y

# Block queue
eis::place_fixed $blkq $cx0 [expr {$band_top - $blkq_h}] MY

# Window banks
set x $wx0
foreach {l r} {0 1 2 3} {
    eis::place_facing_pair $win(a$l) $win(a$r) $x $upper_y $channel
    set x [eis::place_facing_pair $win(b$l) $win(b$r) $x $lower_y $channel]
}
set wx1 $x

# Source cache banks
set sx0 [expr {$cx1 - $group_w}]
set x $sx0
foreach {l r} {0 1 2 3} {
    eis::place_facing_pair $src(a$l) $src(a$r) $x $upper_y $channel
    set x [eis::place_facing_pair $src(b$l) $src(b$r) $x $lower_y $channel]
}
set sx1 $x

# Vector table
set vx [expr {$wx1 - $vec_w}]
eis::place_fixed $vec $vx $cy0 MY

# TAP CELLS
set halo 2.0
tapcell -distance $eis_tap_distance -tapcell_master $eis_tap_cell -endcap_master $eis_tap_cell \
    -halo_width_x $halo -halo_width_y $halo
eis::fill_taps

# CHANNEL MOUTHS
set mouth_in 10.0
set channels [list [list [expr {$cx0 + $blkq_w}] [expr {$cx0 + $blkq_w + $blkq_channel}] "block queue channel"]]
foreach gx [list $wx0 $sx0] gname {window cache} {
    foreach k {0 1} {
        set c0 [expr {$gx + $k * (2 * $bank_w + $channel) + $bank_w}]
        lappend channels [list $c0 [expr {$c0 + $channel}] "$gname channel $k"]
    }
}
foreach ch $channels {
    lassign $ch c0 c1 why
    eis::soft_blockage $c0 $band_bottom $c1 [expr {$band_bottom + $mouth_in}] "mouth of the $why"
}

# PINS
lassign [eis::die_box] dx0 dy0 dx1 dy1

# AXI4 read master, north edge
eis::spread_pins [eis::ports {m_axi_*}] north [expr {$wx1 + 1.0}] [expr {$sx0 - 1.0}] {M5 M7}

# ISP stream, west edge
eis::spread_pins [eis::ports {s_isp_*}] west [expr {$cy0 + 12.0}] [expr {$band_bottom - 4.0}] {M4 M6}

# Encoder stream, east edge
eis::spread_pins [eis::ports {m_enc_*}] east [expr {$cy0 + 12.0}] [expr {$band_bottom - 4.0}] {M4 M6}

# Clock, southwest corner
place_pin -pin_name core_clk -layer M5 -location [list [expr {$cx0 + 1.0}] $dy0] -force_to_die_boundary
eis::msg "core_clk at the southwest corner"

# Reset, scan and APB pins
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$cx0 + 4.0}] $dy0] -force_to_die_boundary
eis::spread_pins [eis::ports {scan_*}] south [expr {$cx0 + 30.0}] [expr {$vx - 10.0}] {M5 M7}
eis::spread_pins [eis::ports {apb_*}] south [expr {$vx + $vec_w + 10.0}] [expr {$sx0 + 40.0}] {M5 M7}

eis::save $out/floorplan.odb $out/floorplan.def
report_design_area
eis::end
