# the stock repair after global routing takes the flow's hold repair arguments as well
# Without them the tool's hold repair pads the ends that meet the margin narrowly: at the top it added 2,159 buffers
# for 49 ends that missed.
if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    }
}
