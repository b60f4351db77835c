source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
set step [eis::env EIS_STEP]
if {$step ni {edit route finish}} { error "metal_eco: EIS_STEP $step is none of edit, route, finish" }
eis::begin metal_eco_$step
set out [eis::env EIS_OUT]
set_thread_count $::eis_threads

# Fix layers, M1-M3 by default. Signals use M1 only to enter pins, so the fix's wires lie on M2 or
# above.
set fix_layers [expr {[info exists ::env(EIS_FIX_LAYERS)] && $::env(EIS_FIX_LAYERS) ne "" ? $::env(EIS_FIX_LAYERS) : "M1-M3"}]
if {![regexp {^M(\d)-M(\d)$} $fix_layers -> fix_low fix_high] || $fix_low > $fix_high} {
    error "metal_eco: EIS_FIX_LAYERS $fix_layers is not LOW-HIGH such as M1-M3"
}
set route_low M[expr {max(2, $fix_low)}]
set route_high M$fix_high
if {$fix_high < 2} { error "metal_eco: the fix's layers $fix_layers hold no signal routing layer" }
# Refuse fix layers below those of the spares' tie nets, because taking a spare's pin off its tie net
# would then change a kept mask.
if {[info exists ::eis_fix_layers] && [regexp {^M(\d)-M(\d)$} $::eis_fix_layers -> tie_low tie_high] && $tie_high > $fix_high} {
    error "metal_eco: the spares' tie nets may lie up to M$tie_high (eis_fix_layers $::eis_fix_layers), above the fix's layers $fix_layers"
}

# FIX PROCEDURES
namespace eval fix {
    variable touched [dict create]
    variable edits 0
}

# Instance pin by name
proc fix::iterm {name} {
    set k [string last / $name]
    if {$k < 1} { error "fix: $name is not INSTANCE/PIN" }
    set inst [backend::inst [string range $name 0 [expr {$k - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$k + 1}] end]]
    if {$iterm in {NULL ""}} { error "fix: no pin $name" }
    return $iterm
}

# Net by name
proc fix::net {name} {
    set net [[eis::block] findNet $name]
    if {$net in {NULL ""}} { error "fix: no net $name" }
    return $net
}

# Net on a pin
proc fix::net_of {pin} {
    set net [[fix::iterm $pin] getNet]
    return [expr {$net in {NULL ""} ? "" : [$net getName]}]
}

# Pin names of a net
proc fix::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc fix::driver {name} {
    foreach it [[fix::net $name] getITerms] {
        if {[$it isOutputSignal]} { return [fix::pin_name $it] }
    }
    foreach bt [[fix::net $name] getBTerms] {
        if {[$bt getIoType] eq "INPUT"} { return "PIN/[$bt getName]" }
    }
    return ""
}
proc fix::sinks {name} {
    set found {}
    foreach it [[fix::net $name] getITerms] {
        if {[$it isInputSignal]} { lappend found [fix::pin_name $it] }
    }
    return $found
}

# Instance centre in um
proc fix::centre {inst} {
    return [backend::inst_centre [backend::inst $inst]]
}

# Spare name pattern
proc fix::spare_pattern {} {
    return [expr {[info exists ::eis_spare_pattern] ? $::eis_spare_pattern : "spare_*"}]
}

