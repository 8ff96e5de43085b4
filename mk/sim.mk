# the bench is built once and run once per test, as the sign-off command runs it

# the simulator's own Verilator front end, as tools/tools.mk names it, else plain Verilator
SIM_VERILATOR ?= $(if $(SIM_VERILATE),$(SIM_VERILATE),verilator)

SIM_DIR := $(BUILD)/sim
SIM_TESTS ?= workload miss_park pmt_full stash_load flush backpressure reset_core reset_ring reset_both registers flow_burst capacity
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.943

# 0 starts every register at zero, 2 at random values
SIM_START ?= 0

SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_RTL := $(wildcard rtl/*.sv)
SIM_BENCH := tb/flc_tb_pkg.sv tb/flc_tb_engine.sv tb/flc_tb_ring.sv tb/flc_tb.sv tb/flc_slice_checks.sv tb/flc_top_checks.sv

.PHONY: sim sim-build

# directed runs of a second bench, which reads the same files with flc_tb_directed in place of flc_tb
SIM_DIRECTED_TESTS ?= same_slice ring_first_flit fill_order
SIM_DIRECTED_BENCH = $(patsubst %/flc_tb.sv,%/flc_tb_directed.sv,$(SIM_BENCH))

SIM_BINARIES = $(if $(SIM_TESTS),$(SIM_DIR)/obj/flc_tb) $(if $(SIM_DIRECTED_TESTS),$(SIM_DIR)/directed/flc_tb_directed)
SIM_RUNS = $(addprefix $(SIM_DIR)/obj/flc_tb:,$(SIM_TESTS)) \
	$(addprefix $(SIM_DIR)/directed/flc_tb_directed:,$(SIM_DIRECTED_TESTS))

# $(1) top, $(2) sources, $(3) build folder, $(4) log
define sim_build
mkdir -p $(3)
$(SIM_VERILATOR) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --build-jobs $(THREADS) --top-module $(1) \
  --Mdir $(3) -o $(1) \
  $(2) > $(4) 2>&1 \
  || { grep -m 5 '%Error' $(4); exit 1; }
endef

sim-build: $(SIM_BINARIES)

$(SIM_DIR)/obj/flc_tb: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	$(call sim_build,flc_tb,$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH),$(SIM_DIR)/obj,$(SIM_DIR)/build.log)

$(SIM_DIR)/directed/flc_tb_directed: $(SIM_MODELS) $(SIM_RTL) $(SIM_DIRECTED_BENCH)
	$(call sim_build,flc_tb_directed,$(SIM_MODELS) $(SIM_RTL) $(SIM_DIRECTED_BENCH),$(SIM_DIR)/directed,$(SIM_DIR)/build_directed.log)

# a run passes when its last line before the simulator's own report is BENCH PASS
sim: $(SIM_BINARIES)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  bench=$${run%%:*}; test=$${run#*:}; \
	  log=$(SIM_DIR)/$$test.log; \
	  $$bench +verilator+seed+$(SIM_SEED) +verilator+rand+reset+$(SIM_START) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "pass  $$test"; \
	  else \
	    echo "FAIL  $$test  ($$log)"; \
	    grep -m 3 '^ERROR' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the directed runs on copies of the RTL that carry one fault each
# A case passes only when its run fails and its first error is the bench's check named by the pattern (dots for spaces).
DIRECTED_FAULT = $(BUILD)/directed_fault

# patch in tests/cases, run, pattern of the check's message
DIRECTED_FAULT_CASES = \
	pmt_fill_order:fill_order:every.entry.filled.took.tag

.PHONY: directed-fault

directed-fault:
	@status=0; \
	for fault in $(DIRECTED_FAULT_CASES); do \
		name=$${fault%%:*}; rest=$${fault#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; copy=$(DIRECTED_FAULT)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb $$copy/ || exit 1; \
		patch -s -d $$copy -p1 < tests/cases/$$name.patch || exit 1; \
		if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/sim SIM_TESTS= SIM_DIRECTED_TESTS=$$test \
			SIM_RTL="$$(echo $$copy/rtl/*.sv)" SIM_MODELS="$$(echo $$copy/tb/models/*.sv)" \
			SIM_BENCH="$(addprefix $$copy/,$(SIM_BENCH))" > $$copy/run.log 2>&1; then \
			echo "FAIL $$name: the directed run $$test passed the faulty copy"; status=1; \
		elif grep -m 1 '^ERROR' $$copy/sim/$$test.log | grep -q "$$pattern"; then \
			echo "pass  $$name: $$(grep -m 1 '^ERROR' $$copy/sim/$$test.log)"; \
		else \
			echo "FAIL $$name: the first error of $$test is not the expected check"; \
			grep -m 3 -e '%Error' -e '^ERROR' $$copy/sim/$$test.log; tail -n 3 $$copy/run.log; status=1; \
		fi; \
	done; \
	exit $$status
