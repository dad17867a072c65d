# Setup repair after placement

# Aim past zero, because legalization and the clock tree still take some of the counter paths' slack.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# Give the paths that the clock tree and routing will take below zero LVT flip-flops, and repair again
source [file join [file dirname [info script]] flop_flavour.tcl]
if {[speed_failing_flops $::env(TOP_FLOP_SWAP_SLACK)]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
}

# Buffer every input port
source [file join [file dirname [info script]] port_buffers.tcl]
guard_input_ports $::env(TOP_PORT_BUFFER)
