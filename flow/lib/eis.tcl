namespace eval eis {
    variable stage ""
    variable t0 0
    variable corners ""
}

# Tool-specific commands (namespace pnr)
source tools/pnr.tcl

# MESSAGES, STAGES AND SAVING

proc eis::msg {text} {
    puts "eis: $text"
}

proc eis::begin {name} {
    variable stage
    variable t0
    set stage $name
    set t0 [clock seconds]
    eis::msg "stage $name begins"
}

proc eis::end {} {
    variable stage
    variable t0
    eis::msg "stage $stage ends after [expr {[clock seconds] - $t0}] s"
}

# Environment variable or error
proc eis::env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eis: the environment variable $name is not set (the make file sets it)"
    }
    return $::env($name)
}

# Spare cell or tie net
proc eis::is_spare {name} {
    return [string match $::eis_spare_pattern [string map {\\ ""} $name]]
}

# Stage database and DEF
proc eis::save {odb def} {
    file mkdir [file dirname $odb]
    write_db $odb
    write_def $def
    eis::msg "saved $odb and $def"
}

# READING THE VIEWS

# Technology, cell and macro LEFs
proc eis::read_lefs {} {
    read_lef $::eis_tech_lef
    foreach f $::eis_cell_lefs { read_lef $f }
    foreach f $::eis_macro_lefs { read_lef $f }
}

# Liberty files of one corner
proc eis::read_libs {corner} {
    foreach f [eis_corner_libs $corner] { read_liberty $f }
    foreach f $::eis_macro_libs { read_liberty $f }
}

# Wire values
proc eis::set_wire_values {} {
    source $::eis_platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # Set the resistance of M8 and M9 here, because the platform gives them none.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Functional constraints for layout
proc eis::read_func_constraints {} {
    read_sdc $::eis_func_sdc
    # Leave scan_en free, unlike sign-off, so that the scan inputs and the clock gates' test enables
    # are repaired too.
    unset_case_analysis [get_ports scan_en]
    # Drop the paths from scan_en into the APB side's enables, which would read as core-to-APB
    # crossings. No sign-off mode has them, because scan_en is a constant in each.
    set_false_path -from [get_ports scan_en] -to [get_clocks apb_pclk]
}

proc eis::bar_cells {} {
    set cells {}
    foreach pattern $::eis_dont_use_layout {
        foreach c [get_lib_cells -quiet $pattern] { lappend cells $c }
    }
    if {[llength $cells]} { set_dont_use $cells }
}

# Repair with delay cells free
proc eis::with_delay_cells {script} {
    set cells {}
    foreach name $::eis_hold_delay_cells {
        set found [get_lib_cells -quiet */$name]
        if {![llength $found]} { error "eis: the libraries lack the delay cell $name" }
        lappend cells {*}$found
    }
    unset_dont_use $cells
    set code [catch {uplevel 1 $script} result options]
    set_dont_use $cells
    return -options $options $result
}

# Load a stage, one corner
proc eis::load_stage {odb corner} {
    set ::eis::corners $corner
    eis::read_libs $corner
    read_db $odb
    eis::read_func_constraints
    eis::set_wire_values
    eis::bar_cells
}

# Load a stage, three corners
proc eis::load_scenes {odb} {
    set ::eis::corners "SS, TT and FF"
    foreach corner {SS TT FF} {
        foreach f [eis_corner_libs $corner] { read_liberty $f }
    }
    foreach f $::eis_macro_libs { read_liberty $f }
    read_db $odb
    eis::read_func_constraints
    foreach corner {SS TT FF} {
        define_scene [string tolower $corner] -mode default -liberty [concat [eis_corner_libs $corner] $::eis_macro_libs]
    }
    eis::set_wire_values
    eis::bar_cells
}

# GEOMETRY

proc eis::block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc eis::um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc eis::dbu {um} {
    return [ord::microns_to_dbu $um]
}

# Core box in microns
proc eis::core_box {} {
    set r [[eis::block] getCoreArea]
    return [list [eis::um [$r xMin]] [eis::um [$r yMin]] [eis::um [$r xMax]] [eis::um [$r yMax]]]
}

proc eis::die_box {} {
    set r [[eis::block] getDieArea]
    return [list [eis::um [$r xMin]] [eis::um [$r yMin]] [eis::um [$r xMax]] [eis::um [$r yMax]]]
}

# Placement site by name
proc eis::site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL" && $site ne ""} { return $site }
    }
    error "eis: no site $name"
}

