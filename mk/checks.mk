# the project's own checks of what the sign-off command does not judge

FOURSTATE_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/flc_top.json'))['files']))")
FOURSTATE_BENCH = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/fourstate/flc_reset_x_tb.sv
FOURSTATE_FAULT = $(BUILD)/fourstate_fault

.PHONY: fourstate fourstate-fault

# no control output unknown after reset, from an all-unknown start
fourstate:
	@mkdir -p $(BUILD)/fourstate
	$(call four_state_sim,flc_reset_x_tb,$(FOURSTATE_RTL) $(FOURSTATE_BENCH),$(BUILD)/fourstate/flc_reset_x_tb.log)

# the same check on a copy with the result valid left out of reset must fail
fourstate-fault:
	rm -rf $(FOURSTATE_FAULT) && mkdir -p $(FOURSTATE_FAULT)
	cp -r rtl $(FOURSTATE_FAULT)/
	patch -s -d $(FOURSTATE_FAULT) -p1 < tests/cases/fourstate_unreset_valid.patch
	@if $(MAKE) --no-print-directory fourstate BUILD=$(FOURSTATE_FAULT) \
		FOURSTATE_RTL="$(addprefix $(FOURSTATE_FAULT)/,$(FOURSTATE_RTL))" > $(FOURSTATE_FAULT)/run.log 2>&1; then \
		echo "FAIL the four-state check passed a design with an unreset valid"; exit 1; \
	else \
		grep -m 1 'unknown control output' $(FOURSTATE_FAULT)/run.log; echo "the four-state check fails on the faulty copy, as it must"; \
	fi

# flat timing of the whole hierarchy from the sign-off runs' netlists and parasitics: setup at SS, hold at FF
FLAT_SLICE_RUN ?= $(BUILD)/signoff/flc_slice
FLAT_TOP_RUN ?= $(BUILD)/signoff/flc_top
FLAT_OUT ?= $(BUILD)/flat_timing
# the port budgets count from the top's own mean clock arrival, as the top's sign-off counts them; the helper of the
# project's constraints would take the slices' registers into the mean in a flat session, so the handed-off
# constraints, which hold the top's arrival of each corner as numbers, are read
FLAT_SDC_DIR ?= $(HANDOFF)/base
FLAT_SDC_FILE ?=

.PHONY: flat-timing flat-timing-fault

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for job in setup:SS:slow:'$(SLICE_SLOW_LIBS)' hold:FF:fast:'$(SLICE_FAST_LIBS)'; do \
		check=$${job%%:*}; rest=$${job#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; view=$${rest%%:*}; libs=$${rest#*:}; \
		sdc=$(if $(FLAT_SDC_FILE),$(FLAT_SDC_FILE),$(FLAT_SDC_DIR)/flc_top_func_$$view.sdc); \
		test -f $$sdc || { echo "FAIL no constraints at $$sdc: make handoff writes them"; status=1; continue; }; \
		FLAT_CHECK=$$check FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
		FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$corner.spef FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$corner.spef \
			$(PNR_EXE) -threads $(THREADS) -exit flow/common/flat_timing.tcl > $(FLAT_OUT)/$$check.log 2>&1 || status=1; \
		grep -E '^(FIGURE|PASS|FAIL)' $(FLAT_OUT)/$$check.log || { echo "FAIL flat $$check did not run, see $(FLAT_OUT)/$$check.log"; status=1; }; \
	done; \
	exit $$status

# the same flat timing with the core clock 200 ps short must fail
flat-timing-fault:
	@if $(MAKE) --no-print-directory flat-timing FLAT_SDC_FILE=tests/cases/flat_timing_tight.sdc FLAT_OUT=$(BUILD)/flat_timing_fault > /dev/null 2>&1; then \
		echo "FAIL flat timing passed with the core clock 200 ps short"; exit 1; \
	else \
		grep -h '^FAIL' $(BUILD)/flat_timing_fault/setup.log; \
	fi

# drc of the final tops with other seeds, which draw other windows of the die, and the windows checked in all
DRC_SEEDS ?= 1 2
DRC_SEED_RUNS = $(BUILD)/drc-seeds

.PHONY: drc-seeds eco-drc-seeds drc-windows

drc-seeds: top-final
	for seed in $(DRC_SEEDS); do \
		signoff run signoff/flc_top.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) --out $(DRC_SEED_RUNS)/base-seed$$seed || exit 1; \
	done

eco-drc-seeds: eco-top-layout
	for seed in $(DRC_SEEDS); do \
		signoff run signoff/flc_top_eco.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) --out $(DRC_SEED_RUNS)/eco-seed$$seed || exit 1; \
	done

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(TOP_FINAL_DEF) $(BUILD)/signoff/flc_top $(wildcard $(DRC_SEED_RUNS)/base-seed*)
	$(PYTHON_EXE) scripts/drc_windows.py --def $(ECO_TOP_FINAL)/flc_top.def $(BUILD)/signoff/flc_top_eco $(wildcard $(DRC_SEED_RUNS)/eco-seed*)

