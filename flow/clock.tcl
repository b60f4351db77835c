source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin clock

set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]

# Clock cell flavour (EIS_CLOCK_VT)
set vt [expr {[info exists ::env(EIS_CLOCK_VT)] && $::env(EIS_CLOCK_VT) ne "" ? $::env(EIS_CLOCK_VT) : "SL"}]
set_thread_count $::eis_threads
eis::load_scenes $in

set trunk_cell [backend::cell BUFx16f $vt]
set branch_cell [backend::cell BUFx16f $vt]
set gate_cell [backend::cell ICGx4 $vt]
set sram_cell [backend::cell BUFx16f $vt]
set cluster_radius 20.0
set branch_step 200.0
set tree_cells [list [backend::cell BUFx12f $vt]]

# Lead pad cell and limits
set delay_cell [backend::cell BUFx2 SL]
set trunk_step 90.0
set lead_min 30.0
set lead_max 50.0

# Level L sizes, rising drive
set gate_sizes [lmap c {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} { backend::cell $c $vt }]
set free_sizes [lmap c {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f} { backend::cell $c $vt }]

# Free groups from the stitch
set free_groups_file [file join [file dirname $in] free_groups.txt]

set block [eis::block]
set core_net [backend::port_net core_clk]

# CLOCK SINKS
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets [$core_net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        lappend gate_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set classes [backend::gate_classes]
set gates [dict get $classes macro]
set reg_gates {}
set apb_gates {}
set apb_port_net [backend::port_net apb_pclk]
foreach gate [dict get $classes register] {
    set clk_net [[[backend::inst $gate] findITerm CLK] getNet]
    if {$clk_net eq $apb_port_net} { lappend apb_gates $gate } else { lappend reg_gates $gate }
}
set on_port [lsort [lmap p $gate_pins { get_full_name [$p instance] }]]
# Drop the database's escapes before the comparison, because the timer's names leave the brackets
# bare.
if {$on_port ne [lsort [string map {\\ ""} [concat $gates $reg_gates]]]} {
    error "clock: the clock gates on core_clk's net ($on_port) are not the macro gates and the register gates of core_clk ([concat $gates $reg_gates]); apb_pclk's: $apb_gates"
}
set apb_gated_nets [lmap gate $apb_gates { eis::pin_net $gate/GCLK }]
if {![llength $gates]} { error "clock: no clock gate reaches an SRAM clock pin" }
eis::msg "core_clk: [llength $register_pins] free register clock pins, [llength $gates] macro gates and [llength $reg_gates] register gates on the port's net; [llength $apb_gates] register gates on apb_pclk's"

# LEVEL L
set level_cells {}
set gated_nets {}
foreach gate $reg_gates {
    set sinks [dict get [backend::gate_reach $gate] registers]
    lassign [backend::iterms_centre $sinks] gx gy
    set inst [backend::inst $gate]
    $inst setLocation [eis::dbu $gx] [eis::dbu $gy]
    backend::size_gate $gate [lindex $gate_sizes end-1]
    lappend gated_nets [eis::pin_net $gate/GCLK]
    dict set level_cells $gate [list gate [llength $sinks]]
}
set free_iterms {}
foreach p $register_pins {
    set inst [backend::inst [get_full_name [$p instance]]]
    lappend free_iterms [$inst findITerm [get_property $p lib_pin_name]]
}
set free_nets {}
foreach cluster [backend::free_clusters $free_iterms $free_groups_file] {
    set pins [lmap iterm $cluster { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set b [backend::name_of [insert_buffer -buffer_cell [lindex $free_sizes end-1] -load_pins $pins \
        -location [backend::iterms_centre $cluster] -buffer_name clk_free -net_name clk_free]]
    lappend free_nets [eis::pin_net $b/Y]
    dict set level_cells $b [list free [llength $cluster]]
}
set level_pins {}
set gated_count 0
dict for {c v} $level_cells {
    lassign $v kind count
    if {$kind eq "gate"} {
        lappend level_pins [get_pins $c/CLK]
        incr gated_count $count
    } else {
        lappend level_pins [get_pins $c/A]
    }
}
eis::msg "level L: [llength $reg_gates] register gates over $gated_count registers, [llength $free_nets] free buffers over [llength $free_iterms] registers"

# ROOT AND TRUNK
set root [eis::sink_centre core_clk]
lassign $root rx ry
lassign [eis::port_centre core_clk] px py
lassign [eis::core_box] cx0 cy0 cx1 cy1
set y0 [expr {$cy0 + 2.0}]
set length [expr {abs($rx - $px) + abs($ry - $y0)}]
set n [expr {max(2, int(ceil($length / $trunk_step)))}]
set points {}
for {set i 1} {$i <= $n} {incr i} {
    set d [expr {$length * $i / double($n)}]
    if {$d <= abs($rx - $px)} {
        lappend points [list [expr {$px + ($rx > $px ? $d : -$d)}] $y0]
    } else {
        lappend points [list $rx [expr {$y0 + ($d - abs($rx - $px))}]]
    }
}
eis::msg [format "trunk from the pin at (%.1f, %.1f) to the root at (%.1f, %.1f): %.0f um, %d buffers" $px $py $rx $ry $length $n]

# Root buffer
set root_buf [backend::name_of [insert_buffer -buffer_cell $trunk_cell -load_pins $level_pins \
    -location $root -buffer_name clk_root -net_name clk_root]]
set root_net [eis::pin_net $root_buf/Y]

# Trunk buffers, root to pin
set trunk [list $root_buf]
foreach pt [lreverse [lrange $points 0 end-1]] {
    set b [backend::name_of [insert_buffer -buffer_cell $trunk_cell -net [$core_net getName] \
        -location $pt -buffer_name clk_trunk -net_name clk_trunk]]
    set trunk [linsert $trunk 0 $b]
}
set trunk_nets [list [$core_net getName]]
foreach b [lrange $trunk 0 end-1] { lappend trunk_nets [eis::pin_net $b/Y] }

# The trunk rule uses 0.16 um, the next width of the kit's M6 and M7 width table, because the router
# draws an unlisted width (0.064 um) at the least width without the rule's spacing. The
# SRAM branches take no rule, because wide wire turns at the macro pin edges break RECTONLY.
create_ndr -name EIS_CLK_TRUNK -width {M6:M7 0.16} -spacing {M6:M7 0.144}
foreach net $trunk_nets {
    assign_ndr -ndr EIS_CLK_TRUNK -net $net
    pnr::net_layers $net M6-M7
}

# SRAM BRANCHES
set branch_heads {}
set branch_bufs {}
set branch_nets {}
foreach gate $gates {
    # SRAM pin clusters
    set clusters [backend::pin_clusters [backend::gate_sinks $gate] $cluster_radius]
    # Gate at the nearest cluster
    set near ""
    set best 1e9
    foreach cluster $clusters {
        lassign [backend::iterms_centre $cluster] x y
        set d [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$d < $best} { set best $d; set near [list $x $y] }
    }
    lassign $near gx gy
    set inst [backend::inst $gate]
    $inst setLocation [eis::dbu $gx] [eis::dbu $gy]
    backend::size_gate $gate $gate_cell
    set chain [backend::buffer_chain [get_pins $gate/CLK] $root $near $branch_cell $branch_step clk_macro]
    lappend branch_bufs {*}$chain
    dict set branch_heads $gate [lindex $chain 0]
    foreach b $chain { lappend branch_nets [eis::pin_net $b/Y] }
    # One driver per cluster
    foreach cluster $clusters {
        set pins [lmap iterm $cluster { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        set drv [backend::name_of [insert_buffer -buffer_cell $sram_cell -load_pins $pins \
            -location [backend::iterms_centre $cluster] -buffer_name clk_sram -net_name clk_sram]]
        lappend branch_bufs $drv
    }
    eis::msg [format "clock gate %s (%s) at (%.1f, %.1f): %d branch buffers from the root, %d SRAM clusters" \
        $gate [[$inst getMaster] getName] $gx $gy [llength $chain] [llength $clusters]]
}

# Clear the rule on the branch nets, because a buffer put in before a load can pass its net's rule
# on to the new net.
foreach net $branch_nets {
    [$block findNet $net] setNonDefaultRule NULL
    pnr::net_layers $net M6-M7
}

set fh [open $out/trunk.rpt w]
puts $fh "# core_clk trunk (generated by flow/clock.tcl): buffer, cell, place in um, net it drives."
foreach b $trunk {
    lassign [backend::inst_centre [backend::inst $b]] x y
    puts $fh [format "%-24s %-22s %7.1f %7.1f %s" $b [[[backend::inst $b] getMaster] getName] $x $y [eis::pin_net $b/Y]]
}
foreach b $branch_bufs {
    lassign [backend::inst_centre [backend::inst $b]] x y
    puts $fh [format "%-24s %-22s %7.1f %7.1f %s (macro branch)" $b [[[backend::inst $b] getMaster] getName] $x $y [eis::pin_net $b/Y]]
}
close $fh

# CLOCK TREES
set apb_net [[backend::port_net apb_pclk] getName]
# Trees below level L first
pnr::clock_trees [concat $gated_nets $free_nets $apb_gated_nets] $tree_cells [lindex $tree_cells end]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEVEL L SIZING
set size_tolerance 3.0
set gate_delays {}
foreach gate $reg_gates {
    set delays {}
    foreach cell $gate_sizes {
        backend::size_gate $gate $cell
        lappend delays [backend::clock_cell_delay $gate CLK GCLK core_clk ss]
    }
    set least [tcl::mathfunc::min {*}$delays]
    foreach cell $gate_sizes d $delays {
        if {$d <= $least + $size_tolerance} { backend::size_gate $gate $cell; lappend gate_delays $d; break }
    }
}
set gate_delay [expr {[llength $gate_delays] ? [tcl::mathop::+ {*}$gate_delays] / double([llength $gate_delays]) : 0.0}]
dict for {c v} $level_cells {
    if {[lindex $v 0] ne "free"} continue
    set best ""
    set best_off 1e9
    foreach cell $free_sizes {
        backend::size_gate $c $cell
        set off [expr {abs([backend::clock_cell_delay $c A Y core_clk ss] - $gate_delay)}]
        if {$off < $best_off} { set best_off $off; set best $cell }
    }
    backend::size_gate $c $best
}

# Level L fixed, root tree
foreach c [dict keys $level_cells] { set_dont_touch [get_cells $c] }
pnr::clock_trees [list $root_net $apb_net] $tree_cells [lindex $tree_cells end]
eis::msg "clock nets marked: [backend::mark_clock_nets core_clk] of core_clk, [backend::mark_clock_nets apb_pclk] of apb_pclk"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# SRAM LEAD
set fh [open $out/clock_lead.rpt w]
puts $fh "# Lead of each clock gate's SRAMs over the core_clk registers' mean mid arrival at SS, ps (generated by flow/clock.tcl)."
puts $fh "# round gate srams mean_arrival lead"
for {set round 0} {$round < 10} {incr round} {
    set leads [backend::gate_leads core_clk $gates ss]
    set padded 0
    foreach gate $gates {
        lassign [dict get $leads $gate] count mean lead
        puts $fh [format "%d %-18s %d %7.1f %6.1f" $round $gate $count $mean $lead]
        if {$lead > $lead_max} {
            set head [dict get $branch_heads $gate]
            set pad [backend::name_of [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head/A] \
                -location [backend::inst_centre [backend::inst $head]] -buffer_name clk_lead -net_name clk_lead]]
            dict set branch_heads $gate $pad
            lappend branch_bufs $pad
            incr padded
        }
    }
    puts $fh [format "%d registers %d %7.1f" $round [lindex [dict get $leads ""] 1] [lindex [dict get $leads ""] 0]]
    if {!$padded} break
    backend::mark_clock_nets core_clk
    detailed_placement
    estimate_parasitics -placement
}
close $fh

# Keep trunk and branches
foreach b [concat $trunk $branch_bufs [dict keys $level_cells]] { set_dont_touch [get_cells $b] }

detailed_placement

# TIMING REPAIR

# Read the constraints again with ::clock_tree_built set, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
eis::read_func_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eis::report_stage $out clock_before_repair
repair_timing -setup
eis::with_delay_cells { repair_timing -hold -hold_margin 5 }
detailed_placement
check_placement
estimate_parasitics -placement
eis::report_stage $out clock

# scan_en tree check
set tree [backend::fanout_tree scan_en]
set scan_flops 0
foreach inst [[eis::block] getInsts] {
    # Spare flops have SE tied
    if {[eis::kept_idle [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set fh [open $out/scan_en_tree.rpt w]
puts $fh "# scan_en buffer tree (generated by flow/clock.tcl)"
dict for {k v} $tree { puts $fh "$k $v" }
puts $fh "scan_flops $scan_flops"
close $fh
set se_pins [expr {[dict exists $tree pins SE] ? [dict get $tree pins SE] : 0}]
set all_gates [expr {[llength $gates] + [llength $reg_gates] + [llength $apb_gates]}]
if {$se_pins != $scan_flops + $all_gates} {
    error "clock: scan_en reaches $se_pins SE pins through its tree, expected [expr {$scan_flops + $all_gates}] (scan flops, macro gates and register gates)"
}
if {[dict get $tree largest_fanout] > 64} {
    error "clock: a net of the scan_en tree drives [dict get $tree largest_fanout] pins (at most 64)"
}
eis::msg "scan_en tree: [dict get $tree buffers] buffers in [dict get $tree levels] levels, largest fanout [dict get $tree largest_fanout], [dict get $tree loads] loads"
set fh [open $out/clock_lead.rpt a]
set leads [backend::gate_leads core_clk $gates ss]
foreach gate $gates {
    lassign [dict get $leads $gate] count mean lead
    puts $fh [format "final %-18s %d %7.1f %6.1f" $gate $count $mean $lead]
}
puts $fh [format "final registers %d %7.1f" [lindex [dict get $leads ""] 1] [lindex [dict get $leads ""] 0]]
close $fh

# LEVEL L REPORT
set fh [open $out/gates.rpt w]
puts $fh "# Level L of core_clk's register tree (generated by flow/clock.tcl): register gates and free buffers."
puts $fh "# Times at SS in ps (propagated clock, derates included, mid of early and late): delay of the cell;"
puts $fh "# mean, least and largest arrival at its registers' clock pins."
puts $fh [format "# %-5s %-44s %-22s %7s %7s %5s %-28s %6s %7s %7s %7s" kind cell master x y regs net delay mean least largest]
set means {gate {} free {}}
foreach c [lsort [dict keys $level_cells]] {
    lassign [dict get $level_cells $c] kind count
    set inst [backend::inst $c]
    lassign [backend::inst_centre $inst] x y
    if {$kind eq "gate"} {
        set out_pin GCLK
        set in_pin CLK
        set iterms [dict get [backend::gate_reach $c] registers]
    } else {
        set out_pin Y
        set in_pin A
        set iterms {}
        set todo [list [[$inst findITerm Y] getNet]]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            foreach it [$net getITerms] {
                if {![$it isInputSignal]} continue
                set m [[$it getInst] getMaster]
                if {[string match BUF* [$m getName]] || [string match INV* [$m getName]]} {
                    lappend todo [[[$it getInst] findITerm Y] getNet]
                } else {
                    lappend iterms $it
                }
            }
        }
    }
    lassign [backend::iterm_arrivals $iterms core_clk ss] mean least largest
    dict lappend means $kind $mean
    puts $fh [format "%-7s %-44s %-22s %7.1f %7.1f %5d %-28s %6.1f %7.1f %7.1f %7.1f" $kind $c [[$inst getMaster] getName] $x $y \
        [llength $iterms] [eis::pin_net $c/$out_pin] [backend::clock_cell_delay $c $in_pin $out_pin core_clk ss] $mean $least $largest]
}
set all_means [concat [dict get $means gate] [dict get $means free]]
set gm [expr {[llength [dict get $means gate]] ? [tcl::mathop::+ {*}[dict get $means gate]] / double([llength [dict get $means gate]]) : 0.0}]
set fm [expr {[llength [dict get $means free]] ? [tcl::mathop::+ {*}[dict get $means free]] / double([llength [dict get $means free]]) : 0.0}]
set spread [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}]
puts $fh [format "branches: %d gated, %d free; mean of the gated branches' means %.1f ps, of the free %.1f ps; spread of the branches' means %.1f ps" \
    [llength [dict get $means gate]] [llength [dict get $means free]] $gm $fm $spread]
close $fh
eis::msg [format "level L: gated branches' mean %.1f ps, free %.1f ps, spread of the branches' means %.1f ps at SS" $gm $fm $spread]
eis::report_to $out/clock.skew.rpt report_clock_skew
eis::save $out/clock.odb $out/clock.def
eis::end
