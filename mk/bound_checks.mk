# the bound checks of the testbench on copies of the RTL that carry one fault each
# A case passes only when its run fails and the named check is the one that stopped it.
BOUND_FAULT = $(BUILD)/bound_checks_fault

# patch in tests/cases, run, check instance
BOUND_FAULT_CASES = \
	slice_busy_request:miss_park:u_slice_checks \
	slice_busy_transfer:miss_park:u_slice_checks \
	slice_busy_insert:miss_park:u_slice_checks \
	slice_gate_reset:miss_park:u_slice_gate_check \
	settle_short:flush:u_flush_wait_check \
	ingress_gate_open:workload:u_idle_check

.PHONY: bound-checks-fault

bound-checks-fault:
	@status=0; \
	for fault in $(BOUND_FAULT_CASES); do \
		name=$${fault%%:*}; rest=$${fault#*:}; test=$${rest%%:*}; check=$${rest#*:}; copy=$(BOUND_FAULT)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
		patch -s -d $$copy -p1 < tests/cases/$$name.patch || exit 1; \
		if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/sim SIM_TESTS=$$test SIM_DIRECTED_TESTS= \
			SIM_RTL="$$(echo $$copy/rtl/*.sv)" SIM_MODELS="$$(echo $$copy/tb/models/*.sv)" \
			SIM_BENCH="$(addprefix $$copy/,$(SIM_BENCH))" > $$copy/run.log 2>&1; then \
			echo "FAIL $$name: the bench passed the faulty copy"; status=1; \
		elif grep -q "ERROR [^ ]*$$check" $$copy/sim/$$test.log; then \
			echo "pass  $$name: $$(grep -m 1 -o "ERROR [^ ]*$$check.*" $$copy/sim/$$test.log)"; \
		else \
			echo "FAIL $$name: $$check did not stop $$test"; grep -m 3 -e '%Error' -e '^ERROR' $$copy/sim/$$test.log; status=1; \
		fi; \
	done; \
	exit $$status