# Master size in microns
proc eis::master_size {master} {
    return [list [eis::um [$master getWidth]] [eis::um [$master getHeight]]]
}

# Macro instances
proc eis::macros {} {
    set found {}
    foreach inst [[eis::block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# One macro by name pattern
proc eis::macro {pattern} {
    set found {}
    foreach inst [eis::macros] {
        if {[regexp -- $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eis: [llength $found] macros match '$pattern': [lmap i $found {$i getName}]"
    }
    return [lindex $found 0]
}

# Cell and macro areas
proc eis::cell_area {} {
    set area 0.0
    foreach inst [[eis::block] getInsts] {
        set m [$inst getMaster]
        if {[$m isBlock] || [$m getType] ne "CORE"} continue
        set area [expr {$area + [eis::um [$m getWidth]] * [eis::um [$m getHeight]]}]
    }
    return $area
}

proc eis::macro_area {} {
    set area 0.0
    foreach inst [eis::macros] {
        lassign [eis::master_size [$inst getMaster]] w h
        set area [expr {$area + $w * $h}]
    }
    return $area
}

# Place and fix a macro
proc eis::place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set b [$inst getBBox]
    eis::msg [format "macro %-28s %-16s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
        [[$inst getMaster] getName] $orient [eis::um [$b xMin]] [eis::um [$b yMin]] \
        [eis::um [$b xMax]] [eis::um [$b yMax]]]
}

# Facing pair of macros
proc eis::place_facing_pair {left right x y channel} {
    lassign [eis::master_size [$left getMaster]] w h
    eis::place_fixed $left $x $y MY
    set xr [expr {$x + $w + $channel}]
    eis::place_fixed $right $xr $y R0
    lassign [eis::master_size [$right getMaster]] wr hr
    return [expr {$xr + $wr}]
}

# BLOCKAGES

# Soft placement blockage
proc eis::soft_blockage {x0 y0 x1 y1 why} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    eis::msg [format "soft blockage (%.2f, %.2f) to (%.2f, %.2f): %s" $x0 $y0 $x1 $y1 $why]
}

# PINS

# Ports by glob pattern
proc eis::ports {patterns} {
    set names {}
    foreach bterm [[eis::block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach p $patterns {
            if {[string match $p $name]} { lappend names $name; break }
        }
    }
    return [lsort -command eis::port_order $names]
}

proc eis::port_order {a b} {
    set ra [regexp {^(.*)\[(\d+)\]$} $a -> ba ia]
    set rb [regexp {^(.*)\[(\d+)\]$} $b -> bb ib]
    if {!$ra} { set ba $a; set ia -1 }
    if {!$rb} { set bb $b; set ib -1 }
    if {$ba ne $bb} { return [string compare $ba $bb] }
    return [expr {$ia < $ib ? -1 : ($ia > $ib ? 1 : 0)}]
}

# Spread pins along an edge
proc eis::spread_pins {names edge lo hi layers} {
    set n [llength $names]
    if {$n == 0} { error "eis: no ports to place on the $edge edge between $lo and $hi" }
    lassign [eis::die_box] dx0 dy0 dx1 dy1
    set step [expr {($hi - $lo) / double($n)}]
    set i 0
    foreach name $names {
        set t [expr {$lo + ($i + 0.5) * $step}]
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        switch -- $edge {
            north { set loc [list $t $dy1] }
            south { set loc [list $t $dy0] }
            west  { set loc [list $dx0 $t] }
            east  { set loc [list $dx1 $t] }
            default { error "eis: no edge $edge" }
        }
        place_pin -pin_name $name -layer $layer -location $loc -force_to_die_boundary
        incr i
    }
    eis::msg [format "%d pins on the %s edge from %.2f to %.2f um (%.3f um apart) on %s" \
        $n $edge $lo $hi $step [join $layers ,]]
}

# TAP CELLS

# Tap positions by row
proc eis::row_taps {} {
    set taps {}
    foreach inst [[eis::block] getInsts] {
        if {[[$inst getMaster] getName] ne $::eis_tap_cell} continue
        set b [$inst getBBox]
        dict lappend taps [$b yMin] [expr {([$b xMin] + [$b xMax]) / 2}]
    }
    return $taps
}

# Add taps where tapcell leaves a stretch of row out of reach, as on the short rows beside the
# macros. A cell shares a well with each neighbour row, so the taps of those rows count too.
proc eis::fill_taps {} {
    set block [eis::block]
    set tap [[ord::get_db] findMaster $::eis_tap_cell]
    set tap_w [$tap getWidth]
    set reach [eis::dbu $::eis_tap_distance]
    set taps [eis::row_taps]
    set added 0
    set rows {}
    foreach row [$block getRows] {
        set b [$row getBBox]
        lappend rows [list [$b yMin] [$b yMax] [$b xMin] [$b xMax] $row]
    }
    set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    foreach r $rows {
        lassign $r y0 y1 x0 x1 row
        # Uncovered stretches
        set own [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}]
        set x $x0
        set step [expr {$reach / 4}]
        while {$x <= $x1} {
            set ok_low 0
            set ok_high 0
            foreach t $own {
                if {abs($t - $x) <= $reach} { set ok_low 1; set ok_high 1; break }
            }
            if {!$ok_low} {
                set below [expr {[dict exists $taps [expr {$y0 - $height}]] ? [dict get $taps [expr {$y0 - $height}]] : {}}]
                set above [expr {[dict exists $taps [expr {$y0 + $height}]] ? [dict get $taps [expr {$y0 + $height}]] : {}}]
                foreach t $below { if {abs($t - $x) <= $reach} { set ok_low 1; break } }
                foreach t $above { if {abs($t - $x) <= $reach} { set ok_high 1; break } }
            }
            if {!($ok_low && $ok_high)} {
                # Tap on the site grid
                set site [[$row getSite] getWidth]
                set tx [expr {$x0 + (($x - $x0) / $site) * $site}]
                if {$tx + $tap_w > $x1} { set tx [expr {$x1 - $tap_w}] }
                set inst [odb::dbInst_create $block $tap "EIS_TAP_[incr added]"]
                $inst setOrient [$row getOrient]
                $inst setLocation $tx $y0
                $inst setPlacementStatus LOCKED
                lappend own [expr {$tx + $tap_w / 2}]
                dict lappend taps $y0 [expr {$tx + $tap_w / 2}]
            }
            set x [expr {$x + $step}]
        }
    }
    eis::msg "taps added to short rows: $added"
    return $added
}

# SCAN SWAP

# Left out of scan chains
proc eis::scan_excluded {name} {
    foreach pattern $::eis_scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Spare cell or revision tie
proc eis::kept_idle {name} {
    set name [string map {\\ ""} $name]
    return [expr {[string match $::eis_spare_pattern $name] || [string match $::eis_revision_ties $name]}]
}

# Replace an instance's master
proc eis::replace_master {inst master} {
    set block [eis::block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set loc [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__old"
    set new [odb::dbInst_create $block $master $name]
    foreach iterm [$new getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $nets $pin]} { $iterm connect [dict get $nets $pin] }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new setOrient $orient
        $new setLocation {*}$loc
        $new setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    return $new
}

# Swap DFFHQN for SDFH by database edits, because the tool has no scan commands. SI joins the flop's
# own D net until the chains are stitched, so that the flop loads D whatever the value of scan_en.
proc eis::swap_scan_flops {} {
    set block [eis::block]
    set db [ord::get_db]
    set se_net [[$block findBTerm scan_en] getNet]
    set swapped 0
    set excluded {}
    foreach inst [$block getInsts] {
        set mname [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $mname -> size vt]} continue
        if {[eis::scan_excluded [$inst getName]]} {
            lappend excluded [$inst getName]
            continue
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL" || $twin eq ""} { error "eis: no scan twin for $mname" }
        set new [eis::replace_master $inst $twin]
        [$new findITerm SE] connect $se_net
        [$new findITerm SI] connect [[$new findITerm D] getNet]
        incr swapped
    }
    eis::msg "scan: $swapped flops swapped to SDFH, [llength $excluded] left out"
    return [list $swapped $excluded]
}

# Clock of a flop
proc eis::flop_clock {inst} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} { return "" }
    set names [lmap c [get_property $pin clocks] { get_name $c }]
    return [lindex [lsort -unique $names] 0]
}

# CLOCKS

# Port pin centre
proc eis::port_centre {name} {
    set b [[[eis::block] findBTerm $name] getBBox]
    return [list [eis::um [expr {([$b xMin] + [$b xMax]) / 2}]] [eis::um [expr {([$b yMin] + [$b yMax]) / 2}]]]
}

# Registers of a clock
proc eis::clock_registers {clock} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set odb_inst [[eis::block] findInst [get_full_name $inst]]
        if {[[$odb_inst getMaster] isBlock]} continue
        if {[string match ICG* [[$odb_inst getMaster] getName]]} continue
        lappend found $odb_inst
    }
    return $found
}

# Centre of a clock's registers
proc eis::sink_centre {clock} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach inst [eis::clock_registers $clock] {
        set b [$inst getBBox]
        set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2.0}]
        set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2.0}]
        incr n
    }
    if {$n == 0} { error "eis: $clock reaches no register" }
    return [list [eis::um [expr {round($sx / $n)}]] [eis::um [expr {round($sy / $n)}]]]
}

