foreach library $::env(SLICE_LIBS) {
    read_liberty $library
}
read_db $::env(SLICE_RESULTS)/3_place.odb
read_sdc $::env(SLICE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# the model would count the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(SLICE_VIEWS)/flc_slice_$::env(SLICE_CORNER).lib
if {$::env(SLICE_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/flc_slice.lef
}
