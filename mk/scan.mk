FLOW_HOME ?= /opt/orfs/flow

SCAN_BUILD = $(BUILD)/scan
SCAN_BENCH = tests/scan/flc_scan_shift_tb.sv
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MACRO_MODELS = tb/models/fakeram_256x128.sv

SCAN_SLICE_NETLIST ?= $(BUILD)/flc_slice/flc_slice_placed.v
SCAN_TOP_NETLIST ?= $(BUILD)/flc_top/flc_top_placed.v
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)

SCAN_FAULT_CHAIN = 3
SCAN_FAULT = $(SCAN_BUILD)/fault

.PHONY: scan-slice scan-top scan-fault scan-shift

# chains traced from each scan_in through SI, QN, buffers and inverters
$(SCAN_BUILD)/flc_slice/CHAINS.txt: $(SCAN_SLICE_NETLIST) scripts/scan_chains.py
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/scan_chains.py --top flc_slice --netlist $(SCAN_SLICE_NETLIST) --clock clk --out $(@D)

scan-slice: $(SCAN_BUILD)/flc_slice/CHAINS.txt
	@$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_BUILD)/flc_slice

# the top's chains run through the slices, so the slice's netlist is read with it
scan-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "FAIL no stitched top netlist at $(SCAN_TOP_NETLIST)"; exit 1; }
	rm -rf $(SCAN_BUILD)/flc_top && mkdir -p $(SCAN_BUILD)/flc_top
	python3 scripts/scan_chains.py --top flc_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_SLICE_NETLIST) \
		--clock clk --clock ring_clk --out $(SCAN_BUILD)/flc_top
	@$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_BUILD)/flc_top

# flush, then a random pattern of twice the longest chain, every output bit checked
scan-shift:
	$(call gate_netlist_sim,flc_scan_shift_tb,$(SCAN_DIR)/netlist.v $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_BENCH),$(SCAN_DIR),$(SCAN_DIR)/shift.log)
	@grep '^chain' $(SCAN_DIR)/shift.log
	@grep '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || { echo "FAIL no pass line in $(SCAN_DIR)/shift.log"; exit 1; }

# one flop halfway along a chain loses its scan enable, and the shift must fail on that chain alone
scan-fault: $(SCAN_BUILD)/flc_slice/CHAINS.txt
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	cp $(SCAN_BUILD)/flc_slice/*.svh $(SCAN_FAULT)/
	python3 tests/cases/scan_enable_open.py --stages $(SCAN_BUILD)/flc_slice/stages.txt --chain $(SCAN_FAULT_CHAIN) \
		--netlist $(SCAN_BUILD)/flc_slice/netlist.v --out $(SCAN_FAULT)/netlist.v
	@if $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_FAULT) > $(SCAN_FAULT)/run.log 2>&1; then \
		echo "FAIL the shift check passed a chain with a flop out of shift"; exit 1; \
	fi
	@grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_FAULT)/shift.log \
		&& ! grep -q '^chain $(SCAN_FAULT_CHAIN): .* 0 wrong, 0 unknown' $(SCAN_FAULT)/shift.log \
		|| { echo "FAIL the faulty copy did not fail on chain $(SCAN_FAULT_CHAIN) alone"; tail -12 $(SCAN_FAULT)/run.log; exit 1; }
	@grep '^chain $(SCAN_FAULT_CHAIN):' $(SCAN_FAULT)/shift.log
	@echo "the shift check fails on the faulty copy, as it must"
