# The trial metal-only fix (never released), read by flow/metal_eco.tcl (step edit) through make
# metal-eco-trial: three edits of a routed layout that carries spare cells, each found by query.
#   1. Revision bit 1 (version 0x01 to 0x03): the bit's net leaves its low tie u_regs.u_rev.u_bit1
#      and joins the high tie beside it, spare_rev1_hi; the low tie then drives nothing, as a spare.
#   2. A spare buffer put into one real net: a short net on the fix's layers near a spare buffer, with
#      setup slack to spare; its driver drives the spare's input, the spare's output (a new net,
#      eco_trial_buf) drives its sinks.
#   3. A spare flip-flop's data input joined to a real net nearby (another such net); its scan input
#      and scan enable stay on the spare tie net (scan enable held low, the scan input is never
#      selected, so joining it would only load a net), and its output stays open.
# A spare is taken only if the tie net that its input leaves lies on the fix's layers alone: that net
# is routed again, and wire of it on a kept layer would change that mask. The nets of edits 2 and 3
# are functional nets (no scan input, clock or port among their pins), with
# at least min_setup ps of setup slack at their driver and min_hold ps of hold slack at each sink,
# at SS on the extracted wires of the start layout.
set min_setup 100.0
set min_hold 40.0
set search_um 15.0
set max_len_um 10.0

# 1. The revision bit.
set bit_net [fix::net_of u_regs.u_rev.u_bit1/L]
if {$bit_net eq ""} { error "trial: u_regs.u_rev.u_bit1/L drives no net" }
if {[fix::net_of spare_rev1_hi/H] ne ""} { error "trial: spare_rev1_hi/H already drives a net" }
fix::disconnect u_regs.u_rev.u_bit1/L
fix::connect spare_rev1_hi/H $bit_net

# A functional net near a point for edits 2 and 3 (see above), nearest first; "" if none.
proc trial_net {at skip} {
    global min_setup min_hold search_um max_len_um
    foreach item [fix::low_nets $at $max_len_um] {
        lassign $item name len dist
        if {$dist > $search_um} break
        if {$name in $skip || ![regexp {^[A-Za-z0-9_.]+$} $name]} continue
        set driver [fix::driver $name]
        set sinks [fix::sinks $name]
        if {$driver eq "" || [string match PIN/* $driver] || [llength $sinks] < 1 || [llength $sinks] > 3} continue
        set plain 1
        foreach pin [concat [list $driver] $sinks] {
            if {![regexp {^[A-Za-z0-9_.]+/[A-Za-z0-9_]+$} $pin] || [regexp {/(SI|SE|CLK|GCLK|ENA)$} $pin]} { set plain 0 }
        }
        if {!$plain || [fix::slack $driver] < $min_setup} continue
        set hold_ok 1
        foreach pin $sinks {
            if {[get_property [get_pins $pin] slack_min] < $min_hold} { set hold_ok 0 }
        }
        if {$hold_ok} { return $name }
    }
    return ""
}

lassign [eis::core_box] x0 y0 x1 y1
set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]

# 2. A spare buffer into a real net.
set buf ""
foreach spare [fix::spares BUF* $centre] {
    if {![fix::on_fix_layers [fix::net_of [lindex $spare 0]/A]]} continue
    set net [trial_net [fix::centre [lindex $spare 0]] [list $bit_net]]
    if {$net ne ""} {
        set buf [lindex $spare 0]
        break
    }
}
if {$buf eq ""} { error "trial: no spare buffer has a functional net within $search_um um" }
set buf_net $net
set sinks [fix::sinks $buf_net]
eis::msg "trial: spare buffer $buf into net $buf_net (driver [fix::driver $buf_net], slack [format %.1f [fix::slack [fix::driver $buf_net]]] ps; sinks [join $sinks {, }])"
fix::move $buf/A $buf_net
fix::new_net eco_trial_buf
fix::connect $buf/Y eco_trial_buf
foreach pin $sinks { fix::move $pin eco_trial_buf }

# 3. A spare flip-flop's data input.
set dff ""
foreach spare [fix::spares SDF* $centre] {
    if {![fix::on_fix_layers [fix::net_of [lindex $spare 0]/D]]} continue
    set net [trial_net [fix::centre [lindex $spare 0]] [list $bit_net $buf_net eco_trial_buf]]
    if {$net ne ""} {
        set dff [lindex $spare 0]
        break
    }
}
if {$dff eq ""} { error "trial: no spare flip-flop has a functional net within $search_um um" }
eis::msg "trial: spare flip-flop $dff: D joins net $net (driver [fix::driver $net]); SI and SE stay on [fix::net_of $dff/SI], QN open"
fix::move $dff/D $net
set hold [get_property [get_pins $dff/D] slack_min]
eis::msg "trial: hold slack at $dff/D at SS: [format %.1f $hold] ps"
if {$hold < $min_hold} { error "trial: hold slack at $dff/D is $hold ps, under $min_hold" }
