# clock tree
# timing is repaired in the hook after the tree, once the port delays count from the mean clock arrival
export POST_CTS_TCL = $(FLC_TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins
# The hold margin covers what the global route's estimate misses against extraction (under 10 ps at 95% of the
# repaired ends), and what extraction still finds short is repaired once routed. A setup margin of 5 ps left the
# global route 43 ps short on the scan inputs of the slices, so setup keeps 20 ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export CHANGE_MARGIN = 160

# routing, signals and clock on M2 to M7 below the grid
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLC_TOP_FLOW)/global_route_stage.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLC_TOP_FLOW)/fill_rows.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLC_TOP_FLOW)/final_prepare.tcl
export SKIP_REPORT_METRICS = 1

# hold repair on the extracted parasitics once routed
# The port budgets count from the register nearest the mean clock arrival, and two timers picked registers 4.8 ps
# apart on one layout, which left a key input at +0.4 ps in sign-off against +4.1 ps here, so ports keep 10 ps.
export HOLD_REPAIR_SETUP = $(FLC_TOP_FLOW)/global_route.tcl $(FLC_TOP_FLOW)/route_constraints.tcl
export HOLD_REPAIR_MARGIN = 10
# long single-sink nets along the band met the slew limit on the routing estimate and missed it by up to 133 ps once
# extracted, so the top's routed repair mends slew first
export SLEW_REPAIR = 1
export SETUP_SWAP_MARGIN = 25
# SLVT cells go back to RVT where their paths keep 100 ps, beside the change margin's ends: at 50 ps the restore
# left the slice gates' enables behind the flush controller 56 ps, and the metal-only change took 61 ps there
export VT_RESTORE_SLACK = 100
