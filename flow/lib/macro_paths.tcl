# Procedures of the clock report's one-cycle paths at the SRAM macros (flow/clock_arrivals.tcl);
# times in ps. They read a timed stage and change nothing in its layout; the paths are timed with the
# functional constraints of each sign-off level in turn, which replace the stage's own.

namespace eval macro_paths {}

# The sign-off levels whose functional-mode constraints time the paths, in this order: level eis
# (core_clk 888 ps) and level eis_1250 (800 ps), as signoff/eis.toml and signoff/eis_1250.toml name
# them; flow/clock_report.py checks the names and the period read against those files.
set macro_paths::levels {
    eis      constraints/eis_func.sdc
    eis_1250 constraints/eis_func_1250.sdc
}

# The SRAM macro groups of core_clk (the specification, 4.1), each found by its master and the
# hierarchy name of its instances: {group master instance_pattern capture_pattern}. capture_pattern
# names the registers that the group's one-cycle reads must reach, for the two reads on which the
# clock tree's skew lands (the specification, 10): the window banks through the aligner into the SAD
# columns, the source cache through the 2 x 2 select into the interpolator; {} where the reads are
# not reported.
set macro_paths::groups {
    window_banks fakeram_256x64  u_win_* u_sad.g_col*
    source_cache fakeram_256x64  u_src_* u_rsmp.u_interp.*
    block_queue  fakeram_256x128 *       {}
    vector_table fakeram7_256x32 *       {}
}

# The macros of each group: a dict {group {sta_cell ...}}, in the order of macro_paths::groups. A
# macro in no group or in two is an error.
proc macro_paths::group_cells {} {
    set found {}
    foreach {group master pattern capture} $::macro_paths::groups { dict set found $group {} }
    foreach inst [eis::macros] {
        set name [$inst getName]
        set hits {}
        foreach {group master pattern capture} $::macro_paths::groups {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} { lappend hits $group }
        }
        if {[llength $hits] != 1} { error "macro_paths: macro $name ([[$inst getMaster] getName]) is in [llength $hits] groups: $hits" }
        dict lappend found [lindex $hits 0] [get_cells $name]
    }
    return $found
}

# The register clock pin of an STA instance, or {} if it is no register or macro.
proc macro_paths::clock_pin_of {sta_inst} {
    return [lindex [get_pins -quiet -of_objects $sta_inst -filter "is_register_clock == 1"] 0]
}

# The worst of the given timing paths (find_timing_paths, one a path end) and how many there are,
# with each end checked by a test on it: {ends others slack gain skew start end}, times in ps, where
# others counts the ends that fail the test (the command `test` with the path end appended); of the
# worst path, gain is the part of the slack that the clock arrivals give (capture less launch
# arrival for setup, launch less capture for hold, as timed, with the reconvergence credit) and skew
# the capture less the launch clock pin's mid arrival (midway between early and late); both - where
# the worst path starts at no register. {0 0} if there is no path.
proc macro_paths::worst_path {path_ends check test} {
    if {![llength $path_ends]} { return {0 0} }
    set others 0
    set worst ""
    foreach pe $path_ends {
        if {![{*}$test $pe]} { incr others }
        if {$worst eq "" || [$pe slack] < [$worst slack]} { set worst $pe }
    }
    set start [get_property $worst startpoint]
    set gain -
    set skew -
    if {[macro_paths::starts_at_register $worst]} {
        set launch_pin [get_full_name [macro_paths::clock_pin_of [$start instance]]]
        set launch [backend::pin_arrival $launch_pin core_clk ""]
        set capture_pin [get_full_name [get_property $worst endpoint_clock_pin]]
        set capture_at [backend::pin_arrival $capture_pin core_clk ""]
        if {![llength $launch] || ![llength $capture_at]} { error "macro_paths: no arrival of core_clk at $launch_pin or $capture_pin" }
        set capture [expr {[$worst target_clk_delay] * 1e12}]
        set crpr [expr {[$worst check_crpr] * 1e12}]
        if {$check eq "setup"} {
            set gain [format %.3f [expr {$capture - [lindex $launch 1] + $crpr}]]
        } else {
            set gain [format %.3f [expr {[lindex $launch 0] - $capture + $crpr}]]
        }
        set skew [format %.3f [expr {([tcl::mathop::+ {*}$capture_at] - [tcl::mathop::+ {*}$launch]) / 2.0}]]
    }
    return [list [llength $path_ends] $others [format %.3f [expr {[$worst slack] * 1e12}]] $gain $skew \
        [get_full_name $start] [get_full_name [get_property $worst endpoint]]]
}

# Whether a path end's endpoint is a register's data pin whose instance name matches a pattern.
proc macro_paths::ends_in {pattern pe} {
    set inst [[get_property $pe endpoint] instance]
    return [expr {[string match $pattern [get_full_name $inst]] && [llength [macro_paths::clock_pin_of $inst]]}]
}

# Whether a path end starts at a register (or macro) clocked by a register clock pin.
proc macro_paths::starts_at_register {pe} {
    set start [get_property $pe startpoint]
    if {[$start instance] in {NULL ""}} { return 0 }
    return [expr {[llength [macro_paths::clock_pin_of [$start instance]]] > 0}]
}

