source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::read_libs SS
read_db [eis::env EIS_IN]

# BROKEN CHAIN CASE

# EIS_BREAK "K I" joins the SI pin of flop I to the SI net of flop I-1, so that chain K is one flop
# shorter than its list and the test must fail.
if {[info exists ::env(EIS_BREAK)] && $::env(EIS_BREAK) ne ""} {
    lassign $::env(EIS_BREAK) k i
    if {$i < 1} { error "write_netlist: EIS_BREAK needs a flop index of 1 or more" }
    # Chain list formats
    set names {}
    set count 0
    set fh [open [eis::env EIS_CHAINS]]
    while {[gets $fh line] >= 0} {
        if {[regexp {^(\d+) (\d+) (\S+)$} $line -> ck ci name]} {
            if {$ck == $k} { dict set names $ci $name }
        } elseif {[regexp {^(\d+) (\S+)$} $line -> ck name]} {
            if {$ck == $k} { dict set names $count $name; incr count }
        }
    }
    close $fh
    if {![dict exists $names $i]} { error "write_netlist: chain $k has no flop $i" }
    set before [backend::inst [dict get $names [expr {$i - 1}]]]
    set flop [backend::inst [dict get $names $i]]
    set net [[$before findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    eis::msg "chain $k broken: [$flop getName] takes the scan input of [$before getName], which drops out of the chain"
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical [eis::env EIS_NETLIST]
eis::msg "netlist written to [eis::env EIS_NETLIST]"
