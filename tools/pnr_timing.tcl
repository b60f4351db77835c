namespace eval pnr {}

# At 1, the default, the inputs of a gate that carry one signal switch together. At 0 each is
# timed alone.
proc pnr::joint_inputs {on} {
    if {$on ni {0 1}} { error "pnr::joint_inputs: $on is neither 0 nor 1" }
    ::set_joint_inputs $on
}
