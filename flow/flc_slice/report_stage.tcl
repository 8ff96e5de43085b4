define_corners slow fast
foreach library $::env(SLICE_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(SLICE_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(SLICE_ODB)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SLICE_SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(SLICE_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(SLICE_FAST_LIBS)
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the stage
switch $::env(SLICE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        foreach scene {slow fast shift_slow shift_fast} {
            read_spef -corner $scene $::env(SLICE_PARASITICS)
        }
    }
}

foreach scene {slow fast shift_slow shift_fast} {
    puts "wns $scene [format %.1f [worst_slack -corner $scene -max]] ps"
    puts "hold $scene [format %.1f [worst_slack -corner $scene -min]] ps"
}
puts "tns [format %.1f [total_negative_slack -max]] ps"
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -fields {fanout cap slew}
report_checks -path_delay min -corner shift_slow -group_path_count 10 -endpoint_path_count 1 -format end
