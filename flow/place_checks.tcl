source flow/setup.tcl
source flow/lib/eis.tcl

namespace eval place_checks {
    variable faults {}
    variable report {}
    # Object queries of the SDC
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable query_calls 0
    variable empty {}
    # Macro placement rules
    variable channel_min 8.0
    variable orients {R0 MY}
    # The shift hold limit (EIS_HOLD_MIN) is 0 after the clock stage and unbounded at placement, before
    # hold repair.
    variable hold_min [expr {[info exists ::env(EIS_HOLD_MIN)] && $::env(EIS_HOLD_MIN) ne "" ? $::env(EIS_HOLD_MIN) : -1e9}]
    # Hold buffer share limit
    variable hold_share_max 10.0
    variable mode_sdc {
        func      constraints/eis_func.sdc
        func_1250 constraints/eis_func_1250.sdc
        shift     constraints/eis_shift.sdc
    }
}

proc place_checks::line {text} {
    variable report
    lappend report $text
    puts "place-checks: $text"
}

proc place_checks::fail {check text} {
    variable faults
    lappend faults $check
    place_checks::line "FAIL $check: $text"
}

proc place_checks::env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# UNMATCHED CONSTRAINTS

proc place_checks::query {cmd args} {
    variable query_calls
    variable empty
    incr query_calls
    set result [uplevel 1 [list ::place_checks::orig_$cmd {*}$args]]
    set where ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame type] && [dict get $frame type] eq "source" && [dict exists $frame file]} {
            set where "[file tail [dict get $frame file]] line [dict get $frame line]: "
            break
        }
    }
    set flags {}
    set patterns {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -glob -- $word {
            -filter { lappend flags $word [lindex $args [incr i]] }
            -of_objects { set of_objects 1; incr i }
            -* { lappend flags $word }
            default { lappend patterns {*}$word }
        }
    }
    if {![llength $result]} {
        lappend empty "${where}$cmd [join $args] matches nothing"
    } elseif {!$of_objects} {
        foreach p $patterns {
            if {![llength [::place_checks::orig_$cmd -quiet {*}$flags $p]]} {
                lappend empty "${where}$cmd: '$p' matches nothing"
            }
        }
    }
    return $result
}

proc place_checks::read_constraints {files} {
    variable queries
    variable query_calls
    variable empty
    foreach cmd $queries {
        rename ::$cmd ::place_checks::orig_$cmd
        interp alias {} ::$cmd {} ::place_checks::query $cmd
    }
    set text ""
    set error ""
    foreach f $files {
        if {[catch {with_output_to_variable out [list read_sdc $f]} msg]} {
            append error "$f: $msg "
        }
        if {[info exists out]} { append text $out }
    }
    foreach cmd $queries {
        interp alias {} ::$cmd {}
        rename ::place_checks::orig_$cmd ::$cmd
    }
    puts -nonewline $text
    if {$error ne ""} {
        place_checks::fail sdc "reading the constraints stopped: $error"
    }
    if {$query_calls == 0} {
        place_checks::fail sdc "no object query was seen while the constraints were read"
    }
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|list is empty} $line]} {
            lappend empty "timer: [string trim $line]"
        }
    }
    foreach e $empty {
        place_checks::fail sdc "constraint matches nothing: $e"
    }
    if {![llength $empty]} {
        place_checks::line "sdc: $query_calls object queries, none empty ([join $files {, }])"
    }
}

# UNCONSTRAINED ENDPOINTS

proc place_checks::endpoints {mode} {
    if {[catch {with_output_to_variable text {set ok [check_setup -verbose]}} msg]} {
        place_checks::fail endpoints "the timer's setup check did not run: $msg"
        return
    }
    set text [string trim $text]
    if {!$ok || $text ne ""} {
        set shown [lrange [split $text "\n"] 0 20]
        place_checks::fail endpoints "mode $mode: [join $shown { | }]"
        return
    }
    set ends [llength [sta::endpoints]]
    set period [format %.0f [expr {[sta::time_ui_sta [get_property [get_clocks core_clk] period]] * 1e12}]]
    place_checks::line "endpoints: mode $mode (core_clk $period ps), $ends timing endpoints, none unconstrained; no input or output without a delay, no unclocked register"
}