# Clock gates
proc eis::clock_gates {} {
    set found {}
    foreach inst [[eis::block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Net on a pin
proc eis::pin_net {pin} {
    return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# Clock arrival at a pin
proc eis::pin_clock_arrival {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach scene [lmap s [sta::scenes] { $s name }] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found $scene [dict create min $early max $late]
        }
    }
    return $found
}

# Register behind a clock gate
array set eis::gated_net {}
proc eis::behind_gate {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ni {NULL ""}} {
        set name [$net getName]
        if {[info exists eis::gated_net($name)]} { set answer $eis::gated_net($name); break }
        lappend seen $name
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver [$it getInst]; break }
        }
        if {$driver eq ""} { set answer 0; break }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { set answer 1; break }
        if {!([string match BUF* $master] || [string match INV* $master] || [string match CKINVDC* $master])} { set answer 0; break }
        set net [[$driver findITerm A] getNet]
    }
    if {![info exists answer]} { set answer 0 }
    foreach name $seen { set eis::gated_net($name) $answer }
    return $answer
}

# Clock report by sink group
proc eis::clock_report {file} {
    array unset eis::gated_net
    array set eis::gated_net {}
    array set pairs {}
    set scenes {}
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set inst [[eis::block] findInst [get_full_name [$pin instance]]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        set group [expr {[[$inst getMaster] isBlock] ? $master : "registers"}]
        set part ""
        if {$group eq "registers"} {
            set part [expr {[eis::behind_gate [$inst findITerm [get_property $pin lib_pin_name]]] ? "gated_registers" : "free_registers"}]
        }
        dict for {scene t} [eis::pin_clock_arrival $pin core_clk] {
            lappend pairs($scene,$group) [list [dict get $t min] [dict get $t max]]
            if {$part ne ""} { lappend pairs($scene,$part) [list [dict get $t min] [dict get $t max]] }
            lappend pairs($scene,all) [list [dict get $t min] [dict get $t max]]
            if {$scene ni $scenes} { lappend scenes $scene }
        }
    }
    set result {}
    set fh [open $file w]
    puts $fh "# core_clk arrival at the clock pins by sink group, ps (propagated clocks, derates included;"
    puts $fh "# generated by flow/lib/eis.tcl, eis::clock_report). lead: registers' mean less the group's mean;"
    puts $fh "# registers: all, gated_registers (behind a register clock gate) and free_registers (the ungated tree)."
    puts $fh [format "%-5s %-16s %6s %9s %9s %9s %9s" scene group count early mean late lead]
    foreach scene $scenes {
        set stats {}
        foreach key [lsort [array names pairs $scene,*]] {
            set group [lindex [split $key ,] 1]
            set lo 1e9
            set hi -1e9
            set sum 0.0
            foreach p $pairs($key) {
                lassign $p e l
                set lo [expr {min($lo, $e)}]
                set hi [expr {max($hi, $l)}]
                set sum [expr {$sum + ($e + $l) / 2.0}]
            }
            set n [llength $pairs($key)]
            dict set stats $group [list $lo [expr {$sum / $n}] $hi $n]
        }
        set reg_mean [lindex [dict get $stats registers] 1]
        dict for {group st} $stats {
            lassign $st lo mean hi n
            puts $fh [format "%-5s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $scene $group $n $lo $mean $hi [expr {$reg_mean - $mean}]]
        }
        set late_lo 1e9
        foreach p $pairs($scene,all) { set late_lo [expr {min($late_lo, [lindex $p 1])}] }
        lassign [dict get $stats all] lo mean hi n
        puts $fh [format "%-5s insertion (largest late arrival) %.1f ps; skew over all core_clk sinks (late arrivals) %.1f ps; late less early %.1f ps" \
            $scene $hi [expr {$hi - $late_lo}] [expr {$hi - $lo}]]
        dict set stats skew [list $late_lo 0 $hi $n]
        dict set result $scene $stats
    }
    close $fh
    return $result
}

# REPORTS

# Report into a file
proc eis::report_to {file args} {
    with_output_to_variable text $args
    set fh [open $file w]
    puts -nonewline $fh $text
    close $fh
    return $text
}

# Slack summary in ps
proc eis::slack_summary {} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $wns $tns $whs]
}

