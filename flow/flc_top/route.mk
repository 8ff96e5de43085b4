# clock tree
# timing is repaired in the hook after the tree, once the port delays count from the mean clock arrival
export PRE_CTS_TCL = $(FLC_TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(FLC_TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins
# the first routed run lost about 7 ps of setup and 20 ps of hold from the global route's estimate to extraction
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 25

# routing, signals and clock on M2 to M7 below the grid
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLC_TOP_FLOW)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLC_TOP_FLOW)/fill_rows.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLC_TOP_FLOW)/final_prepare.tcl
export SKIP_REPORT_METRICS = 1