# MACROS

# Pin edge of a macro
proc place_checks::pin_edge {inst} {
    set b [$inst getBBox]
    set edges {}
    foreach it [$inst getITerms] {
        if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
        set p [$it getBBox]
        if {[$p xMin] == [$b xMin]} {
            dict incr edges west
        } elseif {[$p xMax] == [$b xMax]} {
            dict incr edges east
        } elseif {[$p yMin] == [$b yMin]} {
            dict incr edges south
        } elseif {[$p yMax] == [$b yMax]} {
            dict incr edges north
        } else {
            dict incr edges inside
        }
    }
    if {[dict size $edges] != 1} { return mixed }
    return [lindex [dict keys $edges] 0]
}

# Track grid of a layer
proc place_checks::tracks {layer} {
    set grid [[eis::block] findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} { return {} }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set found {}
    set n [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set i 0} {$i < $n} {incr i} {
        set pattern [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}]
        lappend found [lindex $pattern 0] [lindex $pattern 2]
    }
    return $found
}

proc place_checks::on_tracks {coord patterns} {
    foreach {origin step} $patterns {
        if {$step > 0 && ($coord - $origin) % $step == 0} { return 1 }
    }
    return 0
}

proc place_checks::macros {} {
    variable channel_min
    variable orients
    set block [eis::block]
    set core [$block getCoreArea]
    set macros [eis::macros]
    if {![llength $macros]} {
        place_checks::fail macros "the design holds no macro"
        return
    }
    set before [llength $place_checks::faults]
    set reach [eis::dbu $channel_min]
    foreach inst $macros {
        set name [$inst getName]
        set b [$inst getBBox]
        if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} {
            place_checks::fail macros [format "%s (%.3f %.3f %.3f %.3f) is outside the core (%.3f %.3f %.3f %.3f)" $name \
                [eis::um [$b xMin]] [eis::um [$b yMin]] [eis::um [$b xMax]] [eis::um [$b yMax]] \
                [eis::um [$core xMin]] [eis::um [$core yMin]] [eis::um [$core xMax]] [eis::um [$core yMax]]]
        }
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            place_checks::fail macros "$name is $status, not fixed"
        }
        set orient [$inst getOrient]
        if {$orient ni $orients} {
            place_checks::fail macros "$name has orientation $orient, not one of [join $orients {, }]"
        }
        # Pins on their tracks
        set off 0
        set first ""
        foreach it [$inst getITerms] {
            if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$it getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set patterns [place_checks::tracks $layer]
                    if {![llength $patterns]} {
                        place_checks::fail macros "no tracks on [$layer getName] for the pins of $name"
                        return
                    }
                    set p [$it getBBox]
                    set c [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$p yMin] + [$p yMax]) / 2 : ([$p xMin] + [$p xMax]) / 2}]
                    if {![place_checks::on_tracks $c $patterns]} {
                        incr off
                        if {$first eq ""} { set first "[[$it getMTerm] getName] at [eis::um $c] um on [$layer getName]" }
                    }
                    break
                }
                break
            }
        }
        if {$off} {
            place_checks::fail macros "$name is off the placement grid: $off pins off the tracks of their layer (first $first)"
        }
        # Pin edge and its channel
        set edge [place_checks::pin_edge $inst]
        if {$edge eq "mixed"} {
            place_checks::fail macros "$name has its signal pins on more than one edge"
            continue
        }
        switch -- $edge {
            west  { set ch [list [expr {[$b xMin] - $reach}] [$b yMin] [$b xMin] [$b yMax]] }
            east  { set ch [list [$b xMax] [$b yMin] [expr {[$b xMax] + $reach}] [$b yMax]] }
            south { set ch [list [$b xMin] [expr {[$b yMin] - $reach}] [$b xMax] [$b yMin]] }
            north { set ch [list [$b xMin] [$b yMax] [$b xMax] [expr {[$b yMax] + $reach}]] }
        }
        lassign $ch x0 y0 x1 y1
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            set ix [expr {min($x1, [$o xMax]) - max($x0, [$o xMin])}]
            set iy [expr {min($y1, [$o yMax]) - max($y0, [$o yMin])}]
            if {$ix > 0 && $iy > 0} {
                place_checks::fail macros [format "%s stands in the channel of %s: less than %.1f um in front of its pins (%s edge)" \
                    [$other getName] $name $channel_min $edge]
            }
        }
    }
    # Overlaps between macros
    set n [llength $macros]
    for {set i 0} {$i < $n} {incr i} {
        set a [lindex $macros $i]
        set ba [$a getBBox]
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            set c [lindex $macros $j]
            set bc [$c getBBox]
            set ix [expr {min([$ba xMax], [$bc xMax]) - max([$ba xMin], [$bc xMin])}]
            set iy [expr {min([$ba yMax], [$bc yMax]) - max([$ba yMin], [$bc yMin])}]
            if {$ix > 0 && $iy > 0} {
                place_checks::fail macros [format "%s overlaps %s by %.3f x %.3f um" [$a getName] [$c getName] [eis::um $ix] [eis::um $iy]]
            }
        }
    }
    if {[llength $place_checks::faults] == $before} {
        place_checks::line "macros: $n macros inside the core, fixed, in [join $orients { or }], pins on their tracks, no overlap, a channel of $channel_min um or more in front of each pin edge"
    }
}