# Nearest spares of a master
proc fix::spares {master_pattern at} {
    lassign $at x y
    set found {}
    foreach inst [[eis::block] getInsts] {
        if {![string match [fix::spare_pattern] [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![string match $master_pattern $master]} continue
        lassign [backend::inst_centre $inst] cx cy
        lappend found [list [$inst getName] $master [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    return [lsort -real -index 2 $found]
}

# Layers of a routed net
proc fix::wire_layers {name} {
    set wire [[fix::net $name] getWire]
    if {$wire in {NULL ""}} { return {} }
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set layers [dict create]
    while 1 {
        set op [$dec next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$dec getTechVia]
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set via [$dec getVia]
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                              $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
            dict set layers [[$dec getLayer] getName] 1
        }
    }
    return [lsort -dictionary [dict keys $layers]]
}

# Net on fix layers only
proc fix::on_fix_layers {name} {
    global fix_high
    foreach layer [fix::wire_layers $name] {
        if {[regexp {^M(\d)$} $layer -> k] && $k > $fix_high} { return 0 }
        if {[regexp {^V(\d)$} $layer -> k] && $k >= $fix_high} { return 0 }
    }
    return 1
}

# Routed length in um
proc fix::wire_length {name} {
    set wire [[fix::net $name] getWire]
    if {$wire in {NULL ""}} { return 0.0 }
    return [eis::um [$wire getLength]]
}

# Setup slack at a pin
proc fix::slack {pin} {
    set s [get_property [get_pins $pin] slack_max]
    if {$s eq "" || ![string is double $s]} { error "fix: no setup slack at $pin" }
    return [expr {$s * 1.0}]
}

# Short nets on fix layers
proc fix::low_nets {at max_um} {
    lassign $at x y
    set found {}
    foreach net [[eis::block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[string match [fix::spare_pattern] $name] || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] < 2} continue
        set len [fix::wire_length $name]
        if {$len <= 0 || $len > $max_um} continue
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver [$it getInst] }
        }
        if {$driver eq ""} continue
        lassign [backend::inst_centre $driver] cx cy
        lappend found [list $name $len [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    set found [lsort -real -index 2 $found]
    set result {}
    foreach item $found {
        if {[fix::on_fix_layers [lindex $item 0]]} { lappend result $item }
        if {[llength $result] >= 50} break
    }
    return $result
}

# Touched nets, routed again
proc fix::touch {name} {
    variable touched
    fix::net $name
    dict set touched $name 1
}
proc fix::reroute {name} {
    variable edits
    fix::touch $name
    incr edits
    eis::msg "metal_eco: edit: net $name routed again ([format %.3f [fix::wire_length $name]] um on [join [fix::wire_layers $name] {, }])"
}
# Edit with dont_touch lifted
proc fix::unkept {edit inst net} {
    set kept_inst [$inst isDoNotTouch]
    set kept_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    {*}$edit
    $inst setDoNotTouch $kept_inst
    $net setDoNotTouch $kept_net
}
proc fix::disconnect {pin} {
    variable edits
    set iterm [fix::iterm $pin]
    set net [$iterm getNet]
    if {$net in {NULL ""}} { error "fix: $pin is on no net" }
    fix::touch [$net getName]
    fix::unkept [list $iterm disconnect] [$iterm getInst] $net
    incr edits
    eis::msg "metal_eco: edit: $pin leaves net [$net getName]"
}
proc fix::connect {pin name} {
    variable edits
    set iterm [fix::iterm $pin]
    if {[$iterm getNet] ni {NULL ""}} { error "fix: $pin is still on net [[$iterm getNet] getName]" }
    set net [fix::net $name]
    fix::unkept [list $iterm connect $net] [$iterm getInst] $net
    fix::touch $name
    incr edits
    eis::msg "metal_eco: edit: $pin joins net $name"
}
# Move a pin
proc fix::move {pin name} {
    fix::disconnect $pin
    fix::connect $pin $name
}
# New net for a spare
proc fix::new_net {name} {
    variable edits
    if {[[eis::block] findNet $name] ni {NULL ""}} { error "fix: net $name exists" }
    odb::dbNet_create [eis::block] $name
    fix::touch $name
    incr edits
    eis::msg "metal_eco: edit: new net $name"
}

# STEP EDIT
if {$step eq "edit"} {
    set in [eis::env EIS_IN]
    set fix_file [eis::env EIS_FIX]
    # Timing for slack queries
    eis::load_stage $in SS
    set ::clock_tree_built 1
    eis::read_func_constraints
    set_propagated_clock [all_clocks]
    pnr::extract $eis_platform/rcx_patterns.rules
    set_routing_layers -signal $eis_signal_layers -clock $eis_clock_layers
    foreach net [backend::trunk_nets] { pnr::net_layers $net M6-M7 }

    # Fill off the fix layers
    set removed 0
    foreach fill [[eis::block] getFills] {
        if {[regexp {^M(\d)$} [[$fill getTechLayer] getName] -> k] && $k >= $fix_low && $k <= $fix_high} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    eis::msg "metal_eco: metal fill shapes taken off $fix_layers: $removed"

    global_route -start_incremental
    source $fix_file
    set touched [lsort [dict keys $fix::touched]]
    if {![llength $touched]} { error "metal_eco: the fix $fix_file touches no net" }
    # Every touched net is unrouted in full, so none may have wire on a kept layer.
    foreach name $touched {
        if {![fix::on_fix_layers $name]} {
            error "metal_eco: touched net $name has wire on [join [fix::wire_layers $name] {, }], beyond the fix's layers $fix_layers"
        }
    }
    set fh [open $out/touched.txt w]
    puts $fh "# Nets that the fix $fix_file touches, routed again on $fix_layers (generated by flow/metal_eco.tcl)."
    foreach name $touched {
        set net [fix::net $name]
        # Fix layers for incremental route
        backend::unroute $net
        pnr::net_layers $name $route_low-$route_high
        puts $fh $name
    }
    close $fh
    eis::report_to $out/edit.grt.rpt global_route -end_incremental -verbose
    eis::msg "metal_eco: $fix::edits edits, [llength $touched] touched nets: [join $touched {, }]"
    write_def $out/patched.def
    eis::end
}

# STEP ROUTE
if {$step eq "route"} {
    set in [eis::env EIS_IN]
    eis::read_lefs
    read_def $in
    set regular 0
    foreach net [[eis::block] getNets] {
        if {![$net isSpecial]} { incr regular }
    }
    eis::msg "metal_eco: scratch session: $regular regular nets to route on $route_low to $route_high"
    set_routing_layers -signal $route_low-$route_high -clock $route_low-$route_high
    eis::report_to $out/route.grt.rpt global_route -critical_nets_percentage 0 -verbose \
        -congestion_report_file $out/route_congestion.rpt
    detailed_route -bottom_routing_layer $route_low -top_routing_layer $route_high \
        -output_drc $out/route_drc.rpt -verbose 1
    set markers [backend::count_markers $out/route_drc.rpt]
    eis::msg "metal_eco: scratch route: design rule markers $markers"
    write_def $out/routed.def
    if {$markers > 0} { error "metal_eco: the touched nets routed with $markers design rule markers ($out/route_drc.rpt)" }
    eis::end
}

# STEP FINISH
if {$step eq "finish"} {
    set in [eis::env EIS_IN]
    set fill_rules [eis::env EIS_FILL_RULES]
    set rules $eis_platform/rcx_patterns.rules
    # Timed session from the DEF
    set ::eis::corners "SS, TT and FF"
    foreach corner {SS TT FF} {
        foreach f [eis_corner_libs $corner] { read_liberty $f }
    }
    foreach f $::eis_macro_libs { read_liberty $f }
    eis::read_lefs
    read_def $in
    set ::clock_tree_built 1
    eis::read_func_constraints
    foreach corner {SS TT FF} {
        define_scene [string tolower $corner] -mode default -liberty [concat [eis_corner_libs $corner] $::eis_macro_libs]
    }
    eis::set_wire_values
    set_propagated_clock [all_clocks]

    # Fill on fix layers only
    density_fill -rules $fill_rules
    check_placement
    set opens [pnr::wiring_faults]
    drt::check_drc -output_file $out/metal_eco_check_drc.rpt
    set markers [backend::count_markers $out/metal_eco_check_drc.rpt]
    set antennas [check_antennas -report_file $out/metal_eco_antenna.rpt]
    eis::msg "metal_eco: wiring faults $opens, design rule markers $markers, antenna violations $antennas"

    eis::save $out/metal_eco.odb $out/metal_eco.def
    write_verilog -remove_cells [backend::physical_cells] $out/metal_eco.v
    eis::report_to $out/metal_eco.wire.rpt report_wire_length -summary -detailed_route
    pnr::extract $rules
    write_spef $out/metal_eco.spef
    eis::report_stage $out metal_eco
    set fh [open $out/metal_eco.checks w]
    puts $fh "# metal_eco checks (generated by flow/metal_eco.tcl)"
    puts $fh "wiring_faults $opens"
    puts $fh "drc_markers $markers"
    puts $fh "antenna_violations $antennas"
    close $fh
    backend::write_gds $out/metal_eco.def $out/metal_eco.gds
    if {$opens > 0 || $markers > 0 || $antennas > 0} {
        error "metal_eco: the result has $opens wiring faults, $markers design rule markers and $antennas antenna violations"
    }
    eis::end
}

