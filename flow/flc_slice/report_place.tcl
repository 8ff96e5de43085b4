foreach library $::env(SLICE_LIBS) {
    read_liberty $library
}
read_db $::env(SLICE_RESULTS)/3_place.odb
read_sdc $::env(SLICE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

puts "wns [format %.1f [worst_slack -max]] ps"
puts "tns [format %.1f [total_negative_slack -max]] ps"
puts "hold [format %.1f [worst_slack -min]] ps"
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew}