# SUPPLY CONNECTIONS

proc place_checks::supply {out} {
    set block [eis::block]
    set before [llength $place_checks::faults]
    set nets [dict create POWER VDD GROUND VSS]
    dict for {type name} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            place_checks::fail supply "no supply net $name"
            return
        }
        if {[$net getSigType] ne $type || ![$net isSpecial]} {
            place_checks::fail supply "net $name is [$net getSigType][expr {[$net isSpecial] ? {} : {, not special}}], not a $type net"
        }
        if {![llength [$net getBTerms]]} {
            place_checks::fail supply "net $name has no pin on the block"
        }
    }
    set pins 0
    set bad 0
    set shown {}
    foreach inst [$block getInsts] {
        foreach it [$inst getITerms] {
            set type [[$it getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$it getNet]
            set want [dict get $nets $type]
            set have [expr {$net eq "NULL" || $net eq "" ? "no net" : [$net getName]}]
            if {$have ne $want} {
                incr bad
                if {[llength $shown] < 10} {
                    lappend shown "[$inst getName]/[[$it getMTerm] getName] ([[$inst getMaster] getName]) on $have, not $want"
                }
            }
        }
    }
    if {$bad} {
        place_checks::fail supply "$bad supply pins not on their net: [join $shown {; }]"
    }
    foreach name {VDD VSS} {
        set file [file rootname $out].grid_$name.rpt
        file delete $file
        if {[catch {check_power_grid -net $name -error_file $file} msg]} {
            place_checks::fail supply "net $name has a part that is not joined to its pins: $msg (faults in $file)"
        } elseif {[file exists $file] && [file size $file] > 0} {
            place_checks::fail supply "net $name: the grid check wrote faults to $file"
        }
    }
    if {[llength $place_checks::faults] == $before} {
        place_checks::line "supply: $pins supply pins of [llength [$block getInsts]] instances on VDD and VSS; every shape of VDD and VSS joined to the block's pins"
    }
}

# SHIFT HOLD

# The timer passes no edge through a clock gate whose test enable is held at 1, so the shift SDC is
# read with scan_en left free to time the registers behind the gates.

