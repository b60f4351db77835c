if {[info procs ::eis::msg] eq ""} {
    source flow/setup.tcl
    source flow/lib/eis.tcl
}
source flow/lib/backend.tcl

namespace eval spares {
    # Spare mix of one cluster. The empty master of dff stands for the design's own scan flop, which
    # is found by query.
    variable mix {
        inv   INVx1    2
        buf   BUFx2    1
        nand2 NAND2x1  2
        nand3 NAND3x1  1
        nor2  NOR2x1   1
        nor3  NOR3x1   1
        ao21  AO21x1   1
        ao22  AO22x1   1
        oa21  OA21x2   1
        oa22  OA22x2   1
        xor2  XOR2x1   1
        dff   {}       1
        tiehi TIEHIx1  1
        tielo TIELOx1  1
    }
    variable vt L
    # Spare count, share of logic
    variable share 0.01
    # Control units with own clusters
    variable control {
        est_seq   {u_est.u_seq.}                 {}
        rsmp_slot {u_rsmp.u_slot.}               {}
        rsmp_ctrl {u_rsmp.u_step. u_rsmp.u_box.} {}
        regs_core {u_regs.}                      core_clk
        regs_apb  {u_regs.}                      apb_pclk
        axi       {u_axi.}                       {}
    }
    # Shortest row for grid clusters
    variable min_row_piece 20.0
    # Search radius in um
    variable search_um 30.0
    # Row occupancy
    variable rows {}
    variable used {}
    variable row_h 0
    variable row_y0 0
    variable placed {}
}

# REVISION TIES

# Revision tie cells by bit
proc spares::revision_ties {} {
    set found {}
    foreach inst [[eis::block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match $::eis_revision_ties $name]} continue
        if {![regexp {(\d+)$} $name -> bit]} { error "spares: revision tie $name has no bit number" }
        lappend found [list $bit $inst]
    }
    return [lsort -integer -index 0 $found]
}

proc spares::tie_output {inst} {
    foreach it [$inst getITerms] {
        if {[$it isOutputSignal]} { return $it }
    }
    error "spares: [$inst getName] has no output pin"
}

# Keep the revision ties
proc spares::keep_revision_ties {} {
    set ties [spares::revision_ties]
    if {![llength $ties]} {
        eis::msg "revision ties: none match $::eis_revision_ties in this netlist; no revision pairs will be placed"
        return 0
    }
    if {[llength $ties] != 8} {
        error "spares: [llength $ties] instances match $::eis_revision_ties, not the eight bits of the version byte"
    }
    foreach t $ties {
        lassign $t bit inst
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master]} { error "spares: revision bit $bit is a $master, not a tie cell" }
        set net [[spares::tie_output $inst] getNet]
        if {$net in {NULL ""}} { error "spares: revision tie [$inst getName] drives no net" }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    eis::msg "revision ties: [llength $ties] wrapper ties and their nets kept (dont_touch) through the repairs"
    return [llength $ties]
}

# ROWS AND FREE SITES

