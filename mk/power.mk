# standard-cell idle power against full load, from sign-off power runs over the workload's two windows
POWER_RUNS = $(BUILD)/signoff/power

.PHONY: idle-power idle-power-fault eco-idle-power

idle-power:
	signoff run signoff/flc_slice.toml --only power -j $(THREADS) --out $(POWER_RUNS)/flc_slice.load
	signoff run signoff/flc_slice.toml --only power -j $(THREADS) -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(POWER_RUNS)/flc_slice.idle
	signoff run signoff/flc_top.toml --only power -j $(THREADS) --out $(POWER_RUNS)/flc_top.load
	signoff run signoff/flc_top.toml --only power -j $(THREADS) -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(POWER_RUNS)/flc_top.idle
	python3 scripts/idle_power.py --slice-load $(POWER_RUNS)/flc_slice.load --slice-idle $(POWER_RUNS)/flc_slice.idle \
		--top-load $(POWER_RUNS)/flc_top.load --top-idle $(POWER_RUNS)/flc_top.idle

# a block whose idle power is half its full load must fail the check
idle-power-fault:
	@if python3 scripts/idle_power.py --slice-load tests/cases/idle_power_half/load --slice-idle tests/cases/idle_power_half/idle \
		--top-load tests/cases/idle_power_half/load --top-idle tests/cases/idle_power_half/idle > $(BUILD)/idle_power_fault.log; then \
		echo "FAIL the idle power check passed a block at half of full load"; exit 1; \
	else \
		tail -1 $(BUILD)/idle_power_fault.log; \
	fi

# the same figures for the ECO revision
eco-idle-power:
	signoff run signoff/flc_slice_eco.toml --only power -j $(THREADS) --out $(POWER_RUNS)/flc_slice_eco.load
	signoff run signoff/flc_slice_eco.toml --only power -j $(THREADS) -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(POWER_RUNS)/flc_slice_eco.idle
	signoff run signoff/flc_top_eco.toml --only power -j $(THREADS) --out $(POWER_RUNS)/flc_top_eco.load
	signoff run signoff/flc_top_eco.toml --only power -j $(THREADS) -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(POWER_RUNS)/flc_top_eco.idle
	python3 scripts/idle_power.py --slice-load $(POWER_RUNS)/flc_slice_eco.load --slice-idle $(POWER_RUNS)/flc_slice_eco.idle \
		--top-load $(POWER_RUNS)/flc_top_eco.load --top-idle $(POWER_RUNS)/flc_top_eco.idle
