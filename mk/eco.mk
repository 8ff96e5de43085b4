# the ECO revision: the frozen RTL and bench with the patches in eco/ applied to a copy
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-sim

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

# the bench on the ECO revision's RTL, with its own build folder, as the sign-off command runs it: twelve runs,
# in which the epoch cases follow the base test of their subject, and then the directed runs
ECO_SIM_TESTS = workload miss_park,epoch_inflight pmt_full,epoch_basic stash_load flush,epoch_flush \
	backpressure,epoch_reuse reset_core,epoch_ignored reset_ring,epoch_ring_reset reset_both,epoch_reset \
	registers flow_burst capacity,epoch_stash

eco-sim: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_BUILD)/sim SIM_TESTS="$(ECO_SIM_TESTS)" \
		SIM_RTL="$$(echo $(ECO_SRC)/rtl/*.sv)" SIM_MODELS="$$(echo $(ECO_SRC)/tb/models/*.sv)" \
		SIM_BENCH="$(addprefix $(ECO_SRC)/,$(SIM_BENCH)) $(ECO_SRC)/tb/flc_tb_epoch_checks.sv"

# the slice's ECO revision, synthesized from the patched RTL as the reference for equivalence
ECO_SLICE = $(ECO_BUILD)/flc_slice
ECO_SLICE_SYNTH = $(ECO_SLICE)/synth
ECO_SLICE_NETLIST = $(ECO_SLICE_SYNTH)/flc_slice.v

.PHONY: eco-slice-synth

eco-slice-synth: $(ECO_SLICE_NETLIST)

$(ECO_SLICE_NETLIST): $(ECO_SRC)/applied $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,flc_slice,$(ECO_SRC)/rtl/flc_slice.sv,$(SLICE_SDC),$(ECO_SLICE_SYNTH),$(SLICE_MACRO_LIB),,$(ECO_SRC)/rtl)

# the metal-only change on the routed slice's spare cells, in a flow variant of its own
ECO_SLICE_WORK = $(abspath $(ECO_SLICE))/orfs
ECO_SLICE_RESULTS = $(ECO_SLICE_WORK)/results/asap7/flc_slice/eco
ECO_SLICE_ORFS = $(SLICE_ORFS) WORK_HOME=$(ECO_SLICE_WORK) FLOW_VARIANT=eco

.PHONY: eco-slice-edit

eco-slice-edit: $(ECO_SLICE_RESULTS)/6_1_fill.odb

$(ECO_SLICE_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb $(SLICE_FLOW)/eco.tcl flow/common/spare_eco.tcl $(SLICE_SDC) $(LAYER_RC)
	@mkdir -p $(@D)
	$(ECO_SLICE_ORFS) run RUN_SCRIPT=$(abspath $(SLICE_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=eco_edit \
		ECO_BASE_ODB=$(SLICE_RESULTS)/6_final.odb ECO_ODB=$@.new ECO_SDC=$(abspath $(SLICE_SDC)) \
		ECO_SPARE_LIB=$(abspath flow/common/spare_eco.tcl) ECO_BASE_SPEF=$(SLICE_RESULTS)/6_final.spef \
		ECO_DRC_REPORT=$(abspath $(ECO_SLICE))/route_drc.rpt \
		ECO_SLOW_LIBS='$(SLICE_SLOW_LIBS)' ECO_FAST_LIBS='$(SLICE_FAST_LIBS)' > $(ECO_SLICE)/edit.log 2>&1 \
		|| { grep -E 'Error|ERROR' $(ECO_SLICE)/edit.log | head; tail -5 $(ECO_SLICE)/edit.log; exit 1; }
	grep '^eco:' $(ECO_SLICE)/edit.log
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(@D)/
	mv $@.new $@

# final report, parasitics and GDS of the changed slice, and the files that sign-off reads
ECO_SLICE_FINAL = $(ECO_SLICE)/final
ECO_SLICE_FINAL_DEF = $(ECO_SLICE_FINAL)/flc_slice.def
ECO_SLICE_FINAL_GDS = $(ECO_SLICE_FINAL)/flc_slice.gds

.PHONY: eco-slice-final

eco-slice-final: $(ECO_SLICE_FINAL_DEF)

$(ECO_SLICE_FINAL_DEF) $(ECO_SLICE_FINAL_GDS) &: $(ECO_SLICE_RESULTS)/6_1_fill.odb
	$(ECO_SLICE_ORFS) do-6_final.sdc do-6_report
	$(ECO_SLICE_ORFS) do-gds
	@mkdir -p $(ECO_SLICE_FINAL)
	cp $(ECO_SLICE_RESULTS)/6_final.def $(ECO_SLICE_FINAL_DEF)
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_FINAL_GDS)

# the patched RTL against its synthesized netlist, which sign-off's equiv check ties to the routed one
.PHONY: eco-slice-synth-eqcheck

eco-slice-synth-eqcheck: $(ECO_SLICE_NETLIST)
	$(call prove_equal,flc_slice,$(ECO_SRC)/rtl/flc_slice.sv,$(ECO_SLICE_NETLIST),$(ECO_SLICE)/synth_eqcheck,$(SLICE_MACRO_LIB),scan_en: 0,scan_out,$(ECO_SLICE_SYNTH)/stages,,$(ECO_SRC)/rtl)

# the changed slice against the patched RTL, scan held off, on a copy whose spare registers take the names of the
# registers that they hold, found from the ports and registers that feed them; no hints, as at the top
# This proof still ends undecided, so no record rests on it.
.PHONY: eco-slice-eqcheck eco-slice-timing eco-slice-views

ECO_SLICE_PROOF = $(ECO_SLICE)/proof

$(ECO_SLICE_PROOF)/eco_registers.map: $(ECO_SLICE_FINAL_DEF) $(ECO_SLICE_NETLIST) scripts/spare_register_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_register_map.py $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SLICE_MACRO_LIB)) \
		$(ECO_SLICE_NETLIST) $(ECO_SLICE_RESULTS)/6_final.v -o $@