# Row pieces and occupancy
proc spares::occupancy {} {
    variable rows
    variable used
    variable row_h
    variable row_y0
    set block [eis::block]
    set rows {}
    set used {}
    set ys {}
    foreach row [$block getRows] {
        set b [$row getBBox]
        lappend ys [$b yMin]
        set row_h [expr {[$b yMax] - [$b yMin]}]
    }
    set row_y0 [tcl::mathfunc::min {*}$ys]
    foreach row [$block getRows] {
        set b [$row getBBox]
        set k [expr {([$b yMin] - $row_y0) / $row_h}]
        dict lappend rows $k [list [$b xMin] [$b xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        spares::mark [$inst getBBox]
    }
}

proc spares::mark {b} {
    variable used
    variable row_h
    variable row_y0
    set k0 [expr {max(0, ([$b yMin] - $row_y0) / $row_h)}]
    set k1 [expr {([$b yMax] - 1 - $row_y0) / $row_h}]
    for {set k $k0} {$k <= $k1} {incr k} {
        dict lappend used $k [list [$b xMin] [$b xMax]]
    }
}

proc spares::mark_box {x0 y0 x1 y1} {
    variable used
    variable row_h
    variable row_y0
    for {set k [expr {($y0 - $row_y0) / $row_h}]} {$k <= ($y1 - 1 - $row_y0) / $row_h} {incr k} {
        dict lappend used $k [list $x0 $x1]
    }
}

# Nearest legal place
proc spares::find_place {tx ty w min_piece} {
    variable rows
    variable used
    variable row_h
    variable row_y0
    variable search_um
    set reach [eis::dbu $search_um]
    set best {}
    set best_cost [expr {2 * $reach}]
    set kt [expr {int(floor(($ty - $row_y0) / double($row_h)))}]
    for {set d 0} {$d * $row_h <= $best_cost && $d * $row_h <= $reach} {incr d} {
        foreach k [lsort -unique [list [expr {$kt - $d}] [expr {$kt + $d}]]] {
            if {![dict exists $rows $k]} continue
            set ry [expr {$row_y0 + $k * $row_h}]
            set dy [expr {abs($ry + $row_h / 2 - $ty)}]
            set taken {}
            if {[dict exists $used $k]} {
                foreach iv [dict get $used $k] {
                    lassign $iv a b
                    if {$b > $tx - $reach - $w && $a < $tx + $reach + $w} { lappend taken $iv }
                }
            }
            set taken [lsort -integer -index 0 $taken]
            foreach piece [dict get $rows $k] {
                lassign $piece p0 p1 orient site
                if {$p1 - $p0 < $min_piece} continue
                # Free gaps of the piece
                set gaps {}
                set x $p0
                foreach iv $taken {
                    lassign $iv a b
                    if {$b <= $x || $a >= $p1} continue
                    if {$a > $x} { lappend gaps [list $x [expr {min($a, $p1)}]] }
                    set x [expr {max($x, $b)}]
                }
                if {$x < $p1} { lappend gaps [list $x $p1] }
                foreach g $gaps {
                    lassign $g g0 g1
                    if {$g1 - $g0 < $w} continue
                    # Candidate nearest the target
                    set want [expr {$tx - $w / 2}]
                    set cands {}
                    foreach c [list $want $g0 [expr {$g1 - $w}]] {
                        set c [expr {max($g0, min($g1 - $w, $c))}]
                        set c [expr {$p0 + (($c - $p0) / $site) * $site}]
                        foreach cc [list $c [expr {$c + $site}] [expr {$c + 2 * $site}] [expr {$c - $site}] [expr {$c - 2 * $site}]] {
                            if {$cc < $g0 || $cc + $w > $g1} continue
                            set left [expr {$cc - $g0}]
                            set right [expr {$g1 - $cc - $w}]
                            if {($left != 0 && $left < 2 * $site) || ($right != 0 && $right < 2 * $site)} continue
                            lappend cands $cc
                        }
                    }
                    foreach cc $cands {
                        set cost [expr {abs($cc + $w / 2 - $tx) + $dy}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $cc $ry $orient]
                        }
                    }
                }
            }
        }
    }
    return $best
}

# Place a row of cells
proc spares::put {insts tx ty min_piece} {
    variable placed
    set w 0
    foreach inst $insts { incr w [[$inst getMaster] getWidth] }
    set at [spares::find_place $tx $ty $w $min_piece]
    if {![llength $at]} {
        error [format "spares: no free place %.1f um wide within %.0f um of (%.2f, %.2f) for %s" [eis::um $w] \
            $spares::search_um [eis::um $tx] [eis::um $ty] [lmap i $insts { $i getName }]]
    }
    lassign $at x y orient
    foreach inst $insts {
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set h [[$inst getMaster] getHeight]
        spares::mark_box $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $h}]
        dict set placed [$inst getName] [list $x $y]
        incr x [[$inst getMaster] getWidth]
    }
}

# MIX, COUNT AND CLUSTER CENTRES

# Most used scan flop master
proc spares::flop_master {} {
    set counts {}
    foreach inst [[eis::block] getInsts] {
        set m [[$inst getMaster] getName]
        if {[string match SDFH* $m] && ![eis::is_spare [$inst getName]]} { dict incr counts $m }
    }
    if {![dict size $counts]} { error "spares: the design holds no scan flop" }
    set best ""
    dict for {m n} $counts {
        if {$best eq "" || $n > [dict get $counts $best]} { set best $m }
    }
    return $best
}