# The worst path to each end of the paths from (-from) or to (-to) the given pins, for a setup or
# hold check; no path if there is no pin.
proc macro_paths::find_paths {side pins check} {
    if {![llength $pins]} { return {} }
    return [find_timing_paths $side $pins -path_delay [dict get {setup max hold min} $check] \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Times the stage with one level's functional constraints alone: a timing mode named after the level
# takes them, read as sign-off reads them (scan_en held at 0 by the SDC), with the clocks propagated.
# The first such mode replaces the stage's own constraints; each later one takes over the session's
# one scene (corner, libraries and parasitics stay as they are). Returns core_clk's period in ps.
proc macro_paths::use_level {level sdc} {
    set_mode $level
    if {[llength [all_clocks]]} { error "macro_paths: mode $level holds clocks before $sdc is read" }
    read_sdc $sdc
    set scenes [get_scenes -modes $level]
    if {[llength $scenes] != 1} { error "macro_paths: mode $level times [llength $scenes] scenes, not 1" }
    set_propagated_clock [all_clocks]
    return [format %.3f [expr {[sta::time_ui_sta [get_property [get_clocks core_clk] period]] * 1e12}]]
}

# One line of macro_paths::write from the result of macro_paths::worst_path.
proc macro_paths::put_path {fh corner group kind check result} {
    if {[lindex $result 0] == 0} {
        puts $fh "$corner $group $kind $check 0 0 - - - - -"
        return
    }
    puts $fh [join [concat [list $corner $group $kind $check] $result]]
}

# Writes the worst one-cycle paths at the SRAM macros of each group at one corner, for the given
# checks (setup, hold), at each level of macro_paths::levels. Each group's macro clock pins come
# first, one a line: corner group pin PIN. Then each level's section: its line
#   corner level LEVEL period_ps SDC
# and one line a group, path and check, timed with that level's constraints:
#   corner group read|input check ends others slack_ps clk_gain_ps skew_ps startpoint endpoint
# read: from the macros' clock pins to the capture registers (others: ends elsewhere); input: from
# registers to the macros' address, data and enable pins (others: ends that start elsewhere). Then, in
# each level's section, the clock gates' enables as the groups register_gates and macro_gates:
#   corner register_gates|macro_gates enable check ends others slack_ps clk_gain_ps skew_ps startpoint endpoint
# (others: ends that start at no register, such as an APB side's enable from its port). A group without a path is written with 0 ends and - for
# the figures. Returns the number of path lines.
proc macro_paths::write {file corner checks} {
    set cells [macro_paths::group_cells]
    set fh [open $file w]
    puts $fh "# One-cycle paths at the SRAM macros, worst slack by group, corner $corner, at each level (generated by flow/lib/macro_paths.tcl)."
    puts $fh "# corner group pin PIN"
    puts $fh "# corner level LEVEL period_ps SDC"
    puts $fh "# corner group read|input check ends others slack_ps clk_gain_ps skew_ps startpoint endpoint"
    set clock_pins {}
    set input_pins {}
    foreach {group master pattern capture} $::macro_paths::groups {
        dict set clock_pins $group {}
        dict set input_pins $group {}
        foreach cell [dict get $cells $group] {
            set clk [macro_paths::clock_pin_of $cell]
            if {![llength $clk]} { error "macro_paths: macro [get_full_name $cell] has no clock pin" }
            dict lappend clock_pins $group $clk
            puts $fh "$corner $group pin [get_full_name $clk]"
            foreach pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"] {
                dict lappend input_pins $group $pin
            }
        }
    }
    set gate_classes [backend::gate_classes]
    set n 0
    foreach {level sdc} $::macro_paths::levels {
        set period [macro_paths::use_level $level $sdc]
        puts $fh "$corner level $level $period $sdc"
        foreach {group master pattern capture} $::macro_paths::groups {
            foreach check $checks {
                if {$capture ne ""} {
                    set ends [macro_paths::find_paths -from [dict get $clock_pins $group] $check]
                    macro_paths::put_path $fh $corner $group read $check [macro_paths::worst_path $ends $check [list macro_paths::ends_in $capture]]
                    incr n
                }
                set ends [macro_paths::find_paths -to [dict get $input_pins $group] $check]
                macro_paths::put_path $fh $corner $group input $check [macro_paths::worst_path $ends $check macro_paths::starts_at_register]
                incr n
            }
        }
        # The clock gates' enables (ENA), each class of gates as a group: the register gates and the
        # macro gates, found by what their outputs reach (backend::gate_classes).
        foreach {class group} {register register_gates macro macro_gates} {
            set pins [lmap gate [dict get $gate_classes $class] { get_pins $gate/ENA }]
            foreach check $checks {
                set ends [macro_paths::find_paths -to $pins $check]
                macro_paths::put_path $fh $corner $group enable $check [macro_paths::worst_path $ends $check macro_paths::starts_at_register]
                incr n
            }
        }
    }
    close $fh
    return $n
}
