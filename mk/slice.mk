SLICE_BUILD = $(BUILD)/flc_slice
SLICE_FLOW = flow/flc_slice
SLICE_TOP_RTL ?= rtl/flc_slice.sv
SLICE_RTL = $(SLICE_TOP_RTL) $(filter-out $(SLICE_TOP_RTL),$(wildcard rtl/*.sv))
SLICE_SDC = constraints/flc_slice_func.sdc
SLICE_SDC_SHIFT = constraints/flc_slice_shift.sdc
SLICE_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SLICE_SYNTH = $(SLICE_BUILD)/synth
SLICE_NETLIST = $(SLICE_SYNTH)/flc_slice.v
SLICE_SUMMARY = $(SLICE_SYNTH)/reports/summary.txt

SLICE_WORK = $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/flc_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports
SLICE_PLACED_DEF = $(SLICE_BUILD)/flc_slice_placed.def
SLICE_PLACED_NETLIST = $(SLICE_BUILD)/flc_slice_placed.v
SLICE_GP_NETLIST = $(SLICE_BUILD)/flc_slice_global_place.v
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_PICTURE = doc/images/flc_slice_placed.png
SLICE_SLOW_LIBS = $(SYNTH_CELL_LIBS) $(SLICE_MACRO_LIB)
SLICE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS)) $(SLICE_MACRO_LIB)
SLICE_FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(SLICE_MACRO_LIB)
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_FINAL_DEF = $(SLICE_FINAL)/flc_slice.def
SLICE_FINAL_GDS = $(SLICE_FINAL)/flc_slice.gds
SLICE_ROUTED_PICTURE = doc/images/flc_slice_routed.png

include tools/slice_layout.mk

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(SLICE_WORK) \
	FLC_SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) FLC_SLICE_SUMMARY=$(abspath $(SLICE_SUMMARY)) \
	NUM_CORES=$(THREADS) $(ORFS_TOOLS) $(SLICE_PNR_SETTINGS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LAYOUT_ESTIMATES)
# the synthesized netlist is copied by the flow's first step, which would otherwise run again on every call
SLICE_ORFS_KEEP = -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# content stamps: a stage runs again only when the text of one of its inputs changes
SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/macro_place.tcl $(LAYER_RC) \
	$(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/pin_access.tcl flow/common/scan_swap.tcl scripts/slice_outline.py
SLICE_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/common/spares.tcl $(SLICE_FLOW)/spares.tcl
SLICE_CTS_INPUTS = $(SLICE_FLOW)/route.mk $(SLICE_FLOW)/cts_prepare.tcl $(SLICE_FLOW)/cts_repair.tcl $(SLICE_FLOW)/modes.tcl \
	flow/common/port_registers.tcl \
	$(SLICE_FLOW)/global_route_stage.tcl flow/common/repair_args.tcl $(SLICE_SDC_SHIFT) tools/slice_layout.mk
SLICE_ROUTE_INPUTS = $(SLICE_FLOW)/route.mk $(SLICE_FLOW)/fill_rows.tcl flow/common/hold_repair.tcl

$(SLICE_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SLICE_BUILD)/stamps/floorplan.sha: $(SLICE_NETLIST)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-eqcheck slice-early slice-check slice-picture slice-placed-check FORCE
FORCE:

# synthesis
slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,flc_slice,$(SLICE_TOP_RTL),$(SLICE_SDC),$(SLICE_SYNTH),$(SLICE_MACRO_LIB))

# floorplan, scan flops, taps, grid and pin access
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/stamps/floorplan.sha
	rm -rf $(SLICE_WORK)
	$(SLICE_ORFS) floorplan

# global placement with the chains stitched, pins, detailed placement
slice-place: $(SLICE_PLACED_DEF) $(SLICE_REPORTS)/place_timing.txt

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_BUILD)/stamps/place.sha
	$(SLICE_ORFS) $(SLICE_ORFS_KEEP) clean_place
	$(SLICE_ORFS) $(SLICE_ORFS_KEEP) place

$(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST) &: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/export.tcl
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_DEF=$(SLICE_PLACED_DEF) SLICE_NETLIST_OUT=$(SLICE_PLACED_NETLIST) \
		$(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/export.tcl

# netlist of the first global placement with the chains stitched, for equivalence
$(SLICE_GP_NETLIST): $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/export.tcl
	SLICE_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_NETLIST_OUT=$@ \
		$(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/export.tcl

$(SLICE_REPORTS)/place_timing.txt: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/report_place.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	SLICE_LIBS='$(SLICE_SLOW_LIBS)' SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT_ESTIMATES) \
		$(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/report_place.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^generated-by' $@.log > $@ && rm $@.log
	grep -E '^(wns|tns)' $@

# picture of the placed slice
slice-picture: $(SLICE_PICTURE)

$(SLICE_PICTURE): $(SLICE_PLACED_DEF) $(SLICE_FLOW)/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen SLICE_DEF=$(SLICE_PLACED_DEF) SLICE_PICTURE=$@ SLICE_PICTURE_RESOLUTION=0.1 \
		openroad -no_splash -threads $(THREADS) -exit $(SLICE_FLOW)/picture.tcl

# clock tree, with the SRAM clock pins moved onto it and timing repaired against it
slice-cts: $(SLICE_RESULTS)/4_cts.odb $(SLICE_REPORTS)/cts_timing.txt

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/stamps/cts.sha
	$(SLICE_ORFS) do-cts

# global route, judged before detailed routing starts
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) do-grt

# detailed route and fill cells
# detailed routing starts only from a global route without overflow whose timing is nearly met
SLICE_GRT_WNS_FLOOR = -25
SLICE_GRT_HOLD_FLOOR = -5

slice-route: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_BUILD)/stamps/route.sha | $(SLICE_REPORTS)/grt_timing.txt
	python3 flow/common/judge_global_route.py --log $(SLICE_WORK)/logs/asap7/flc_slice/base/5_1_grt.log \
		--timing $(SLICE_REPORTS)/grt_timing.txt --wns-floor $(SLICE_GRT_WNS_FLOOR) --hold-floor $(SLICE_GRT_HOLD_FLOOR)
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_unrepaired.odb
	@mkdir -p $(SLICE_REPORTS)
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/hold_repair.tcl) RUN_LOG_NAME_STEM=5_4_hold_repair \
		HOLD_REPAIR_IN=5_route_unrepaired.odb HOLD_REPAIR_OUT=$(SLICE_RESULTS)/5_route.odb > $(SLICE_REPORTS)/hold_repair.log 2>&1 \
		|| { grep -E 'Error|ERROR' $(SLICE_REPORTS)/hold_repair.log | head; tail -5 $(SLICE_REPORTS)/hold_repair.log; exit 1; }
	grep '^hold repair' $(SLICE_REPORTS)/hold_repair.log

# final report, GDS and the files that sign-off reads
slice-final: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) $(SLICE_REPORTS)/final_timing.txt

$(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) &: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL_DEF)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL_GDS)

# timing of each stage, both modes at both corners
$(SLICE_REPORTS)/cts_timing.txt: SLICE_STAGE = 4_cts.odb placement
$(SLICE_REPORTS)/cts_timing.txt: $(SLICE_RESULTS)/4_cts.odb
$(SLICE_REPORTS)/grt_timing.txt: SLICE_STAGE = 5_1_grt.odb global_routing
$(SLICE_REPORTS)/grt_timing.txt: $(SLICE_RESULTS)/5_1_grt.odb
$(SLICE_REPORTS)/final_timing.txt: SLICE_STAGE = 6_final.odb $(SLICE_RESULTS)/6_final.spef
$(SLICE_REPORTS)/final_timing.txt: $(SLICE_FINAL_DEF)

$(SLICE_REPORTS)/cts_timing.txt $(SLICE_REPORTS)/grt_timing.txt $(SLICE_REPORTS)/final_timing.txt: \
		$(SLICE_FLOW)/report_stage.tcl $(SLICE_SDC) $(SLICE_SDC_SHIFT)
	@mkdir -p $(@D)
	SLICE_SLOW_LIBS='$(SLICE_SLOW_LIBS)' SLICE_FAST_LIBS='$(SLICE_FAST_LIBS)' SLICE_SDC=$(SLICE_SDC) SLICE_SDC_SHIFT=$(SLICE_SDC_SHIFT) \
		SLICE_ODB=$(SLICE_RESULTS)/$(word 1,$(SLICE_STAGE)) SLICE_PARASITICS=$(word 2,$(SLICE_STAGE)) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT_ESTIMATES) \
		$(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^generated-by' $@.log > $@ && rm $@.log
	grep -E '^(wns|hold|tns)' $@

# picture of the routed slice, about 900 pixels tall
slice-picture: $(SLICE_ROUTED_PICTURE)

$(SLICE_ROUTED_PICTURE): $(SLICE_FINAL_DEF) $(SLICE_FLOW)/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen SLICE_DEF=$(SLICE_FINAL_DEF) SLICE_PICTURE=$@ SLICE_PICTURE_RESOLUTION=0.2 \
		openroad -no_splash -threads $(THREADS) -exit $(SLICE_FLOW)/picture.tcl

# abstract and timing views for the top from the routed slice, one session a corner
slice-views: $(SLICE_VIEWS)/flc_slice.lef $(SLICE_VIEWS)/flc_slice_slow.lib $(SLICE_VIEWS)/flc_slice_typical.lib \
	$(SLICE_VIEWS)/flc_slice_fast.lib

$(SLICE_VIEWS)/flc_slice.lef $(SLICE_VIEWS)/flc_slice_slow.lib $(SLICE_VIEWS)/flc_slice_typical.lib \
		$(SLICE_VIEWS)/flc_slice_fast.lib &: $(SLICE_FINAL_DEF) $(SLICE_FLOW)/views.tcl $(SLICE_SDC)
	@mkdir -p $(SLICE_VIEWS)
	for view in slow:'$(SLICE_SLOW_LIBS)' typical:'$(SLICE_TYPICAL_LIBS)' fast:'$(SLICE_FAST_LIBS)'; do \
		corner=$${view%%:*}; libs=$${view#*:}; \
		FLC_VIEWS=1 SLICE_CORNER=$$corner SLICE_LIBS="$$libs" SLICE_RESULTS=$(SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) \
			SLICE_VIEWS=$(SLICE_VIEWS) $(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/views.tcl \
			> $(SLICE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	done

# equivalence of the netlist at global placement, scan held off
slice-eqcheck: $(SLICE_GP_NETLIST)
	$(call prove_equal,flc_slice,$(SLICE_TOP_RTL),$(SLICE_GP_NETLIST),$(SLICE_BUILD)/eqcheck,$(SLICE_MACRO_LIB),scan_en: 0,scan_out,$(SLICE_SYNTH)/stages)

# sign-off's early checks on the placed DEF
SLICE_SIGNOFF = $(firstword $(wildcard signoff/flc_slice.toml) $(SLICE_BUILD)/flc_slice.toml)
slice-early: $(SLICE_PLACED_DEF)
	signoff run $(SLICE_SIGNOFF) --early $(SLICE_PLACED_DEF)

# floorplan and scan targets, and no excluded cell
SLICE_CHECK = python3 scripts/check_floorplan.py --config $(SLICE_FLOW)/config.mk --dont-use '$(FLOW_DONT_USE)' \
	--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

slice-check: $(SLICE_PLACED_DEF)
	$(SLICE_CHECK) --def $(SLICE_PLACED_DEF)

# what CI must catch before routing: unconstrained endpoints, unmatched constraints, illegal macros, open supplies
slice-placed-check: $(SLICE_RESULTS)/3_place.odb
	CHECK_LIBS='$(SLICE_SLOW_LIBS)' CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC='$(SLICE_SDC)' \
		$(PNR_EXE) -threads $(THREADS) -exit flow/common/check_placed.tcl > $(SLICE_REPORTS)/placed_check.log 2>&1; \
		status=$$?; grep -E '^(FAIL|placed database)' $(SLICE_REPORTS)/placed_check.log; exit $$status
