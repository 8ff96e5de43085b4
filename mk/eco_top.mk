ECO_TOP_BUILD = $(ECO_BUILD)/flc_top
ECO_TOP_FLOW = flow/flc_top
ECO_TOP_BASE = $(TOP_RESULTS)/6_final.odb

# the top's sources of the ECO revision, with the slice left as a black box
ECO_TOP_RTL_DIR ?= $(ECO_SRC)/rtl
ECO_TOP_RTL = $(ECO_TOP_RTL_DIR)/flc_top.sv \
	$(patsubst rtl/%,$(ECO_TOP_RTL_DIR)/%,$(filter-out rtl/flc_top.sv rtl/flc_slice.sv,$(wildcard rtl/*.sv)))

# the changed slice's views, so that a clean build times and merges the slice that the top holds
ECO_TOP_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
ECO_TOP_SLICE_LIB = $(ECO_TOP_SLICE_VIEWS)/flc_slice_slow.lib
ECO_TOP_SLICE_LIB_FAST = $(ECO_TOP_SLICE_VIEWS)/flc_slice_fast.lib
ECO_TOP_SLICE_LEF = $(ECO_TOP_SLICE_VIEWS)/flc_slice.lef

ECO_TOP_NETLIST = $(ECO_TOP_BUILD)/synth/flc_top.v
ECO_TOP_FINAL = $(ECO_TOP_BUILD)/final

.PHONY: eco-top-synth eco-top-layout eco-top-eqcheck eco-top

eco-top: eco-top-layout eco-top-eqcheck

# synthesis of the patched top, for the proof and as the reference netlist of sign-off
eco-top-synth: $(ECO_TOP_NETLIST)

$(ECO_TOP_NETLIST): SYNTH_DONT_USE := $(TOP_DONT_USE)
$(ECO_TOP_NETLIST): $(ECO_SRC)/applied $(TOP_SDC_FUNC) tools/synth.tcl $(ECO_TOP_SLICE_LIB)
	$(call synthesize,flc_top,$(ECO_TOP_RTL),$(TOP_SDC_FUNC),$(ECO_TOP_BUILD)/synth,$(ECO_TOP_SLICE_LIB),flc_slice)

# the layout script on a copy of the routed top, then the base's final stage on its result
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/orfs/results/asap7/flc_top/base
ECO_TOP_SLICE_GDS ?= $(ECO_SLICE_FINAL_GDS)
ECO_TOP_ORFS = cd $(ECO_TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(ECO_TOP_BUILD)/orfs) \
	NUM_CORES=$(THREADS) FLC_TOP_NETLIST=$(abspath $(ECO_TOP_NETLIST)) \
	FLC_SLICE_LEF=$(abspath $(ECO_TOP_SLICE_LEF)) FLC_SLICE_LIB_SLOW=$(abspath $(ECO_TOP_SLICE_LIB)) \
	FLC_SLICE_LIB_FAST=$(abspath $(ECO_TOP_SLICE_LIB_FAST)) FLC_SLICE_GDS=$(abspath $(ECO_TOP_SLICE_GDS)) \
	$(ORFS_TOOLS) $(TOP_PNR_SETTINGS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(LAYOUT_ESTIMATES)

eco-top-layout: $(ECO_TOP_FINAL)/flc_top.def $(ECO_TOP_BUILD)/reports/final_timing.txt

$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP_BASE) $(ECO_TOP_FLOW)/eco.tcl flow/common/spare_eco.tcl $(ECO_TOP_FLOW)/global_route.tcl \
		$(ECO_TOP_SLICE_LIB) $(TOP_SDC_FUNC) $(LAYER_RC)
	rm -rf $(ECO_TOP_BUILD)/orfs && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_BUILD)/reports
	cp $(ECO_TOP_BASE) $(ECO_TOP_RESULTS)/base.odb
# the flow's own SDC holds the base's change margin, which the change itself does not keep
	cp $(TOP_SDC_FUNC) $(ECO_TOP_RESULTS)/base.sdc
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath $(ECO_TOP_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=eco \
		FLC_ECO_ODB=base.odb FLC_ECO_SDC=base.sdc FLC_ECO_RESULT=5_route.odb \
		ECO_SPARE_LIB=$(abspath flow/common/spare_eco.tcl) > $(abspath $(ECO_TOP_BUILD))/eco.log 2>&1 \
		|| { tail -30 $(ECO_TOP_BUILD)/eco.log; exit 1; }
	@test -f $@ || { tail -30 $(ECO_TOP_BUILD)/eco.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/base.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	grep -E '^eco' $(ECO_TOP_BUILD)/eco.log

# final report, netlist, parasitics and the GDS with the slices merged in, as in the base
$(ECO_TOP_FINAL)/flc_top.def: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_SLICE_GDS)
	@test -f $(ECO_TOP_SLICE_GDS) || { echo "FAIL no slice GDS at $(ECO_TOP_SLICE_GDS)"; exit 1; }
	$(ECO_TOP_ORFS) do-finish > $(abspath $(ECO_TOP_BUILD))/finish.log 2>&1 || { tail -30 $(ECO_TOP_BUILD)/finish.log; exit 1; }
	$(ECO_TOP_ORFS) do-gds > $(abspath $(ECO_TOP_BUILD))/gds.log 2>&1 || { tail -30 $(ECO_TOP_BUILD)/gds.log; exit 1; }
	@mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/flc_top.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/flc_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/flc_top.v

# timing of the result at the slow and fast corners on its extracted parasitics
$(ECO_TOP_BUILD)/reports/final_timing.txt: $(ECO_TOP_FINAL)/flc_top.def
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_stage.tcl) RUN_LOG_NAME_STEM=report_final \
		FLC_STAGE_ODB=6_final.odb FLC_STAGE_SDC=6_final.sdc FLC_STAGE_PARASITICS=$(abspath $(ECO_TOP_RESULTS))/6_final.spef \
		> $(abspath $@).log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^generated-by' $@.log > $@ && rm $@.log
	grep -E '^(wns|hold|tns)' $@

# equivalence of the patched RTL with its synthesized top, the slices as boxes, with both clocks
# sign-off's equiv check ties that netlist to the routed one
.PHONY: eco-top-synth-eqcheck

eco-top-synth-eqcheck: $(ECO_TOP_NETLIST)
	$(call prove_equal,flc_top,$(ECO_TOP_RTL),$(ECO_TOP_NETLIST),$(ECO_TOP_BUILD)/synth_eqcheck,$(abspath $(ECO_TOP_SLICE_LIB)),scan_en: 0,scan_out,$(ECO_TOP_BUILD)/synth/stages,clk$(comma) ring_clk)

# equivalence of the routed ECO netlist with the patched RTL, the slices as boxes, with both clocks
# the routed netlist keeps the generated names of the base synthesis, which the patched synthesis gives to other
# signals, so the proof takes no hints from its stages
# The change's registers are spares under their own names, so a copy of the netlist gives each the name of the RTL
# register that it holds, from the map that the change script writes, and the proof pairs them by name.
ECO_TOP_PROOF_NETLIST ?= $(ECO_TOP_BUILD)/proof/flc_top.v

$(ECO_TOP_BUILD)/proof/flc_top.v: $(ECO_TOP_FINAL)/flc_top.def scripts/rename_instances.py
	@mkdir -p $(@D)
	python3 scripts/rename_instances.py $(ECO_TOP_FINAL)/flc_top.v $(ECO_TOP_RESULTS)/eco_registers.map -o $@

eco-top-eqcheck: $(ECO_TOP_NETLIST) $(ECO_TOP_PROOF_NETLIST)
	$(call prove_equal,flc_top,$(ECO_TOP_RTL),$(ECO_TOP_PROOF_NETLIST),$(ECO_TOP_BUILD)/eqcheck,$(abspath $(ECO_TOP_SLICE_LIB)),scan_en: 0,scan_out,,clk$(comma) ring_clk)