# Cell counts and shares
proc eis::cell_summary {} {
    set counts [dict create logic 0 buffer 0 hold_buffer 0 inverter 0 register 0 scan 0 tie 0 spare 0 physical 0 gate 0 macro 0]
    set slvt 0
    set std 0
    set area 0.0
    set hold_area 0.0
    foreach inst [[eis::block] getInsts] {
        set m [$inst getMaster]
        set name [$m getName]
        if {[$m isBlock]} { dict incr counts macro; continue }
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} { dict incr counts physical; continue }
        incr std
        set cell_area [expr {[eis::um [$m getWidth]] * [eis::um [$m getHeight]]}]
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $name]} { incr slvt }
        if {[eis::is_spare [$inst getName]]} {
            dict incr counts spare
            continue
        }
        if {[string match hold* [$inst getName]]} {
            dict incr counts hold_buffer
            set hold_area [expr {$hold_area + $cell_area}]
            continue
        }
        switch -glob -- $name {
            BUF* - HB* { dict incr counts buffer }
            INV* { dict incr counts inverter }
            TIE* { dict incr counts tie }
            SDF* { dict incr counts scan }
            DFF* { dict incr counts register }
            ICG* { dict incr counts gate }
            default { dict incr counts logic }
        }
    }
    dict set counts cells $std
    dict set counts area_um2 [format %.1f $area]
    dict set counts slvt_pct [format %.1f [expr {$std ? 100.0 * $slvt / $std : 0}]]
    dict set counts hold_area_pct [format %.1f [expr {$area > 0 ? 100.0 * $hold_area / $area : 0}]]
    return $counts
}

# Reports of a timed stage
proc eis::report_stage {dir name} {
    lassign [eis::slack_summary] wns tns whs
    set cells [eis::cell_summary]
    set fh [open $dir/$name.summary w]
    puts $fh "# $name: functional mode with scan_en free, corners $::eis::corners, 5% derates and 10% on"
    puts $fh "# the macros, uncertainty 25 ps setup and 10 ps hold; worst of the loaded corners (flow/lib/eis.tcl)"
    puts $fh [format "setup_wns_ps %.1f" $wns]
    puts $fh [format "setup_tns_ps %.1f" $tns]
    puts $fh [format "hold_wns_ps %.1f" $whs]
    dict for {k v} $cells { puts $fh "$k $v" }
    close $fh
    eis::msg [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps; %s" $name $wns $tns $whs $cells]
    eis::report_to $dir/$name.paths.rpt report_checks -path_delay max -path_group core_clk \
        -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
    eis::report_to $dir/$name.ends.rpt report_checks -path_delay max -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    eis::report_to $dir/$name.hold.rpt report_checks -path_delay min -group_path_count 30 \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    pnr::failing_paths $dir/$name.failing.tsv
}