$(ECO_SLICE_PROOF)/flc_slice.v: $(ECO_SLICE_PROOF)/eco_registers.map scripts/rename_instances.py
	python3 scripts/rename_instances.py $(ECO_SLICE_RESULTS)/6_final.v $< -o $@

eco-slice-eqcheck: $(ECO_SLICE_NETLIST) $(ECO_SLICE_PROOF)/flc_slice.v
	$(call prove_equal,flc_slice,$(ECO_SRC)/rtl/flc_slice.sv,$(ECO_SLICE_PROOF)/flc_slice.v,$(ECO_SLICE)/eqcheck,$(SLICE_MACRO_LIB),scan_en: 0,scan_out,,,$(ECO_SRC)/rtl)

# the map step must refuse a map that names an instance missing from the netlist, and a netlist without the change
ECO_MAP_FAULT = $(ECO_BUILD)/map_fault

.PHONY: eco-slice-map-fault

eco-slice-map-fault: $(ECO_SLICE_PROOF)/eco_registers.map
	rm -rf $(ECO_MAP_FAULT) && mkdir -p $(ECO_MAP_FAULT)
	sed '1s/^\([^ ]*\)/\1_absent/' $< > $(ECO_MAP_FAULT)/eco_registers.map
	@if python3 scripts/rename_instances.py $(ECO_SLICE_RESULTS)/6_final.v $(ECO_MAP_FAULT)/eco_registers.map \
		-o $(ECO_MAP_FAULT)/flc_slice.v > $(ECO_MAP_FAULT)/rename.log 2>&1; then \
		echo "FAIL the renaming took a map that names a missing instance"; exit 1; \
	fi
	@grep -m 1 'is the name of 0 instances' $(ECO_MAP_FAULT)/rename.log \
		|| { echo "FAIL the renaming stopped for another cause"; cat $(ECO_MAP_FAULT)/rename.log; exit 1; }
	@if python3 scripts/spare_register_map.py $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SLICE_MACRO_LIB)) \
		$(ECO_SLICE_NETLIST) $(SLICE_RESULTS)/6_final.v -o $(ECO_MAP_FAULT)/base.map > $(ECO_MAP_FAULT)/base.log 2>&1; then \
		echo "FAIL the map step found the change's registers in the base netlist"; exit 1; \
	fi
	@grep -m 1 'wired spares' $(ECO_MAP_FAULT)/base.log \
		|| { echo "FAIL the map step stopped for another cause"; cat $(ECO_MAP_FAULT)/base.log; exit 1; }
	@echo "the map step refuses both, as it must"

# both modes at both corners on the extracted parasitics
eco-slice-timing: $(ECO_SLICE)/final_timing.txt

