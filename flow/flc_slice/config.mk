FLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLC_SLICE_FLOW := $(FLC_ROOT)/flow/flc_slice
FLC_COMMON_FLOW := $(FLC_ROOT)/flow/common

export DESIGN_NAME = flc_slice
export DESIGN_NICKNAME = flc_slice
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLC_SLICE_NETLIST)
export SDC_FILE = $(FLC_ROOT)/constraints/flc_slice_func.sdc

# corners, with the macro's view in both
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA := $(shell python3 $(FLC_ROOT)/scripts/slice_outline.py --summary $(FLC_SLICE_SUMMARY) --field die)
export CORE_AREA := $(shell python3 $(FLC_ROOT)/scripts/slice_outline.py --summary $(FLC_SLICE_SUMMARY) --field core)
export MACRO_PLACEMENT_TCL = $(FLC_SLICE_FLOW)/macro_place.tcl
export FOOTPRINT_TCL = $(FLC_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLC_COMMON_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# power grid and pin access
export PDN_TCL = $(FLC_SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLC_SLICE_FLOW)/pin_access.tcl
export PIN_ACCESS_DEPTH = 0.192

# pins, all on the south edge
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLC_COMMON_FLOW)/scan_stitch.tcl
# spare cells beside the sites of the spare plan, once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLC_COMMON_FLOW)/spares.tcl
export SPARE_PLAN = $(FLC_SLICE_FLOW)/spares.tcl
export SCAN_CHAIN_MAX = 600
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree, routing and finish
include $(FLC_SLICE_FLOW)/route.mk