# Logic cells, as synthesis counts
proc spares::logic_cells {} {
    set n 0
    foreach inst [[eis::block] getInsts] {
        set m [$inst getMaster]
        if {[$m isBlock] || [$m getType] ne "CORE"} continue
        if {[regexp {^(BUF|HB|TIE|TAPCELL|FILLER|DECAP)} [$m getName]]} continue
        incr n
    }
    return $n
}

# Soft blockages in dbu
proc spares::blockages {} {
    set boxes {}
    foreach b [[eis::block] getBlockages] {
        set r [$b getBBox]
        lappend boxes [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    }
    return $boxes
}

# Point free for a cluster
proc spares::point_ok {x y min_piece blockages} {
    variable rows
    variable row_h
    variable row_y0
    set k [expr {int(floor(($y - $row_y0) / double($row_h)))}]
    if {![dict exists $rows $k]} { return 0 }
    set on 0
    foreach piece [dict get $rows $k] {
        lassign $piece p0 p1
        if {$x >= $p0 && $x < $p1 && $p1 - $p0 >= $min_piece} { set on 1 }
    }
    if {!$on} { return 0 }
    foreach b $blockages {
        lassign $b x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Regular grid of cluster points
proc spares::grid {n min_piece} {
    variable rows
    variable row_h
    lassign [eis::core_box] cx0 cy0 cx1 cy1
    set area 0.0
    dict for {k pieces} $rows {
        foreach p $pieces {
            lassign $p p0 p1
            if {$p1 - $p0 >= $min_piece} { set area [expr {$area + [eis::um [expr {$p1 - $p0}]] * [eis::um $row_h]}] }
        }
    }
    set blockages [spares::blockages]
    set pitch [expr {2.0 * sqrt($area / $n)}]
    while {$pitch > 1.0} {
        set nx [expr {max(1, int(round(($cx1 - $cx0) / $pitch)))}]
        set ny [expr {max(1, int(round(($cy1 - $cy0) / $pitch)))}]
        set points {}
        for {set j 0} {$j < $ny} {incr j} {
            for {set i 0} {$i < $nx} {incr i} {
                set x [eis::dbu [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $nx}]]
                set y [eis::dbu [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $ny}]]
                if {[spares::point_ok $x $y $min_piece $blockages]} { lappend points [list $x $y] }
            }
        }
        if {[llength $points] >= $n} {
            return [list [format %.1f [expr {($cx1 - $cx0) / $nx}]] [format %.1f [expr {($cy1 - $cy0) / $ny}]] $points]
        }
        set pitch [expr {$pitch * 0.97}]
    }
    error "spares: no grid of $n points fits the rows"
}

# Channel middles between macros
proc spares::channels {min_piece {min_rows 20}} {
    variable rows
    variable row_h
    variable row_y0
    set groups {}
    dict for {k pieces} $rows {
        foreach p $pieces {
            lassign $p p0 p1
            if {$p1 - $p0 >= $min_piece} continue
            dict lappend groups [list $p0 $p1] [expr {$row_y0 + $k * $row_h + $row_h / 2}]
        }
    }
    set found {}
    dict for {span ys} $groups {
        if {[llength $ys] < $min_rows} continue
        lassign $span p0 p1
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        lappend found [list [expr {($p0 + $p1) / 2}] $y [llength $ys]]
    }
    return [lsort -integer -index 0 $found]
}

# Centre of a unit's registers
proc spares::unit_centre {prefixes clock} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach inst [[eis::block] getInsts] {
        set m [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF)} $m]} continue
        set name [string map {\\ ""} [$inst getName]]
        set hit 0
        foreach p $prefixes { if {[string match $p* $name]} { set hit 1; break } }
        if {!$hit} continue
        if {$clock ne "" && [eis::flop_clock $inst] ne $clock} continue
        set b [$inst getBBox]
        set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2.0}]
        set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2.0}]
        incr n
    }
    if {!$n} { return {} }
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}] $n]
}

# INSERTION

proc spares::new_inst {master name} {
    set m [[ord::get_db] findMaster $master]
    if {$m in {NULL ""}} { error "spares: the kit has no cell $master" }
    set inst [odb::dbInst_create [eis::block] $m $name]
    if {$inst in {NULL ""}} { error "spares: could not make $name" }
    return $inst
}

