# laypnr's own commands of the timing sessions that write and check the hand-off views
# (flow/views.tcl, flow/view_check.tcl). They stand apart from pnr.tcl, a stamp input of every
# layout step, so that a hook of the timing sessions redoes none of the layout.
namespace eval pnr {}

# The timer's joint-input treatment: 1 (its default) counts the inputs of a gate that carry one
# signal as switching together, 0 times each such input alone.
proc pnr::joint_inputs {on} {
    if {$on ni {0 1}} { error "pnr::joint_inputs: $on is neither 0 nor 1" }
    ::set_joint_inputs $on
}
