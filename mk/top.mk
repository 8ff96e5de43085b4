FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = $(BUILD)/flc_top
TOP_FLOW = flow/flc_top
TOP_SDC_FUNC = constraints/flc_top_func.sdc
TOP_SDC_SHIFT = constraints/flc_top_shift.sdc
TOP_TOP_RTL ?= rtl/flc_top.sv
TOP_RTL = $(TOP_TOP_RTL) $(filter-out $(TOP_TOP_RTL),$(wildcard rtl/*.sv))
TOP_SLICE_LEF ?= $(BUILD)/flc_slice/views/flc_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/flc_slice/views/flc_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(BUILD)/flc_slice/views/flc_slice_fast.lib
TOP_SLICE_GDS ?= $(BUILD)/flc_slice/final/flc_slice.gds
TOP_SIGNOFF ?= signoff/flc_top.toml

TOP_NETLIST = $(TOP_BUILD)/synth/flc_top.v
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/flc_top/base
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_PLACED_DEF = $(TOP_BUILD)/flc_top_placed.def
TOP_PLACED_NETLIST = $(TOP_BUILD)/flc_top_placed.v
TOP_PICTURE = doc/images/flc_top_placed.png
TOP_FINAL = $(TOP_BUILD)/final
TOP_FINAL_DEF = $(TOP_FINAL)/flc_top.def
TOP_FINAL_GDS = $(TOP_FINAL)/flc_top.gds
TOP_ROUTED_PICTURE = doc/images/flc_top_routed.png

include tools/top_layout.mk

TOP_ORFS = cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	NUM_CORES=$(THREADS) FLC_TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	FLC_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) FLC_SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB)) \
	FLC_SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) FLC_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	FLC_TOP_PLACED_DEF=$(abspath $(TOP_PLACED_DEF)) FLC_TOP_PLACED_NETLIST=$(abspath $(TOP_PLACED_NETLIST)) \
	$(ORFS_TOOLS) $(TOP_PNR_SETTINGS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LAYOUT_ESTIMATES)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-bumps top-bumps-check top-early top-channels top-picture \
	top-clean top-inputs

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/stages/floorplan
top-place: $(TOP_BUILD)/stages/place
top-cts: $(TOP_BUILD)/stages/cts
top-grt: $(TOP_BUILD)/stages/grt
top-route: $(TOP_BUILD)/stages/route
top-final: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(TOP_REPORTS)/final_timing.txt
top-picture: $(TOP_PICTURE) $(TOP_ROUTED_PICTURE)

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
	$(call top_stamp,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) $(TOP_FLOW)/config.mk \
		$(TOP_FLOW)/floorplan.py $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/io.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_after.tcl \
		flow/common/scan_swap.tcl $(LAYER_RC),$(THREADS) $(HOLD_REPAIR_ARGS))

$(TOP_BUILD)/stamps/place: top-inputs $(TOP_BUILD)/stages/floorplan
	$(call top_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/scan_enable.tcl \
		$(TOP_FLOW)/report_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(TOP_FLOW)/spares.tcl,$(THREADS))

$(TOP_BUILD)/stamps/cts: top-inputs $(TOP_BUILD)/stages/place
	$(call top_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/route.mk $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/change_margin.tcl \
		tools/top_layout.mk,$(THREADS))

$(TOP_BUILD)/stamps/grt: top-inputs $(TOP_BUILD)/stages/cts
	$(call top_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/global_route_stage.tcl flow/common/repair_args.tcl,$(THREADS))

$(TOP_BUILD)/stamps/route: top-inputs $(TOP_BUILD)/stages/grt
	$(call top_stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/route.mk $(TOP_FLOW)/fill_rows.tcl $(TOP_FLOW)/route_constraints.tcl $(TOP_FLOW)/change_margin.tcl \
		flow/common/hold_repair.tcl,$(THREADS))

$(TOP_BUILD)/stamps/final: top-inputs $(TOP_BUILD)/stages/route
	$(call top_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/final_prepare.tcl $(TOP_SLICE_GDS),$(THREADS))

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

# global placement with the chains stitched, detailed placement, then timing at the slow corner and the placed DEF
$(TOP_BUILD)/stages/place: $(TOP_BUILD)/stamps/place
	@mkdir -p $(@D) $(TOP_REPORTS)
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
		| tee $(abspath $(TOP_REPORTS))/place_timing.log
	touch $@

$(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST): $(TOP_BUILD)/stages/place

# clock tree, with timing repaired against it
$(TOP_BUILD)/stages/cts: $(TOP_BUILD)/stamps/cts
	$(TOP_ORFS) do-cts
	$(call top_report,4_cts.odb,4_cts.sdc,placement,cts_timing.txt)
	touch $@

# global route, judged before detailed routing starts
# detailed routing starts only from a global route without overflow whose timing is nearly met
TOP_GRT_WNS_FLOOR = -25
TOP_GRT_HOLD_FLOOR = -5

$(TOP_BUILD)/stages/grt: $(TOP_BUILD)/stamps/grt
	$(TOP_ORFS) do-5_1_grt
	$(call top_report,5_1_grt.odb,4_cts.sdc,global_routing,grt_timing.txt)
	touch $@

# detailed route and fill cells
$(TOP_BUILD)/stages/route: $(TOP_BUILD)/stamps/route
	python3 flow/common/judge_global_route.py --log $(TOP_BUILD)/orfs/logs/asap7/flc_top/base/5_1_grt.log \
		--timing $(TOP_REPORTS)/grt_timing.txt --wns-floor $(TOP_GRT_WNS_FLOOR) --hold-floor $(TOP_GRT_HOLD_FLOOR)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unrepaired.odb
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/hold_repair.tcl) RUN_LOG_NAME_STEM=5_4_hold_repair \
		HOLD_REPAIR_IN=5_route_unrepaired.odb HOLD_REPAIR_OUT=$(abspath $(TOP_RESULTS))/5_route.odb \
		> $(abspath $(TOP_REPORTS))/hold_repair.log 2>&1 \
		|| { grep -E 'Error|ERROR' $(TOP_REPORTS)/hold_repair.log | head; tail -5 $(TOP_REPORTS)/hold_repair.log; exit 1; }
	grep '^hold repair' $(TOP_REPORTS)/hold_repair.log
	touch $@

# final report, the GDS with the slices' own merged in, and the files that sign-off reads
$(TOP_BUILD)/stages/final: $(TOP_BUILD)/stamps/final
	@test -f $(TOP_SLICE_GDS) || { echo "FAIL no slice GDS at $(TOP_SLICE_GDS)"; exit 1; }
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	touch $@

$(TOP_FINAL_DEF) $(TOP_FINAL_GDS): $(TOP_BUILD)/stages/final

$(TOP_REPORTS)/final_timing.txt: $(TOP_BUILD)/stages/final
	$(call top_report,6_final.odb,6_final.sdc,$(abspath $(TOP_RESULTS))/6_final.spef,final_timing.txt)

# timing of a stage at the slow and fast corners: $(1) database, $(2) its constraints, $(3) parasitics, $(4) report
define top_report
@mkdir -p $(TOP_REPORTS)
$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(basename $(4)) \
	FLC_STAGE_ODB=$(1) FLC_STAGE_SDC=$(2) FLC_STAGE_PARASITICS=$(3) > $(abspath $(TOP_REPORTS))/$(4).log 2>&1 \
	|| { tail -20 $(abspath $(TOP_REPORTS))/$(4).log; exit 1; }
grep -v '^generated-by' $(TOP_REPORTS)/$(4).log > $(TOP_REPORTS)/$(4) && rm $(TOP_REPORTS)/$(4).log
grep -E '^(wns|hold|tns)' $(TOP_REPORTS)/$(4)
endef

# picture of the placed top from its DEF
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_SLICE_LEF))
$(TOP_PICTURE): $(TOP_BUILD)/stages/place
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $(TOP_PLACED_DEF)) TOP_PICTURE_PNG=$(abspath $@) \
		TOP_PICTURE_LEFS="$(TOP_PICTURE_LEFS)" openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl

top-channels: $(TOP_PLACED_DEF)
	python3 scripts/check_channels.py --lef $(TOP_SLICE_LEF) $(TOP_PLACED_DEF)

# picture of the routed top, about 900 pixels tall
$(TOP_ROUTED_PICTURE): $(TOP_BUILD)/stages/final $(TOP_FLOW)/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $(TOP_FINAL_DEF)) TOP_PICTURE_PNG=$(abspath $@) \
		TOP_PICTURE_LEFS="$(TOP_PICTURE_LEFS)" openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl

# feed points under the bumps, from the routed grid into the sign-off file that both revisions include
TOP_BUMPS = signoff/flc_top_bumps.toml

top-bumps: $(TOP_FINAL_DEF)
	python3 scripts/bump_sources.py --def $(TOP_FINAL_DEF) --out $(TOP_BUMPS)

# the committed feed points must be the ones that the routed grid gives
top-bumps-check: $(TOP_FINAL_DEF)
	@mkdir -p $(TOP_BUILD)/bumps
	python3 scripts/bump_sources.py --def $(TOP_FINAL_DEF) --out $(TOP_BUILD)/bumps/flc_top_bumps.toml
	diff -q $(TOP_BUILD)/bumps/flc_top_bumps.toml $(TOP_BUMPS)

top-early: $(TOP_PLACED_DEF)
	signoff run $(TOP_SIGNOFF) --early $(TOP_PLACED_DEF)

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/orfs $(TOP_BUILD)/stamps $(TOP_BUILD)/stages $(TOP_REPORTS) $(TOP_PLACED_DEF) \
		$(TOP_PLACED_NETLIST) $(TOP_FINAL)

# equivalence of the top's synthesized netlist with its RTL, the slices as boxes, with both clocks
# the checker then leaves glitches on clocks and resets unchecked
top-eqcheck: $(TOP_NETLIST)
	$(call prove_equal,flc_top,$(TOP_TOP_RTL),$(TOP_NETLIST),$(TOP_BUILD)/eqcheck,$(abspath $(TOP_SLICE_LIB)),scan_en: 0,scan_out,$(TOP_BUILD)/synth/stages,clk$(comma) ring_clk)
