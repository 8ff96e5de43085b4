# room for the epoch change on the paths that it extends by a gate: the next states of the flush controller's
# state and acknowledge registers and of the slices' flush requests are repaired to CHANGE_MARGIN ps inside the
# clock period; the margin is the flow's alone, and sign-off reads the project's constraints
set change_ends [get_pins {u_flush_control.state*/D u_flush_control.flush_ack*/D g_slice*.u_port.ctl_flush*/D}]
if {[llength $change_ends] == 0} {
    utl::error FLW 80 "no endpoint of the change's margin found"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - $::env(CHANGE_MARGIN)}] -to $change_ends
puts "change margin: [llength $change_ends] ends kept $::env(CHANGE_MARGIN) ps inside the period"
