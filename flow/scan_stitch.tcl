# Sourced inside a step, the step has read the set-up and the flow library already (reading them
# again would reset the step's own state).
if {[info procs ::eis::msg] eq ""} {
    source flow/setup.tcl
    source flow/lib/eis.tcl
}
source flow/lib/backend.tcl

namespace eval scan_stitch {
    variable band_height 3.0
    variable core_chains 8
}

# The net that a scan input port reaches the core by: the port's own net, or the output net of the
# port buffer that the port's net feeds alone.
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

# The input pin that decides what a scan output port shows: the input of the buffer that drives
# the port's net (its port buffer), else {} (the port's net itself is then joined).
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

# Drops buffers and inverters that drive nothing any more (left over where a chain was taken
# apart), and their nets, repeatedly. Returns the count removed.
proc scan_stitch::remove_dead_buffers {} {
    set block [eis::block]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            # Spare cells (eis_spare_pattern) drive nothing on purpose.
            if {[eis::is_spare [$inst getName]]} continue
            set m [[$inst getMaster] getName]
            if {![string match BUF* $m] && ![string match INV* $m]} continue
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

# True if the flop is a synchroniser's first stage: its D net is driven by a port or by a register
# of another clock.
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
        # A port buffer in front of the flop: the input is a port.
        if {[string match input* [$drv getName]]} { return 1 }
    }
    return 0
}

# Orders flops {inst x y} along a serpentine: north through the west half, south through the east
# half, in bands of the given height taken west to east and east to west in turn.
proc scan_stitch::serpentine {flops band} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lrange $flops 0 [expr {$half - 1}]]
    set east [lrange $flops $half end]
    set order {}
    foreach part [list $west $east] dir {north south} {
        if {![llength $part]} continue
        set ys [lmap f $part { lindex $f 2 }]
        set y0 [tcl::mathfunc::min {*}$ys]
        set bands {}
        foreach f $part {
            dict lappend bands [expr {int(([lindex $f 2] - $y0) / $band)}] $f
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$dir eq "south"} { set keys [lreverse $keys] }
        set flip 0
        foreach k $keys {
            set row [lsort -real -index 1 [dict get $bands $k]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Stitches the chains and writes the lists into the folder (scan_chains.txt, each chain flop by flop
# with its clock and length; scan_excluded.txt, the flops left out). Returns the chains' lengths.
# One clock domain a chain (the specification, section 12): scan_in[k] (through its port buffer) ->
# SI of the first flop, QN of each flop -> SI of the next, QN of the last -> scan_out[k]. The kit's
# scan flop has QN only, so a chain of L flops shows at scan_out the bit shifted in L edges
# earlier, inverted L times (the scan flush test accounts for it).
proc scan_stitch::run {dir} {
    variable band_height
    variable core_chains
    set block [eis::block]
    set band [eis::dbu $band_height]

    # Scan flops by clock; every other flop is listed as left out.
    set groups [dict create core_clk {} apb_pclk {}]
    set excluded {}
    foreach inst [$block getInsts] {
        set m [[$inst getMaster] getName]
        if {[eis::is_spare [$inst getName]]} {
            # Spare flops (eis_spare_pattern) stay out of the chains.
            continue
        } elseif {[string match SDFH* $m]} {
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

    # Chains: eight strips of equal count for core_clk (their lengths differ by one flop at most), one
    # for apb_pclk; each runs north through the west half of its strip and south through the east
    # half, so that it starts and ends near the south edge, where the scan ports are.
    set chains {}
    set core [lsort -integer -index 1 [dict get $groups core_clk]]
    set n [llength $core]
    for {set k 0} {$k < $core_chains} {incr k} {
        set strip [lrange $core [expr {$k * $n / $core_chains}] [expr {($k + 1) * $n / $core_chains - 1}]]
        lappend chains [list core_clk [scan_stitch::serpentine $strip $band]]
    }
    lappend chains [list apb_pclk [scan_stitch::serpentine [dict get $groups apb_pclk] $band]]

    # No chain ends on a synchroniser's first stage (a flop whose D comes straight from another clock
    # domain or a port), which sign-off's crossings check would see feed the scan output: such a
    # flop changes place with the flop before it.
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

    # Wiring.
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
                # A kept register that nothing reads has no net on QN: the chain gets one.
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

    # Tie cells that the scan outputs no longer use, and buffers left driving nothing.
    set ties 0
    foreach inst [$block getInsts] {
        # Spare ties and the revision ties (eis_spare_pattern, eis_revision_ties) stay.
        if {[eis::is_spare [$inst getName]] || [string match $::eis_revision_ties [string map {\\ ""} [$inst getName]]]} continue
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set net [$it getNet] } }
        if {$net eq "NULL" || $net eq "" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && $net ne ""} { odb::dbNet_destroy $net }
            incr ties
        }
    }
    set dead [scan_stitch::remove_dead_buffers]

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

# Sourced in a layout step after global placement (flow/place.tcl; scan_stitch_out names the folder).
# Run alone: load a placed database (EIS_IN), stitch again, repair the new wiring's drive and save
# EIS_OUT/stitch.odb and stitch.def.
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
