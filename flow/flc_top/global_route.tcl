# routing capacity by layer
# set for global routing alone, so that placement keeps the platform's uniform reserve
# M2 and M3 keep the platform's reserve for the cells' pin access; M4 and M5 hold no cell pins and keep none.
# With the mesh over the slices and 10% held on M4 and M5, the first route left 4 horizontal gcell edges one track over
# at the band's M5 strap columns and the repairs left 1; with nothing held there, the first route left 1 beside the pin
# edge of u_slice_2 and the incremental routes after the repairs cleared it.
# Across the band the horizontal tracks of M6 are cut by the via stacks from the M5 straps to M8, which the router
# already sees as blockages, so nothing more is held back on M6 and M7.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.0
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
