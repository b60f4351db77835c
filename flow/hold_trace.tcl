source flow/setup.tcl
source flow/lib/eis.tcl
source flow/lib/backend.tcl
eis::begin hold_trace

set in [eis::env EIS_IN]
set chains_file [eis::env EIS_CHAINS]
set file [eis::env EIS_FILE]
set build [eis::env EIS_BUILD]
set rules $eis_platform/rcx_patterns.rules
set rc [expr {[info exists ::env(EIS_RC)] && $::env(EIS_RC) ne "" ? $::env(EIS_RC) : "extract"}]
if {$rc ni {extract placement}} { error "hold_trace: EIS_RC is $rc, not extract or placement" }
set_thread_count 4

namespace eval hold {
    # Clock branch by net name
    variable net_branch
    array set net_branch {}
    variable macro_gates {}
}

# LOADING
eis::load_scenes $in
set ::clock_tree_built 1
eis::read_func_constraints
set_propagated_clock [all_clocks]
set hold::macro_gates [dict get [backend::gate_classes] macro]

# STRUCTURE

# Hold buffer instance
proc hold::is_hold {inst} {
    return [string match hold* [$inst getName]]
}

# Driver of a net
proc hold::driver {net} {
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { return [list iterm $it] }
    }
    foreach bt [$net getBTerms] {
        if {[$bt getIoType] eq "INPUT"} { return [list bterm $bt] }
    }
    return {}
}

# Pin name without escapes
proc hold::iterm_name {it} {
    return [string map {\\ ""} "[[$it getInst] getName]/[[$it getMTerm] getName]"]
}

proc hold::inst_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Clock pin of an instance
proc hold::clock_iterm {inst} {
    foreach name {CLK clk} {
        set it [$inst findITerm $name]
        if {$it ni {NULL ""}} { return $it }
    }
    return {}
}

# Clock branch of an instance
proc hold::branch_of {inst} {
    variable net_branch
    set it [hold::clock_iterm $inst]
    if {$it eq ""} { return [list - none] }
    set net [$it getNet]
    set seen {}
    set answer [list - none]
    while {$net ni {NULL ""}} {
        set name [$net getName]
        if {[info exists net_branch($name)]} { set answer $net_branch($name); break }
        lappend seen $name
        set d [hold::driver $net]
        if {$d eq ""} break
        lassign $d type obj
        if {$type eq "bterm"} {
            set port [$obj getName]
            set answer [list $port [expr {$port eq "apb_pclk" ? "apb" : ($port eq "core_clk" ? "trunk" : "port")}]]
            break
        }
        set drv [$obj getInst]
        set dname [hold::inst_name $drv]
        set master [[$drv getMaster] getName]
        if {[string match ICG* $master]} {
            if {[$drv getName] in $hold::macro_gates || $dname in $hold::macro_gates} {
                set answer [list $dname macro]
            } else {
                set up [hold::branch_of $drv]
                set answer [list $dname [expr {[lindex $up 1] eq "apb" ? "apb" : "gated"}]]
            }
            break
        }
        if {[string match clk_free* [$drv getName]]} { set answer [list $dname free]; break }
        if {!([string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master])} {
            set answer [list $dname other]
            break
        }
        set net [[$drv findITerm A] getNet]
    }
    foreach name $seen { set net_branch($name) $answer }
    return $answer
}

# Class of an end pin
proc hold::pin_class {it} {
    set inst [$it getInst]
    set master [$inst getMaster]
    set pin [[$it getMTerm] getName]
    set m [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match SDF* $m] && $pin eq "SI"} { return scan }
    if {[regexp {^(SDF|DFF)} $m] && $pin eq "D"} { return data }
    if {[string match ICG* $m] && $pin eq "ENA"} { return enable }
    return other
}

# Hold buffers and their chains
set buffers {}
foreach inst [[eis::block] getInsts] {
    if {[hold::is_hold $inst]} { lappend buffers $inst }
}
eis::msg "[llength $buffers] hold buffers (instances named hold*)"

