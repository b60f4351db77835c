# SETTINGS
set version [eis::env EIS_VERSION]
if {![string is integer -strict $version] || $version < 0 || $version > 255} { error "cut_frame: EIS_VERSION $version is no byte" }
set forced_bits {5 6 7}
# The setup margin covers the spare inverter, the OR gate and some 30 um of M2 and M3 wire.
set min_setup_ps 100.0
set min_hold_ps 10.0

# Instance by its name before synthesis added a suffix
proc instance_of {register} {
    set found {}
    foreach inst [[eis::block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {$name eq $register || [string first "$register\$" $name] == 0} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { error "cut_frame: [llength $found] instances are named $register" }
    return [lindex $found 0]
}

# Cell that drives a net, behind buffers and inverters
proc source_of {net} {
    while 1 {
        set pin [fix::driver $net]
        if {$pin eq "" || [string match PIN/* $pin]} { return $pin }
        set inst [backend::inst [file dirname $pin]]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [fix::net_of [$inst getName]/A]
    }
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spare with every input on its tie net, and that net on the fix's layers
proc usable_spare {name} {
    set tie ""
    foreach it [[backend::inst $name] getITerms] {
        if {![$it isInputSignal] || [string match *CLK* [[$it getMTerm] getName]]} continue
        set net [$it getNet]
        if {$net in {NULL ""}} { return 0 }
        if {$tie eq ""} { set tie [$net getName] }
        if {[$net getName] ne $tie || ![eis::is_spare $tie]} { return 0 }
    }
    return [expr {$tie ne "" && [fix::on_fix_layers $tie]}]
}

# RECORD REGISTERS
# Each forced bit's D net carries cfg_est_min_inliers[k] from an inverter on the register's QN.
set record {}
foreach k $forced_bits {
    set flop [instance_of "u_frame.rec_est_min_inliers\[$k\]"]
    set data [fix::net_of $flop/D]
    set config [instance_of "u_regs.cfg_est_min_inliers\[$k\]"]
    if {[source_of $data] ne $config} {
        error "cut_frame: $flop/D is driven from [source_of $data], not from $config"
    }
    if {[llength [fix::sinks $data]] != 1} { error "cut_frame: net $data of $flop/D has other loads" }
    dict set record $k [list $flop $data]
}

# CUT NET
# blkx_cut reaches cut_q and frm_irq_ev[6] through one gate, which holds them low in reset.
set cut_gate [file dirname [fix::driver [fix::net_of [instance_of u_frame.cut_q]/D]]]
set event_gate [file dirname [fix::driver [fix::net_of [instance_of {u_frame.frm_irq_ev[6]}]/D]]]
if {$cut_gate ne $event_gate} { error "cut_frame: cut_q and frm_irq_ev\[6\] are loaded by $cut_gate and $event_gate" }
set cut_net ""
foreach it [[backend::inst $cut_gate] getITerms] {
    if {![$it isInputSignal]} continue
    set net [[$it getNet] getName]
    if {[string match u_rst_core.* [string map {\\ ""} [source_of $net]]]} continue
    if {$cut_net ne ""} { error "cut_frame: $cut_gate has two inputs from outside the core reset" }
    set cut_net $net
}
if {$cut_net eq ""} { error "cut_frame: no input of $cut_gate comes from outside the core reset" }
eis::msg "cut_frame: blkx_cut is net $cut_net (driver [fix::driver $cut_net], wire on [join [fix::wire_layers $cut_net] {, }])"

# The cut net has wire up to M5, so routing it again would change kept masks. An inverter of it
# whose output stays on the fix's layers gives the complement, and a spare inverter restores the cut.
set complement ""
foreach pin [fix::sinks $cut_net] {
    set inst [backend::inst [file dirname $pin]]
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set net [fix::net_of [$inst getName]/Y]
    if {$net ne "" && [fix::on_fix_layers $net]} {
        set complement $net
        break
    }
}
if {$complement eq ""} {
    error "cut_frame: no inverter of $cut_net drives a net on $fix_layers alone, and $cut_net has wire on [join [fix::wire_layers $cut_net] {, }]"
}
set joined [fix::driver $complement]
set joined_at [fix::centre [file dirname $joined]]

# TIMING BEFORE THE FIX
set driver_slack [fix::slack $joined]
eis::msg [format "cut_frame: complement net %s, driver %s, setup slack %.1f ps at SS" $complement $joined $driver_slack]
if {$driver_slack < $min_setup_ps} {
    error [format "cut_frame: setup slack at %s is %.1f ps, under %.1f ps" $joined $driver_slack $min_setup_ps]
}
dict for {k item} $record {
    lassign $item flop data
    set hold [get_property [get_pins $flop/D] slack_min]
    eis::msg [format "cut_frame: bit %d: %s/D on net %s, hold slack %.1f ps at SS" $k $flop $data $hold]
    if {$hold < $min_hold_ps} { error [format "cut_frame: hold slack at %s/D is %.1f ps, under %.1f ps" $flop $hold $min_hold_ps] }
}

# SPARES
set inverter ""
foreach spare [fix::spares INVx* $joined_at] {
    if {[usable_spare [lindex $spare 0]]} {
        set inverter [lindex $spare 0]
        break
    }
}
if {$inverter eq ""} { error "cut_frame: no spare inverter has its input on a tie net of the fix's layers" }
set inverter_at [fix::centre $inverter]

# OR forms with every input used: cfg on the pins named first, the cut on the others
set forms {
    AO21x* {{A1 A2} {B}}
    AO22x* {{A1 A2} {B1 B2}}
    OA22x* {{A1 B1} {A2 B2}}
}
set used [list $inverter]
set gates {}
dict for {k item} $record {
    lassign $item flop data
    set flop_at [fix::centre $flop]
    set best ""
    dict for {pattern pins} $forms {
        foreach spare [fix::spares $pattern $flop_at] {
            set name [lindex $spare 0]
            if {$name in $used || ![usable_spare $name]} continue
            set cost [expr {[distance [fix::centre $name] $inverter_at] + [lindex $spare 2]}]
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $name $cost $pins] }
        }
    }
    if {$best eq ""} { error "cut_frame: no spare AO21, AO22 or OA22 is left for bit $k" }
    lappend used [lindex $best 0]
    dict set gates $k $best
    eis::msg [format "cut_frame: bit %d: %s, %.1f um from %s and %s" $k [lindex $best 0] [lindex $best 1] $inverter $flop]
}

# EDITS
fix::move $inverter/A $complement
fix::new_net eco_frame_cut
fix::connect $inverter/Y eco_frame_cut

dict for {k item} $record {
    lassign $item flop data
    lassign [dict get $gates $k] gate cost pins
    lassign $pins config_pins cut_pins
    foreach pin $config_pins { fix::move $gate/$pin $data }
    foreach pin $cut_pins { fix::move $gate/$pin eco_frame_cut }
    fix::disconnect $flop/D
    fix::new_net eco_record_min_inliers_$k
    fix::connect $gate/Y eco_record_min_inliers_$k
    fix::connect $flop/D eco_record_min_inliers_$k
}

# VERSION BYTE
# A bit changes by moving its load to the opposite tie that the flow placed beside it.
set ties {}
foreach inst [[eis::block] getInsts] {
    if {[string match $eis_revision_ties [$inst getName]]} { lappend ties [$inst getName] }
}
if {[llength $ties] != 8} { error "cut_frame: [llength $ties] revision ties match $eis_revision_ties" }
foreach tie [lsort -dictionary $ties] {
    regexp {(\d+)$} $tie -> bit
    set master [[[backend::inst $tie] getMaster] getName]
    set value [string match TIEHI* $master]
    if {$value == (($version >> $bit) & 1)} continue
    set pin [expr {$value ? "H" : "L"}]
    set other [expr {$value ? "spare_rev${bit}_lo/L" : "spare_rev${bit}_hi/H"}]
    set net [fix::net_of $tie/$pin]
    if {$net eq "" || [fix::net_of $other] ne ""} { error "cut_frame: revision bit $bit is not on $tie with $other free" }
    fix::disconnect $tie/$pin
    fix::connect $other $net
    eis::msg "cut_frame: version bit $bit: net $net from $tie to [file dirname $other]"
}

# TIMING AFTER THE FIX
# Wires of the new nets are estimated from placement here, and the route's extraction times them.
estimate_parasitics -placement
dict for {k item} $record {
    set pin [lindex $item 0]/D
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    eis::msg [format "cut_frame: bit %d: setup slack %.1f ps, hold slack %.1f ps at %s at SS, placement estimate" $k $setup $hold $pin]
    if {$setup < $min_setup_ps || $hold < $min_hold_ps} {
        error [format "cut_frame: %s has setup slack %.1f ps and hold slack %.1f ps, under %.1f and %.1f ps" $pin $setup $hold $min_setup_ps $min_hold_ps]
    }
}
