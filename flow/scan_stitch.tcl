# Read the set-up and the library only when run alone, because reading them again inside a step
# would reset the step's state.
if {[info procs ::eis::msg] eq ""} {
    source flow/setup.tcl
    source flow/lib/eis.tcl
}
source flow/lib/backend.tcl

namespace eval scan_stitch {
    variable band_height 3.0
    variable core_chains 8
    # Free group size
    variable free_group 400
}

# Scan input net
proc scan_stitch::input_net {port} {
    set net [backend::port_net $port]
    set loads {}
    foreach it [$net getITerms] {
        if {[$it isInputSignal]} { lappend loads $it }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal]} { return [$o getNet] }
            }
        }
    }
    return $net
}

# Input behind a scan output
proc scan_stitch::output_buffer_input {port} {
    set net [backend::port_net $port]
    foreach it [$net getITerms] {
        if {![$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return {}
}

# Remove dead buffers
proc scan_stitch::remove_dead_buffers {} {
    set block [eis::block]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set m [[$inst getMaster] getName]
            if {![string match BUF* $m] && ![string match INV* $m]} continue
            if {[eis::kept_idle [$inst getName]]} continue
            set out [$inst findITerm Y]
            set net [$out getNet]
            if {$net ne "NULL" && $net ne ""} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            }
            lappend dead $inst
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

# Synchroniser first stage
proc scan_stitch::first_stage {inst clock} {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || $d eq ""} { return 0 }
    if {[llength [$d getBTerms]] > 0} { return 1 }
    foreach it [$d getITerms] {
        if {![$it isOutputSignal]} continue
        set drv [$it getInst]
        set m [$drv getMaster]
        if {[$m isBlock]} { return 0 }
        if {[string match *DFF* [$m getName]] || [string match SDF* [$m getName]]} {
            set other [eis::flop_clock $drv]
            return [expr {$other ne $clock}]
        }
        # Port buffer in front
        if {[string match input* [$drv getName]]} { return 1 }
    }
    return 0
}

# Clock branch of a flop
proc scan_stitch::branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ni {NULL ""}} {
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver [$it getInst]; break }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {!([string match BUF* $master] || [string match INV* $master])} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Order a group in bands
proc scan_stitch::group_order {flops band from} {
    set ys [lmap f $flops { lindex $f 2 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set bands {}
    foreach f $flops {
        dict lappend bands [expr {int(([lindex $f 2] - $y0) / $band)}] $f
    }
    set order {}
    set flip 0
    foreach k [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $k]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    lassign $from fx fy
    set first [lindex $order 0]
    set last [lindex $order end]
    if {abs([lindex $last 1] - $fx) + abs([lindex $last 2] - $fy) < abs([lindex $first 1] - $fx) + abs([lindex $first 2] - $fy)} {
        set order [lreverse $order]
    }
    return $order
}

# Groups in nearest-first sequence
proc scan_stitch::groups_in_sequence {groups band from} {
    set centres {}
    dict for {name flops} $groups {
        set sx 0.0
        set sy 0.0
        foreach f $flops { set sx [expr {$sx + [lindex $f 1]}]; set sy [expr {$sy + [lindex $f 2]}] }
        dict set centres $name [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    }
    set sequence {}
    set names {}
    set at $from
    while {[dict size $centres]} {
        lassign $at ax ay
        set best ""
        set best_d 1e30
        foreach name [lsort [dict keys $centres]] {
            lassign [dict get $centres $name] cx cy
            set d [expr {abs($cx - $ax) + abs($cy - $ay)}]
            if {$d < $best_d} { set best_d $d; set best $name }
        }
        set order [scan_stitch::group_order [dict get $groups $best] $band $at]
        lappend sequence {*}$order
        lappend names $best
        set at [lrange [lindex $order end] 1 2]
        dict unset centres $best
    }
    return [list $sequence $names]
}

# Free flops by place
proc scan_stitch::free_groups {flops} {
    variable free_group
    if {![llength $flops]} { return {} }
    set k [expr {max(1, int(round([llength $flops] / double($free_group))))}]
    set iterms [lmap f $flops { [lindex $f 0] findITerm CLK }]
    set groups {}
    set g 0
    foreach cluster [backend::kmeans_clusters $iterms $k] {
        set members {}
        foreach iterm $cluster {
            set inst [$iterm getInst]
            lassign [backend::inst_centre $inst] x y
            lappend members [list $inst [eis::dbu $x] [eis::dbu $y]]
        }
        dict set groups free$g $members
        incr g
    }
    return $groups
}

# Stitch the chains and write the lists. The kit's scan flop has QN only, so a chain of L flops
# inverts the shifted data L times.
proc scan_stitch::run {dir} {
    variable band_height
    variable core_chains
    set block [eis::block]
    set band [eis::dbu $band_height]

    # Scan flops by clock
    set groups [dict create core_clk {} apb_pclk {}]
    set excluded {}
    foreach inst [$block getInsts] {
        set m [[$inst getMaster] getName]
        # Spare flops stay out
        if {[eis::kept_idle [$inst getName]]} continue
        if {[string match SDFH* $m]} {
            set clk [eis::flop_clock $inst]
            if {![dict exists $groups $clk]} { error "scan_stitch: scan flop [$inst getName] is clocked by '$clk'" }
            lassign [backend::inst_centre $inst] x y
            dict lappend groups $clk [list $inst [eis::dbu $x] [eis::dbu $y]]
        } elseif {[string match *DFF* $m]} {
            lappend excluded [$inst getName]
        }
    }
    foreach pattern {u_rst_core.* u_rst_apb.*} {
        foreach clk [dict keys $groups] {
            foreach f [dict get $groups $clk] {
                if {[string match $pattern [[lindex $f 0] getName]]} {
                    error "scan_stitch: reset synchroniser flop [[lindex $f 0] getName] is a scan flop; it must stay out of the chains"
                }
            }
        }
    }

    # Chains by clock branch
    set core_groups {}
    set core_free {}
    foreach f [dict get $groups core_clk] {
        set gate [scan_stitch::branch [lindex $f 0]]
        if {$gate eq ""} { lappend core_free $f } else { dict lappend core_groups $gate $f }
    }
    set free [scan_stitch::free_groups $core_free]
    set core_groups [dict merge $core_groups $free]
    set apb_groups {}
    foreach f [dict get $groups apb_pclk] {
        set gate [scan_stitch::branch [lindex $f 0]]
        if {$gate eq ""} { set gate apb_free }
        dict lappend apb_groups $gate $f
    }
    lassign [eis::port_centre "scan_in\[0\]"] px py
    set from [list [eis::dbu $px] [eis::dbu $py]]
    lassign [scan_stitch::groups_in_sequence $core_groups $band $from] core group_order
    set chains {}
    set n [llength $core]
    for {set k 0} {$k < $core_chains} {incr k} {
        lappend chains [list core_clk [lrange $core [expr {$k * $n / $core_chains}] [expr {($k + 1) * $n / $core_chains - 1}]]]
    }
    lassign [scan_stitch::groups_in_sequence $apb_groups $band $from] apb apb_order
    lappend chains [list apb_pclk $apb]

    # Group of each flop
    set group_of {}
    dict for {name flops} [dict merge $core_groups $apb_groups] {
        foreach f $flops { dict set group_of [[lindex $f 0] getName] $name }
    }
    set fh [open $dir/free_groups.txt w]
    puts $fh "# Free core_clk scan flops by group (generated by flow/scan_stitch.tcl): the clock stage puts one free buffer"
    puts $fh "# over each group (flow/clock.tcl). Lines: 'GROUP INSTANCE'."
    dict for {name flops} $free {
        foreach f $flops { puts $fh "$name [[lindex $f 0] getName]" }
    }
    close $fh

    # Swap a synchroniser's first stage with the flop before it where it would end a chain, because
    # sign-off's crossing check would see it feed a scan output.
    set moved 0
    for {set k 0} {$k < [llength $chains]} {incr k} {
        lassign [lindex $chains $k] clk order
        set last [llength $order]
        while {$last > 1 && [scan_stitch::first_stage [lindex $order [expr {$last - 1}] 0] $clk]} {
            set a [lindex $order [expr {$last - 2}]]
            set b [lindex $order [expr {$last - 1}]]
            lset order [expr {$last - 2}] $b
            lset order [expr {$last - 1}] $a
            incr last -1
            incr moved
        }
        if {[scan_stitch::first_stage [lindex $order end 0] $clk]} {
            error "scan_stitch: chain $k can only end on a synchroniser's first stage"
        }
        lset chains $k [list $clk $order]
    }

    # Chain wiring
    set fh [open $dir/scan_chains.txt w]
    puts $fh "# Scan chains of eis_top, stitched by location after global placement (generated by flow/scan_stitch.tcl)."
    puts $fh "# chain k: scan_in\[k\] -> SI of the first flop, QN of each flop -> SI of the next, QN of the last -> scan_out\[k\]."
    puts $fh "# Every flop inverts (ASAP7 scan flops have QN only): scan_out shows the bit shifted in L edges earlier, inverted L times."
    puts $fh "# Lines: 'chain K CLOCK LENGTH', then 'K INDEX INSTANCE' for each flop from scan_in to scan_out."
    set lengths {}
    for {set k 0} {$k < [llength $chains]} {incr k} {
        lassign [lindex $chains $k] clk order
        set prev [scan_stitch::input_net "scan_in\[$k\]"]
        puts $fh "chain $k $clk [llength $order]"
        set i 0
        foreach f $order {
            set inst [lindex $f 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $prev
            set qn [$inst findITerm QN]
            set prev [$qn getNet]
            if {$prev eq "NULL" || $prev eq ""} {
                # QN net for unread register
                set prev [odb::dbNet_create $block "scan_chain${k}_${i}"]
                $qn connect $prev
            }
            puts $fh "$k $i [$inst getName]"
            incr i
        }
        set port "scan_out\[$k\]"
        set a [scan_stitch::output_buffer_input $port]
        if {$a ne ""} {
            $a disconnect
            $a connect $prev
        } else {
            set bterm [$block findBTerm $port]
            $bterm disconnect
            $bterm connect $prev
        }
        lappend lengths [llength $order]
        eis::msg "scan chain $k ($clk): [llength $order] flops"
    }
    close $fh

    # Unused ties and dead buffers
    set ties 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        if {[eis::kept_idle [$inst getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set net [$it getNet] } }
        if {$net eq "NULL" || $net eq "" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && $net ne ""} { odb::dbNet_destroy $net }
            incr ties
        }
    }
    set dead [scan_stitch::remove_dead_buffers]

    # Links between groups
    set crossings 0
    foreach chain $chains {
        set prev ""
        foreach f [lindex $chain 1] {
            set g [dict get $group_of [[lindex $f 0] getName]]
            if {$prev ne "" && $g ne $prev} { incr crossings }
            set prev $g
        }
    }
    eis::msg "scan: [dict size $core_groups] core_clk groups ([dict size $free] free), [dict size $apb_groups] apb_pclk groups; $crossings links cross from one group to another"
    set fh [open $dir/scan_groups.txt w]
    puts $fh "# Scan flops by clock branch (generated by flow/scan_stitch.tcl): 'group NAME COUNT' in stitch order, then 'crossings N'."
    foreach name [concat $group_order $apb_order] {
        puts $fh "group $name [llength [dict get [dict merge $core_groups $apb_groups] $name]]"
    }
    puts $fh "crossings $crossings"
    close $fh

    set fh [open $dir/scan_excluded.txt w]
    puts $fh "# Flops left out of the scan chains (generated by flow/scan_stitch.tcl): the reset synchronisers"
    puts $fh "# (u_rst_core, u_rst_apb) and the two-flop synchronisers of the clock-domain crossings, kept plain."
    foreach name [lsort $excluded] { puts $fh $name }
    close $fh
    eis::msg "scan: [llength $lengths] chains, lengths $lengths; [llength $excluded] flops left out; $moved moves off a synchroniser's first stage; $ties tie cells and $dead idle buffers removed"
    set core_lengths [lrange $lengths 0 end-1]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        error "scan_stitch: core_clk chains are not balanced: $core_lengths"
    }
    return $lengths
}

# Run alone
if {[[ord::get_db] getChip] in {NULL ""}} {
    eis::begin scan_stitch
    set in [eis::env EIS_IN]
    set out [eis::env EIS_OUT]
    set_thread_count $::eis_threads
    eis::load_stage $in SS
    file mkdir $out
    scan_stitch::run $out
    estimate_parasitics -placement
    repair_design
    detailed_placement
    eis::save $out/stitch.odb $out/stitch.def
    eis::end
} else {
    if {![info exists scan_stitch_out]} { set scan_stitch_out [eis::env EIS_OUT] }
    scan_stitch::run $scan_stitch_out
}