# End pins by name
set ends [dict create]
set buffer_lines {}
foreach inst $buffers {
    set name [hold::inst_name $inst]
    set master [[$inst getMaster] getName]
    set a [$inst findITerm A]
    set y [$inst findITerm Y]
    set driver -
    set end_names {}
    if {$a ni {NULL ""} && $y ni {NULL ""}} {
        # Backward to the driver
        set net [$a getNet]
        set steps 0
        while {$net ni {NULL ""} && [incr steps] < 1000} {
            set d [hold::driver $net]
            if {$d eq ""} break
            lassign $d type obj
            if {$type eq "bterm"} { set driver [$obj getName]; break }
            if {[hold::is_hold [$obj getInst]]} {
                set net [[[$obj getInst] findITerm A] getNet]
                continue
            }
            set driver [hold::iterm_name $obj]
            break
        }
        # Forward to the end pins
        set todo [list [$y getNet]]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {$net in {NULL ""}} continue
            foreach it [$net getITerms] {
                if {![$it isInputSignal]} continue
                set load [$it getInst]
                if {[hold::is_hold $load]} {
                    lappend todo [[$load findITerm Y] getNet]
                    continue
                }
                set e [hold::iterm_name $it]
                if {![dict exists $ends $e]} { dict set ends $e [list iterm $it [hold::pin_class $it]] }
                lappend end_names $e
            }
            foreach bt [$net getBTerms] {
                if {[$bt getIoType] ne "OUTPUT"} continue
                set e [$bt getName]
                if {![dict exists $ends $e]} { dict set ends $e [list bterm $bt port] }
                lappend end_names $e
            }
        }
    }
    set end_names [lsort -unique $end_names]
    lappend buffer_lines [list $name $master $driver [expr {[llength $end_names] ? [join $end_names ,] : "-"}]]
}
eis::msg "[dict size $ends] end pins served by the hold buffers"

# Worst hold path through pin
proc hold::worst {e kind class scene} {
    if {$kind eq "bterm"} {
        set pin [get_ports $e]
    } else {
        set pin [get_pins $e]
    }
    set how [expr {$class eq "other" ? "-through" : "-to"}]
    return [lindex [find_timing_paths $how $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
}

# Hold slack of every end
proc hold::slacks {ends scenes} {
    set result {}
    foreach scene $scenes {
        dict for {e v} $ends {
            lassign $v kind obj class
            set p [hold::worst $e $kind $class $scene]
            set s inf
            if {$p ne ""} {
                set s [get_property $p slack]
                if {![string is double -strict $s] || abs($s) > 1e6} { set s inf } else { set s [format %.2f $s] }
            }
            dict set result $scene $e $s
        }
    }
    return $result
}

# TIMING WITH HOLD BUFFERS
if {$rc eq "extract"} { pnr::extract $rules } else { estimate_parasitics -placement }
lassign [eis::slack_summary] wns tns whs_in_ext
set in_ext [hold::slacks $ends {ff ss}]
eis::msg [format "buffers in, parasitics by $rc: hold WNS %.1f ps" $whs_in_ext]

# Branch mean arrivals at FF
set branch_sum [dict create]
foreach clock {core_clk apb_pclk} {
    foreach sink [backend::clock_sinks $clock] {
        lassign $sink pin group
        set parts [split $pin /]
        set inst [backend::inst [join [lrange $parts 0 end-1] /]]
        lassign [hold::branch_of $inst] branch kind
        set t [backend::pin_arrival $pin $clock ff]
        if {![llength $t]} { error "hold_trace: no arrival of $clock at $pin" }
        set mid [expr {([lindex $t 0] + [lindex $t 1]) / 2.0}]
        if {![dict exists $branch_sum $branch]} { dict set branch_sum $branch [list $kind 0 0.0] }
        lassign [dict get $branch_sum $branch] k n sum
        dict set branch_sum $branch [list $k [incr n] [expr {$sum + $mid}]]
    }
}

estimate_parasitics -placement
lassign [eis::slack_summary] wns tns whs_in_est
set in_est [hold::slacks $ends {ff}]
eis::msg [format "buffers in, estimated from the placement: hold WNS %.1f ps" $whs_in_est]

# TIMING WITHOUT HOLD BUFFERS

# The buffers are removed from this session's copy only, and nothing is saved.
set names [lmap inst $buffers { $inst getName }]
remove_buffers [get_cells $names]
set left 0
foreach inst [[eis::block] getInsts] {
    if {[hold::is_hold $inst]} { incr left }
}
if {$left} { error "hold_trace: $left hold buffers are left after remove_buffers" }
estimate_parasitics -placement
lassign [eis::slack_summary] wns tns whs_out
set out_est [hold::slacks $ends {ff tt ss}]
eis::msg [format "buffers out, estimated from the placement: hold WNS %.1f ps" $whs_out]

# Worst path, buffers out
set end_lines {}
dict for {e v} $ends {
    lassign $v kind obj class
    set p [hold::worst $e $kind $class ff]
    set cap [list - none]
    if {$kind eq "bterm"} {
        set cap [list port port]
    } elseif {$class ne "other"} {
        # Capture branch
        set cap [hold::branch_of [$obj getInst]]
    }
    set start -
    set endpoint -
    set ep_class -
    set launch [list - none]
    if {$p ne ""} {
        set sp [get_property $p startpoint]
        set ep [get_property $p endpoint]
        set start [get_full_name $sp]
        set endpoint [get_full_name $ep]
        if {[get_property $sp is_port]} {
            set launch [list $start port]
        } else {
            set launch [hold::branch_of [sta::sta_to_db_inst [$sp instance]]]
        }
        if {[get_property $ep is_port]} {
            set ep_class port
            set ep_cap [list port port]
        } else {
            set ep_iterm [sta::sta_to_db_pin $ep]
            set ep_class [hold::pin_class $ep_iterm]
            set ep_cap [hold::branch_of [$ep_iterm getInst]]
        }
        if {$class eq "other"} { set cap $ep_cap }
    }
    lappend end_lines [list $e $class {*}$cap {*}$launch $start $endpoint $ep_class \
        [dict get $out_est ff $e] [dict get $out_est tt $e] [dict get $out_est ss $e] [dict get $in_est ff $e] \
        [dict get $in_ext ff $e] [dict get $in_ext ss $e]]
}

# SCAN CHAIN LINKS
set link_lines {}
set fh [open $chains_file]
set last {}
while {[gets $fh line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> k clock length]} { set last {}; continue }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> k idx name]} {
        close $fh
        error "hold_trace: unparsed line in $chains_file: $line"
    }
    set inst [[eis::block] findInst $name]
    if {$inst in {NULL ""}} { set inst [[eis::block] findInst [string map {\\ ""} $name]] }
    if {$inst in {NULL ""}} { close $fh; error "hold_trace: no instance $name of chain $k in the layout" }
    set here [list [hold::inst_name $inst] {*}[hold::branch_of $inst]]
    if {[llength $last]} {
        lappend link_lines [list $k $idx [lindex $last 0] [lindex $here 0] [lindex $last 1] [lindex $here 1] [lindex $last 2] [lindex $here 2]]
    }
    set last $here
}
close $fh