# excluded cells in any DEF, where the flow's own scan flops, clock gates and fill cells pass
CELLS_CHECK_DEFS ?= $(TOP_PLACED_DEF) $(TOP_FINAL_DEF) $(SLICE_FINAL_DEF) $(ECO_SLICE_FINAL_DEF) $(ECO_TOP_FINAL)/flc_top.def
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELLS_CHECK = python3 scripts/check_floorplan.py --cells-only --dont-use '$(FLOW_DONT_USE)' $(addprefix --lef ,$(CELL_LEFS))

.PHONY: cells-check slice-check-fault cells-check-fault

cells-check:
	@status=0; \
	for def in $(CELLS_CHECK_DEFS); do \
		echo "$$def"; \
		if [ -f $$def ]; then $(CELLS_CHECK) --def $$def || status=1; else echo "FAIL no DEF at $$def"; status=1; fi; \
	done; \
	exit $$status

# a copy of the placed slice with four planted cells: an xp buffer, a scan flop of a drive that the swap never makes,
# a scan flop cut off scan_en and a clock gate outside its wrapper
CHECK_FAULT ?= $(BUILD)/check_fault
CHECK_FAULT_DEF = $(CHECK_FAULT)/flc_slice_placed.def

$(CHECK_FAULT_DEF): $(SLICE_PLACED_DEF) mk/checks.mk
	rm -rf $(CHECK_FAULT) && mkdir -p $(CHECK_FAULT)
	@pick() { awk -v master=$$1 '$$1 == "-" && $$3 == master { print $$2 }' $(SLICE_PLACED_DEF) | sed -n $${2}p; }; \
	export BUFFER=$$(pick BUFx2_ASAP7_75t_R 1) RESIZED=$$(pick SDFHx1_ASAP7_75t_R 1) \
		UNENABLED=$$(pick SDFHx1_ASAP7_75t_R 2) GATE=$$(pick ICGx1_ASAP7_75t_R 1); \
	for name in "$$BUFFER" "$$RESIZED" "$$UNENABLED" "$$GATE"; do \
		[ -n "$$name" ] || { echo "FAIL $(SLICE_PLACED_DEF) lacks a cell to plant a fault on"; exit 1; }; \
	done; \
	awk '$$1 == "-" && $$2 == ENVIRON["BUFFER"] { sub(/ BUFx2_ASAP7_75t_R /, " HB1xp67_ASAP7_75t_R ") } \
		$$1 == "-" && $$2 == ENVIRON["RESIZED"] { sub(/ SDFHx1_ASAP7_75t_R /, " SDFHx4_ASAP7_75t_R ") } \
		{ pin = "( " ENVIRON["UNENABLED"] " SE )"; at = index($$0, pin); \
		  if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)) } \
		{ name = " " ENVIRON["GATE"] " "; at = index($$0, name); \
		  if (at) $$0 = substr($$0, 1, at + length(name) - 2) "_copy" substr($$0, at + length(name) - 1) } \
		{ print }' $(SLICE_PLACED_DEF) > $@.new; \
	printf '%s\n' "FAIL HB1xp67_ASAP7_75t_R on $$BUFFER is excluded by *xp*_ASAP7*" \
		"FAIL SDFHx4_ASAP7_75t_R on $$RESIZED is excluded by SDF*" \
		"FAIL SDFHx1_ASAP7_75t_R on $$UNENABLED has SE off scan_en" \
		"FAIL ICGx1_ASAP7_75t_R on $${GATE}_copy is not a clock-gate wrapper's cell" > $(CHECK_FAULT)/expected.txt
	mv $@.new $@

# both checks must fail on the copy and name each planted cell
define check_fault
@if $(1) > $(2) 2>&1; then echo "FAIL the check passed $(CHECK_FAULT_DEF)"; exit 1; fi
@grep -Fx -f $(CHECK_FAULT)/expected.txt $(2)
@test $$(grep -cFx -f $(CHECK_FAULT)/expected.txt $(2)) -eq 4 || { echo "FAIL a planted cell is not named in $(2)"; exit 1; }
endef

slice-check-fault: $(CHECK_FAULT_DEF)
	$(call check_fault,$(SLICE_CHECK) --def $(CHECK_FAULT_DEF),$(CHECK_FAULT)/slice-check.log)
	@echo "the slice check fails on the faulty copy, as it must"

cells-check-fault: $(CHECK_FAULT_DEF)
	$(call check_fault,$(MAKE) --no-print-directory cells-check CELLS_CHECK_DEFS=$(CHECK_FAULT_DEF),$(CHECK_FAULT)/cells-check.log)
	@echo "the excluded-cell check fails on the faulty copy, as it must"

# area and leakage of the spare cells against each level's standard cells, at the typical corner
.PHONY: spare-cost

spare-cost: $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF)
	@for level in flc_slice:$(SLICE_RESULTS)/6_final.v flc_top:$(TOP_RESULTS)/6_final.v; do \
		top=$${level%%:*}; netlist=$${level#*:}; echo "$$top $$netlist"; \
		COST_LIBS='$(SLICE_TYPICAL_LIBS) $(SLICE_VIEWS)/flc_slice_typical.lib' COST_NETLIST=$$netlist COST_TOP=$$top \
			$(VIEWS_CHECK_TIMER) -no_splash -exit flow/common/spare_cost.tcl 2>&1 | grep '^cost' \
			|| { echo "FAIL no spare cost for $$top"; exit 1; }; \
	done
