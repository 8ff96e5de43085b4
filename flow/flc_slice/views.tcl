foreach library $::env(SLICE_LIBS) {
    read_liberty $library
}
read_db $::env(SLICE_RESULTS)/6_final.odb
read_spef $::env(SLICE_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# the model would count the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(SLICE_VIEWS)/flc_slice_$::env(SLICE_CORNER).lib
if {$::env(SLICE_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/flc_slice.lef
}
