FLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLC_TOP_FLOW := $(FLC_ROOT)/flow/flc_top
export FLC_TOP_FLOW

export DESIGN_NAME = flc_top
export DESIGN_NICKNAME = flc_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLC_TOP_NETLIST)
export SDC_FILE = $(FLC_ROOT)/constraints/flc_top_func.sdc
export FLC_TOP_SDC = $(SDC_FILE)

# hardened slice
export FLC_SLICE_LEF
export ADDITIONAL_LEFS = $(FLC_SLICE_LEF)
export ADDITIONAL_LIBS = $(FLC_SLICE_LIB_SLOW)

# floorplan
export DIE_AREA := $(shell python3 $(FLC_TOP_FLOW)/floorplan.py --lef $(FLC_SLICE_LEF) --format make --field die)
export CORE_AREA := $(shell python3 $(FLC_TOP_FLOW)/floorplan.py --lef $(FLC_SLICE_LEF) --format make --field core)
export MACRO_PLACEMENT_TCL = $(FLC_TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(FLC_TOP_FLOW)/io.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# power grid
export PDN_TCL = $(FLC_TOP_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLC_TOP_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL = $(FLC_TOP_FLOW)/scan_enable.tcl