$(ECO_SLICE)/final_timing.txt: $(ECO_SLICE_FINAL_DEF) $(SLICE_FLOW)/report_stage.tcl $(SLICE_SDC) $(SLICE_SDC_SHIFT)
	SLICE_SLOW_LIBS='$(SLICE_SLOW_LIBS)' SLICE_FAST_LIBS='$(SLICE_FAST_LIBS)' SLICE_SDC=$(SLICE_SDC) SLICE_SDC_SHIFT=$(SLICE_SDC_SHIFT) \
		SLICE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb SLICE_PARASITICS=$(ECO_SLICE_RESULTS)/6_final.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT_ESTIMATES) \
		$(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^generated-by' $@.log > $@ && rm $@.log
	grep -E '^(wns|hold|tns)' $@

# abstract and timing views of the changed slice for the top, one session a corner
ECO_SLICE_VIEWS = $(ECO_SLICE)/views

eco-slice-views: $(ECO_SLICE_VIEWS)/flc_slice_fast.lib

$(ECO_SLICE_VIEWS)/flc_slice.lef $(ECO_SLICE_VIEWS)/flc_slice_slow.lib $(ECO_SLICE_VIEWS)/flc_slice_typical.lib \
		$(ECO_SLICE_VIEWS)/flc_slice_fast.lib &: $(ECO_SLICE_FINAL_DEF) $(SLICE_FLOW)/views.tcl $(SLICE_SDC)
	@mkdir -p $(ECO_SLICE_VIEWS)
	for view in slow:'$(SLICE_SLOW_LIBS)' typical:'$(SLICE_TYPICAL_LIBS)' fast:'$(SLICE_FAST_LIBS)'; do \
		corner=$${view%%:*}; libs=$${view#*:}; \
		FLC_VIEWS=1 SLICE_CORNER=$$corner SLICE_LIBS="$$libs" SLICE_RESULTS=$(ECO_SLICE_RESULTS) SLICE_SDC=$(SLICE_SDC) \
			SLICE_VIEWS=$(ECO_SLICE_VIEWS) $(PNR_EXE) -threads $(THREADS) -exit $(SLICE_FLOW)/views.tcl \
			> $(ECO_SLICE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(ECO_SLICE_VIEWS)/$$corner.log; exit 1; }; \
	done

# scan shift through every chain of the changed slice
.PHONY: eco-scan-slice

eco-scan-slice: $(ECO_SLICE_FINAL_DEF)
	$(MAKE) --no-print-directory scan-slice SCAN_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v SCAN_BUILD=$(ECO_BUILD)/scan

# the moving-entry check must stop a run in which old entries are displaced
ECO_CHECK_FAULT = $(ECO_BUILD)/check_fault

.PHONY: eco-check-fault

eco-check-fault: $(ECO_SRC)/applied
	rm -rf $(ECO_CHECK_FAULT) && mkdir -p $(ECO_CHECK_FAULT)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_CHECK_FAULT)/
	patch -s -d $(ECO_CHECK_FAULT) -p1 < tests/cases/epoch_victim_any_epoch.patch
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(ECO_CHECK_FAULT)/sim SIM_TESTS=epoch_stash SIM_DIRECTED_TESTS= \
		SIM_RTL="$$(echo $(ECO_CHECK_FAULT)/rtl/*.sv)" SIM_MODELS="$$(echo $(ECO_CHECK_FAULT)/tb/models/*.sv)" \
		SIM_BENCH="$(addprefix $(ECO_CHECK_FAULT)/,$(SIM_BENCH)) $(ECO_CHECK_FAULT)/tb/flc_tb_epoch_checks.sv" \
		> $(ECO_CHECK_FAULT)/run.log 2>&1; then \
		echo "FAIL the bench passed a copy that displaces entries of an old epoch"; exit 1; \
	fi
	@grep -m 1 'moving entry of epoch' $(ECO_CHECK_FAULT)/sim/epoch_stash.log \
		|| { echo "FAIL the moving-entry check did not fire"; tail -5 $(ECO_CHECK_FAULT)/run.log; exit 1; }
	@echo "the moving-entry check fails on the faulty copy, as it must"

# the top's chains through the changed slices, and flat timing of the changed hierarchy from both sign-off runs
.PHONY: eco-scan-top eco-flat-timing

eco-scan-top: eco-top-layout eco-slice-final
	$(MAKE) --no-print-directory scan-top SCAN_TOP_NETLIST=$(ECO_TOP_FINAL)/flc_top.v \
		SCAN_TOP_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v SCAN_BUILD=$(ECO_BUILD)/scan

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_RUN=$(BUILD)/signoff/flc_slice_eco \
		FLAT_TOP_RUN=$(BUILD)/signoff/flc_top_eco FLAT_OUT=$(ECO_BUILD)/flat_timing FLAT_SDC_DIR=$(HANDOFF)/eco

# the record of the metal-only change at both levels: spares used, nets rerouted and masks touched
# It reads the final DEFs as they stand and builds none of them.
ECO_CHANGES ?= $(ECO_BUILD)/changes

.PHONY: eco-changes

eco-changes:
	@mkdir -p $(ECO_CHANGES)
	python3 scripts/eco_changes.py $(SLICE_FINAL_DEF) $(ECO_SLICE_FINAL_DEF) --rst $(ECO_CHANGES)/flc_slice.rst \
		> $(ECO_CHANGES)/flc_slice.txt
	python3 scripts/eco_changes.py $(TOP_FINAL_DEF) $(ECO_TOP_FINAL)/flc_top.def --rst $(ECO_CHANGES)/flc_top.rst \
		> $(ECO_CHANGES)/flc_top.txt
	cat $(ECO_CHANGES)/flc_slice.txt $(ECO_CHANGES)/flc_top.txt