proc place_checks::shift_hold {} {
    variable hold_min
    set si {}
    set flops 0
    set spares 0
    foreach inst [[eis::block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[eis::is_spare [$inst getName]]} {
            incr spares
            continue
        }
        incr flops
        lappend si [get_pins "[$inst getName]/SI"]
    }
    if {!$flops} {
        place_checks::fail shift_hold "the design holds no scan flop"
        return
    }
    set ends [find_timing_paths -to $si -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach pe $ends {
        if {$worst eq "" || [$pe slack] < [$worst slack]} { set worst $pe }
    }
    set untimed [expr {$flops - [llength $ends]}]
    if {$untimed > 0} {
        place_checks::fail shift_hold "$untimed of $flops scan flops have no hold check at SI in shift mode (their clock reaches them through no timed edge)"
        return
    }
    set wns [expr {[$worst slack] * 1e12}]
    set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    if {$wns < $hold_min} {
        place_checks::fail shift_hold [format "shift hold WNS %.1f ps at FF under %.1f ps (%s)" $wns $hold_min $path]
        return
    }
    set limit [expr {$hold_min < -1e6 ? "no limit before hold repair" : [format "limit %.1f ps" $hold_min]}]
    place_checks::line [format "shift_hold: shift mode at FF, scan_en free, %d of %d scan flops' SI timed (%d spare flops skipped), hold WNS %.1f ps (%s); %s" \
        [llength $ends] $flops $spares $wns $path $limit]
}

# HOLD BUFFER SHARE

proc place_checks::hold_share {} {
    variable hold_share_max
    set cells [eis::cell_summary]
    set pct [dict get $cells hold_area_pct]
    if {$pct >= $hold_share_max} {
        place_checks::fail hold_share "hold buffers take $pct% of the cell area ([dict get $cells hold_buffer] cells of [dict get $cells cells]), not under $hold_share_max%"
        return
    }
    place_checks::line "hold_share: [dict get $cells hold_buffer] hold buffers, $pct% of the cell area ([dict get $cells area_um2] um2), under $hold_share_max%"
}

# RUN

# Inputs and checks
set in [eis::env EIS_IN]
set out [eis::env EIS_OUT]
set checks [place_checks::env_or EIS_CHECKS {sdc endpoints macros supply}]
set mode [place_checks::env_or EIS_MODE func]
set extra [place_checks::env_or EIS_SDC_EXTRA ""]
set spoil [place_checks::env_or EIS_SPOIL ""]
foreach c $checks {
    if {$c ni {sdc endpoints macros supply shift_hold hold_share}} { error "place_checks: no check '$c'" }
}
if {![dict exists $place_checks::mode_sdc $mode]} {
    error "place_checks: no mode '$mode' (modes: [join [dict keys $place_checks::mode_sdc] {, }])"
}

# Corner and clock propagation
set corner [place_checks::env_or EIS_CORNER [expr {"shift_hold" in $checks ? "FF" : "SS"}]]
set timed [expr {"sdc" in $checks || "endpoints" in $checks || "shift_hold" in $checks}]
if {"shift_hold" in $checks && ($mode ne "shift" || $corner ne "FF")} {
    error "place_checks: shift_hold runs in mode shift at corner FF (EIS_MODE, EIS_CORNER)"
}
if {$timed} { eis::read_libs $corner }
read_db $in
if {$spoil ne ""} {
    place_checks::line "bad input: $spoil"
    source $spoil
}
if {$timed} {
    set sdc [list [dict get $place_checks::mode_sdc $mode]]
    if {$extra ne ""} {
        place_checks::line "bad input: $extra read after [lindex $sdc 0]"
        lappend sdc $extra
    }
    if {"shift_hold" in $checks} {
        # Shift mode constraints, scan_en free
        set propagated [place_checks::env_or EIS_PROPAGATED 0]
        if {$propagated} { set ::clock_tree_built 1 }
        place_checks::read_constraints [lrange $sdc 0 0]
        unset_case_analysis [get_ports scan_en]
        if {$extra ne ""} { read_sdc $extra }
        if {$propagated} { set_propagated_clock [all_clocks] }
        eis::set_wire_values
        estimate_parasitics -placement
        place_checks::shift_hold
    } else {
        place_checks::read_constraints $sdc
    }
    if {"endpoints" in $checks} { place_checks::endpoints $mode }
}
if {"hold_share" in $checks} { place_checks::hold_share }
if {"macros" in $checks} { place_checks::macros }
if {"supply" in $checks} { place_checks::supply $out }

set failed [lsort -unique $place_checks::faults]
set passed [lmap c $checks { expr {$c in $failed ? [continue] : $c} }]
place_checks::line "[expr {$timed ? "mode $mode" : "layout"}]: [llength $passed] passed, [llength $failed] failed ([join $checks {, }])"
file mkdir [file dirname $out]
set fh [open $out w]
puts $fh [join $place_checks::report "\n"]
close $fh
if {[llength $failed]} { exit 1 }