proc spares::connect {inst pin net} {
    set it [$inst findITerm $pin]
    if {$it in {NULL ""}} { error "spares: [$inst getName] has no pin $pin" }
    $it connect $net
}

# One spare cluster
proc spares::cluster {k x y flop core_net min_piece} {
    variable mix
    variable vt
    set block [eis::block]
    lassign $::eis_tie_low tie_lo lo_pin
    lassign $::eis_tie_high tie_hi hi_pin
    set tie [spares::new_inst $tie_lo "spare_c${k}_tiein"]
    # The tie net is named apart from its tie cell, because a Verilog netlist cannot hold a net and an
    # instance of the same name.
    set net [odb::dbNet_create $block "spare_c${k}_tie_lo"]
    spares::connect $tie $lo_pin $net
    spares::put [list $tie] $x $y $min_piece
    set made [list $tie]
    set order [concat {dff} [lsearch -all -inline -not [dict keys [spares::mix_dict]] dff]]
    foreach type $order {
        lassign [dict get [spares::mix_dict] $type] cell count
        for {set n 0} {$n < $count} {incr n} {
            set iname "spare_c${k}_${type}${n}"
            switch -- $type {
                dff   { set master $flop }
                tiehi { set master $tie_hi }
                tielo { set master $tie_lo }
                default { set master [backend::cell $cell $vt] }
            }
            set inst [spares::new_inst $master $iname]
            foreach it [$inst getITerms] {
                set mt [$it getMTerm]
                if {[$mt getSigType] in {POWER GROUND}} continue
                if {[$mt getIoType] ne "INPUT"} continue
                if {$type eq "dff" && [$mt getName] eq "CLK"} {
                    $it connect $core_net
                } else {
                    $it connect $net
                }
            }
            spares::put [list $inst] $x $y $min_piece
            lappend made $inst
        }
    }
    return $made
}

proc spares::mix_dict {} {
    variable mix
    set d {}
    foreach {type cell count} $mix { dict set d $type [list $cell $count] }
    return $d
}

# Revision tie pairs
proc spares::revision_pairs {min_piece} {
    lassign $::eis_tie_low tie_lo lo_pin
    lassign $::eis_tie_high tie_hi hi_pin
    set pairs {}
    foreach t [spares::revision_ties] {
        lassign $t bit inst
        set net [[spares::tie_output $inst] getNet]
        set loads {}
        foreach it [$net getITerms] {
            if {[$it getInst] ne $inst} { lappend loads $it }
        }
        if {![llength $loads]} { error "spares: revision tie [$inst getName] drives no load" }
        lassign [backend::iterms_centre $loads] lx ly
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            set other [spares::new_inst $tie_lo "spare_rev${bit}_lo"]
        } else {
            set other [spares::new_inst $tie_hi "spare_rev${bit}_hi"]
        }
        # Wrapper tie west, opposite east
        $inst setPlacementStatus PLACED
        spares::unmark [$inst getBBox]
        spares::put [list $inst $other] [eis::dbu $lx] [eis::dbu $ly] $min_piece
        $other setDoNotTouch 1
        lappend pairs [list $bit [$inst getName] [$other getName] [format %.2f [expr {abs([eis::um [lindex [$inst getLocation] 0]] - $lx) + abs([eis::um [lindex [$inst getLocation] 1]] - $ly)}]]]
    }
    return $pairs
}

proc spares::unmark {b} {
    variable used
    variable row_h
    variable row_y0
    for {set k [expr {([$b yMin] - $row_y0) / $row_h}]} {$k <= ([$b yMax] - 1 - $row_y0) / $row_h} {incr k} {
        if {![dict exists $used $k]} continue
        set keep {}
        foreach iv [dict get $used $k] {
            if {[lindex $iv 0] == [$b xMin] && [lindex $iv 1] == [$b xMax]} continue
            lappend keep $iv
        }
        dict set used $k $keep
    }
}

