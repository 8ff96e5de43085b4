# both modes against the built tree
# func holds scan_en at 0, so the shift mode is timed beside it to let repair see the scan enable's hold paths
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLC_SLICE_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(FLC_SLICE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
