source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "setup at $::env(CORNER) after placement"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(FLC_TOP_PLACED_DEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(FLC_TOP_PLACED_NETLIST)

# setup on trial global routes
# wires between the edges and the band cross the slices on M6 and M7, at about a third of the resistance that
# the placement estimate takes, so the routed layers are read as well. Nothing of this route is kept.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
global_route -allow_congestion
estimate_parasitics -global_routing
puts "setup at $::env(CORNER) on trial global routes"
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