# DUMP
file mkdir [file dirname $file]
set fh [open $file w]
puts $fh "# Hold buffers traced to their ends (generated by flow/hold_trace.tcl; fields tab-separated)."
puts $fh "# buffer NAME MASTER DRIVER ENDS(comma-separated)"
puts $fh "# end PIN CLASS CAPTURE_BRANCH CAPTURE_KIND LAUNCH_BRANCH LAUNCH_KIND START ENDPOINT ENDPOINT_CLASS OUT_EST_FF OUT_EST_TT OUT_EST_SS IN_EST_FF IN_EXT_FF IN_EXT_SS (hold slack, ps)"
puts $fh "# link CHAIN INDEX FROM TO FROM_BRANCH TO_BRANCH FROM_KIND TO_KIND"
puts $fh "# branch NAME KIND REGISTERS MEAN_ARRIVAL_FF (ps, buffers in, extracted)"
puts $fh "meta\tbuild\t$build"
puts $fh "meta\tlayout\t$in"
puts $fh "meta\tchains\t$chains_file"
puts $fh "meta\trc_after\t[expr {$rc eq "extract" ? "extracted from the routed wires" : "estimated from the placement (no routes)"}]"
puts $fh "meta\tscenes\tss tt ff (slacks at ff, before repair also at tt and ss, with the buffers in also at ss; branch arrivals at ff)"
puts $fh "meta\tconstraints\t$eis_func_sdc with scan_en free (eis::read_func_constraints)"
puts $fh [format "meta\thold_wns_in_ext_all_scenes\t%.2f" $whs_in_ext]
puts $fh [format "meta\thold_wns_in_est_all_scenes\t%.2f" $whs_in_est]
puts $fh [format "meta\thold_wns_out_est_all_scenes\t%.2f" $whs_out]
foreach b $buffer_lines { puts $fh "buffer\t[join $b \t]" }
foreach e $end_lines { puts $fh "end\t[join $e \t]" }
foreach l $link_lines { puts $fh "link\t[join $l \t]" }
dict for {branch v} $branch_sum {
    lassign $v kind n sum
    puts $fh [format "branch\t%s\t%s\t%d\t%.2f" $branch $kind $n [expr {$sum / $n}]]
}
puts $fh "count\tbuffers\t[llength $buffer_lines]"
puts $fh "count\tends\t[llength $end_lines]"
puts $fh "count\tlinks\t[llength $link_lines]"
close $fh
eis::msg "hold trace: [llength $buffer_lines] buffers, [llength $end_lines] ends, [llength $link_lines] chain links written to $file"
eis::end
