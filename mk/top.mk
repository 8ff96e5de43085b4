FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = $(BUILD)/flc_top
TOP_FLOW = flow/flc_top
TOP_SDC_FUNC = constraints/flc_top_func.sdc
TOP_SDC_SHIFT = constraints/flc_top_shift.sdc
TOP_TOP_RTL ?= rtl/flc_top.sv
TOP_RTL = $(TOP_TOP_RTL) $(filter-out $(TOP_TOP_RTL),$(wildcard rtl/*.sv))
TOP_SLICE_LEF ?= $(BUILD)/flc_slice/views/flc_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/flc_slice/views/flc_slice_slow.lib
TOP_SIGNOFF ?= signoff/flc_top.toml

TOP_NETLIST = $(TOP_BUILD)/synth/flc_top.v
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/flc_top/base
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_PLACED_DEF = $(TOP_BUILD)/flc_top_placed.def
TOP_PICTURE = doc/images/flc_top_placed.png

TOP_ORFS = cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	NUM_CORES=$(THREADS) FLC_TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	FLC_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) FLC_SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB)) \
	FLC_TOP_PLACED_DEF=$(abspath $(TOP_PLACED_DEF)) $(ORFS_TOOLS)

.PHONY: top-synth top-floorplan top-place top-early top-channels top-picture top-clean top-inputs

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/stages/floorplan
top-place: $(TOP_BUILD)/stages/place
top-picture: $(TOP_PICTURE)

# stage inputs by content
# a stamp holds the checksums of a stage's inputs and settings, and is rewritten only when they change,
# so that a stage reruns on a changed input and never on a touched one
define top_stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) inputs changed"; fi
endef

top-inputs:

$(TOP_BUILD)/stamps/synth: top-inputs
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SLICE_LIB) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(TOP_DONT_USE))

$(TOP_BUILD)/stamps/floorplan: top-inputs $(TOP_NETLIST)
	$(call top_stamp,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_FLOW)/config.mk \
		$(TOP_FLOW)/floorplan.py $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/io.tcl $(TOP_FLOW)/pdn.tcl,$(THREADS))

$(TOP_BUILD)/stamps/place: top-inputs $(TOP_BUILD)/stages/floorplan
	$(call top_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/scan_enable.tcl \
		$(TOP_FLOW)/report_place.tcl,$(THREADS))

# synthesis with the slice as a black box timed by its Liberty
# the reset synchronizers are the top's only registers with an asynchronous reset, so their flop is allowed here
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(TOP_NETLIST): SYNTH_DONT_USE := $(TOP_DONT_USE)
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	$(call synthesize,flc_top,$(TOP_TOP_RTL),$(TOP_SDC_FUNC),$(TOP_BUILD)/synth,$(TOP_SLICE_LIB),flc_slice)

# floorplan: slices, band rows, pins, taps and grid
$(TOP_BUILD)/stages/floorplan: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_*
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	touch $@

# global and detailed placement, then timing at the slow corner and the placed DEF
$(TOP_BUILD)/stages/place: $(TOP_BUILD)/stamps/place
	@mkdir -p $(@D) $(TOP_REPORTS)
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
		| tee $(abspath $(TOP_REPORTS))/place_timing.log
	touch $@

$(TOP_PLACED_DEF): $(TOP_BUILD)/stages/place

# picture of the placed top from its DEF
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_SLICE_LEF))
$(TOP_PICTURE): $(TOP_BUILD)/stages/place
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $(TOP_PLACED_DEF)) TOP_PICTURE_PNG=$(abspath $@) \
		TOP_PICTURE_LEFS="$(TOP_PICTURE_LEFS)" openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl

top-channels: $(TOP_PLACED_DEF)
	python3 scripts/check_channels.py --lef $(TOP_SLICE_LEF) $(TOP_PLACED_DEF)

top-early: $(TOP_PLACED_DEF)
	signoff run $(TOP_SIGNOFF) --early $(TOP_PLACED_DEF)

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/orfs $(TOP_BUILD)/stamps $(TOP_BUILD)/stages $(TOP_REPORTS) $(TOP_PLACED_DEF)