# Insert spares and revision pairs
proc spares::insert {dir} {
    variable share
    variable control
    variable min_row_piece
    variable placed
    set block [eis::block]
    set placed {}
    set min_piece [eis::dbu $min_row_piece]
    spares::occupancy
    set flop [spares::flop_master]
    set core_net [backend::port_net core_clk]
    set logic [spares::logic_cells]
    set per_cluster 0
    foreach {type cell count} $spares::mix { incr per_cluster $count }
    set total [expr {max(1, int(round($share * $logic / $per_cluster)))}]

    # Control clusters
    set centres {}
    foreach {name prefixes clock} $control {
        set c [spares::unit_centre $prefixes $clock]
        if {![llength $c]} { error "spares: no register of $name ([join $prefixes {, }] $clock) found" }
        lassign $c x y n
        lappend centres [list $name $x $y]
        eis::msg [format "spares: control cluster %s at (%.1f, %.1f), the centre of %d registers" $name [eis::um $x] [eis::um $y] $n]
    }
    # Channel clusters
    set channel_centres {}
    foreach c [spares::channels $min_piece] {
        lassign $c x y n
        lappend channel_centres [list channel $x $y]
        eis::msg [format "spares: channel cluster at (%.1f, %.1f), the middle of a channel of %d row pieces" [eis::um $x] [eis::um $y] $n]
    }
    set n_grid [expr {max(1, $total - [llength $centres] - [llength $channel_centres])}]
    lassign [spares::grid $n_grid $min_piece] px py points
    set k 0
    set grid_centres {}
    foreach p $points { lappend grid_centres [list grid {*}$p] }
    eis::msg "spares: [llength $points] grid clusters at a pitch of $px x $py um, [llength $channel_centres] channel clusters and [llength $centres] control clusters; $per_cluster spares each; $logic logic cells"

    set clusters {}
    foreach c [concat $grid_centres $channel_centres $centres] {
        lassign $c why x y
        # Channel clusters on short rows
        set piece [expr {$why eq "channel" ? 0 : $min_piece}]
        set made [spares::cluster $k $x $y $flop $core_net $piece]
        lappend clusters [list $k $why $x $y $made]
        incr k
    }
    set pairs [spares::revision_pairs $min_piece]

    # Put dont_touch on the tie nets and on every spare but the flops, which the clock tree builder
    # must take as sinks.
    set counts {}
    set spare_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![eis::is_spare $name]} continue
        set m [[$inst getMaster] getName]
        dict incr counts [spares::type_of $name $m]
        incr spare_count
        if {![string match SDF* $m] && ![string match DFF* $m]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[eis::is_spare [$net getName]]} { $net setDoNotTouch 1 }
    }

    # Supply connections
    global_connect

    # Legal placement, spares stay
    detailed_placement
    set moved 0.0
    dict for {name at} $placed {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set moved [expr {max($moved, [eis::um [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]])}]
    }

    set fh [open $dir/spares.txt w]
    puts $fh "# Spare cells and revision pairs of the placement (generated by flow/spares.tcl)"
    puts $fh "# cluster K: why (grid or the control unit), centre x y (um); then 'K NAME MASTER X Y' (lower-left corner, um)"
    foreach c $clusters {
        lassign $c kk why x y made
        puts $fh [format "cluster %d %s %.2f %.2f" $kk $why [eis::um $x] [eis::um $y]]
        foreach inst $made {
            lassign [$inst getLocation] ix iy
            puts $fh [format "%d %s %s %.3f %.3f" $kk [$inst getName] [[$inst getMaster] getName] [eis::um $ix] [eis::um $iy]]
        }
    }
    foreach p $pairs {
        lassign $p bit tie other dist
        puts $fh "revision $bit $tie $other (the pair stands $dist um from the centre of the bit's loads)"
    }
    close $fh
    set text {}
    dict for {t n} [lsort -stride 2 -index 0 $counts] { lappend text "$t $n" }
    eis::msg [format "spares: %d cells in %d clusters (%.2f%% of %d logic cells), by type: %s; %d revision pairs; largest move in legalisation %.3f um" \
        $spare_count [llength $clusters] [expr {100.0 * $spare_count / $logic}] $logic [join $text {, }] [llength $pairs] $moved]
    return $spare_count
}

# Spare type by name
proc spares::type_of {name master} {
    if {[regexp {^spare_rev\d+_(hi|lo)$} $name -> v]} { return "rev_$v" }
    if {[regexp {^spare_c\d+_tiein$} $name]} { return tiein }
    foreach type [lsort -decreasing [dict keys [spares::mix_dict]]] {
        if {[regexp "^spare_c\\d+_${type}\\d+\$" $name]} { return $type }
    }
    error "spares: $name ($master) has no type of the mix"
}
