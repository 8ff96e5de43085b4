FLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLC_TOP_FLOW := $(FLC_ROOT)/flow/flc_top
export FLC_TOP_FLOW

export DESIGN_NAME = flc_top
export DESIGN_NICKNAME = flc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLC_TOP_NETLIST)
export SDC_FILE = $(FLC_ROOT)/constraints/flc_top_func.sdc
export FLC_TOP_SDC = $(SDC_FILE)
export FLC_TOP_SHIFT_SDC = $(FLC_ROOT)/constraints/flc_top_shift.sdc

# hardened slice, with its slow and fast views in the two corners
export FLC_SLICE_LEF
export ADDITIONAL_LEFS = $(FLC_SLICE_LEF)
export ADDITIONAL_LIBS = $(FLC_SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(FLC_SLICE_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLC_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLC_SLICE_LIB_FAST)

# floorplan
export DIE_AREA := $(shell python3 $(FLC_TOP_FLOW)/floorplan.py --lef $(FLC_SLICE_LEF) --format make --field die)
export CORE_AREA := $(shell python3 $(FLC_TOP_FLOW)/floorplan.py --lef $(FLC_SLICE_LEF) --format make --field core)
export MACRO_PLACEMENT_TCL = $(FLC_TOP_FLOW)/macro_place.tcl
export FOOTPRINT_TCL = $(FLC_ROOT)/flow/common/dont_use.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(FLC_TOP_FLOW)/io.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# scan flops, all but the synchronizer first stages
export POST_FLOORPLAN_TCL = $(FLC_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage1*

# power grid
export PDN_TCL = $(FLC_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLC_TOP_FLOW)/pdn_after.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement, with the top's own chains stitched after the first global placement
# the slices' chains 0 to 55 are wired through their scan pins already
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLC_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk:56-70 ring_clk:71-71
# spare cells beside the sites of the spare plan, once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLC_ROOT)/flow/common/spares.tcl
export SPARE_PLAN = $(FLC_TOP_FLOW)/spares.tcl
export SCAN_CHAIN_MAX = 640
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLC_TOP_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL = $(FLC_TOP_FLOW)/scan_enable.tcl

# clock tree, routing and finish
include $(FLC_TOP_FLOW)/route.mk
