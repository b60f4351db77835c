# laypnr's own commands and options, called by their full names (some procedures share them).
namespace eval pnr {}

# Tracks in step with the rows, after make_tracks.
proc pnr::align_tracks {} {
    ::align_tracks
}

# Keeps a net on a range of routing layers (such as M6-M7) through routing and repair.
proc pnr::net_layers {net layers} {
    ::set_net_routing -layers $layers [::get_nets $net]
}

# Clock trees on the given nets from the given buffers: no skew built on purpose (the repairs then
# keep the trees) and no copies of clock gates.
proc pnr::clock_trees {nets cells root} {
    ::clock_tree_synthesis -clk_nets $nets -buf_list $cells -root_buf $root -max_skew 0 -no_gate_clones
}

# A tie cell of its own for each load of every tie cell, the given distance from the load (um).
proc pnr::repair_tie_fanout {separation} {
    ::repair_tie_fanout -separation $separation
}

# Parasitics extracted from the routed wires with the given rules, handed to the timer; faults of
# the layout (metal of two nets touching) only warn.
proc pnr::extract {rules} {
    ::extract_parasitics -for_timing -ext_model_file $rules -allow_connection_faults
}

# Timing repair on extracted parasitics (rules file), the touched nets routed again (detailed_route
# options route_args) and extracted again; allow_faults 1 lets the extraction go on over faults of
# the layout; setup_margin is the setup slack to aim for (default 0).
proc pnr::repair_routed {hold_margin rules allow_faults route_args {setup_margin 0}} {
    set extract [list -ext_model_file $rules]
    if {$allow_faults} { lappend extract -allow_connection_faults }
    ::repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract -route_args $route_args
}

# Opens and other wiring faults by metal alone; returns their count.
proc pnr::wiring_faults {} {
    return [::check_wiring]
}

# The failing paths by register, worst first (at most 500), as a table in a file.
proc pnr::failing_paths {file} {
    ::report_failing_paths -format tsv -max_count 500 -file $file
}
