namespace eval pnr {}

# Tracks aligned to rows
proc pnr::align_tracks {} {
    ::align_tracks
}

# Net layer range
proc pnr::net_layers {net layers} {
    ::set_net_routing -layers $layers [::get_nets $net]
}

# Zero target skew keeps the trees as built through the later repairs, and clock gates are never
# cloned.
proc pnr::clock_trees {nets cells root} {
    ::clock_tree_synthesis -clk_nets $nets -buf_list $cells -root_buf $root -max_skew 0 -no_gate_clones
}

# Tie cell per load
proc pnr::repair_tie_fanout {separation} {
    ::repair_tie_fanout -separation $separation
}

# Shorts between nets only warn here, so that extraction finishes on a faulty layout.
proc pnr::extract {rules} {
    ::extract_parasitics -for_timing -ext_model_file $rules -allow_connection_faults
}

# Repair after routing
proc pnr::repair_routed {hold_margin rules allow_faults route_args {setup_margin 0}} {
    set extract [list -ext_model_file $rules]
    if {$allow_faults} { lappend extract -allow_connection_faults }
    ::repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract -route_args $route_args
}

# Wiring fault count
proc pnr::wiring_faults {} {
    return [::check_wiring]
}

# Failing paths table
proc pnr::failing_paths {file} {
    ::report_failing_paths -format tsv -max_count 500 -file $file
}
