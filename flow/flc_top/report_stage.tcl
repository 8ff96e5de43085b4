source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLC_STAGE_ODB) $::env(FLC_STAGE_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]

# parasitics of the stage
switch $::env(FLC_STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef -corner slow $::env(FLC_STAGE_PARASITICS)
        read_spef -corner fast $::env(FLC_STAGE_PARASITICS)
    }
}

foreach corner {slow fast} {
    puts "wns $corner [format %.1f [worst_slack -corner $corner -max]] ps"
    puts "hold $corner [format %.1f [worst_slack -corner $corner -min]] ps"
}
puts "tns [format %.1f [total_negative_slack -max]] ps"
puts "hold tns [format %.1f [total_negative_slack -min]] ps"
report_design_area
report_clock_skew
report_clock_latency
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -fields {fanout cap slew}
