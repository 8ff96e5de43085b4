set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLC_TOP_FLOW)/change_margin.tcl
