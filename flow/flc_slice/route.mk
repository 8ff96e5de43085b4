# clock tree
# timing is repaired in the hook after the tree, once the port delays can count from the mean clock arrival
export PRE_CTS_TCL = $(FLC_SLICE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(FLC_SLICE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLC_SLICE_SDC = $(SDC_FILE)
export FLC_SLICE_SHIFT_SDC = $(FLC_ROOT)/constraints/flc_slice_shift.sdc
export FLC_SLICE_FLOW := $(FLC_SLICE_FLOW)
# the hold margin covers what the global route's estimate misses against extraction (under 5 ps at 95% of the
# repaired ends), and what extraction still finds short is repaired once routed
export SETUP_SLACK_MARGIN = 10
# the port registers' spread about their mean arrival on the tree's estimate, against 47 ps at sign-off, which
# leaves room for legalizing, routing and extraction (3 ps on release 1.2's layout)
export PORT_SKEW_LIMIT = 30
export HOLD_SLACK_MARGIN = 5

# global and detailed routing, signals and clock on M2 to M5
export PRE_GLOBAL_ROUTE_TCL = $(FLC_SLICE_FLOW)/global_route_stage.tcl
export MIN_CLK_ROUTING_LAYER = M4
export PRE_DETAIL_ROUTE_TCL = $(FLC_SLICE_FLOW)/fill_rows.tcl

# hold repair on the extracted parasitics once routed, with room for the flat timing of the whole block
export HOLD_REPAIR_SETUP = $(PLATFORM_DIR)/fastroute.tcl $(FLC_SLICE_FLOW)/modes.tcl
export HOLD_REPAIR_MARGIN = 3
