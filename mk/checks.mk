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
