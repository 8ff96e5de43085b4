# synthesis, layout, simulation and equivalence commands of the project

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# wire estimates that follow extraction, and a hold repair after routing that pads only the ends that miss
LAYER_RC = tools/layer_rc.tcl
HOLD_REPAIR_ARGS = -hold_missed_only

# synthesis libraries, slow corner
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT = L R SL
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# the platform's exclusions, plus every flop without a rising-edge scan twin
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_SLVT_MAX_PCT = 28

# $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) macro libraries, $(6) black boxes,
# $(7) RTL folder (default rtl)
define synthesize
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_RTL_DIR=$(if $(7),$(7),rtl) SYNTH_SDC='$(3)' \
	SYNTH_LIBS='$(SYNTH_CELL_LIBS) $(5)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOX='$(6)' SYNTH_THREADS=$(THREADS) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	SYNTH_NETLIST=$(4)/$(1).v SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4)/reports \
	$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
grep -E 'FLOW-040|SLVT' $(4)/synth.log || true
endef

# $(1) top, $(2) sources, $(3) netlist, $(4) work folder, $(5) macro libraries, $(6) inputs held, $(7) outputs left out,
# $(8) synthesis stages as hints (none if empty), $(9) clocks (default clk), $(10) RTL folder (default rtl)
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with inputs below it
define prove_equal
rm -rf $(4) && mkdir -p $(4)/in
cp $(3) $(4)/in/netlist.v
python3 scripts/drop_ports.py $(4)/in/netlist.v $(7)
$(if $(8),cp -r $(8) $(4)/in/stages)
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(5)) \
	-y $(if $(10),$(10),rtl) $(addprefix --remove-port ,$(7)) --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(2) \
	> $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
printf '%s\n' \
	"input_paths: [in/reference.v, in/netlist.v]" \
	"verilog_design1_top: $(1)" \
	"verilog_design2_top: $(1)" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_CELL_LIBS) $(5)))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(if $(9),$(9),clk)]" \
	$(if $(findstring $(comma),$(9)),"control_rule: off") \
	"constants: {$(6)}" \
	$(if $(8),"hints: [in/stages]") \
	"budget_wall_s: 1500" \
	"threads: $(THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(4)/job.yaml
cd $$(realpath $(4)) && $(EQUIV_EXE) --config job.yaml
endef

comma := ,
empty :=
space := $(empty) $(empty)

# four-state simulation of a bench: $(1) top, $(2) sources, $(3) log; fails on $error or a failed assertion
define four_state_sim
$(SIM_EXE) sim --top $(1) --timescale 1ns/1ps $(2) > $(3) 2>&1 || { tail -8 $(3); exit 1; }
tail -1 $(3)
endef

# the simulator's own Verilator front end
SIM_VERILATE = $(SIM_EXE) verilate

# zero-delay simulation of a gate netlist and its bench: $(1) top, $(2) sources, $(3) include folder, $(4) log
# the kit's cell models run without their specify blocks, which holds every cell at zero delay
define gate_netlist_sim
$(SIM_EXE) sim --top $(1) --timescale 1ns/1ps -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	-I $(3) $(2) > $(4) 2>&1 || { grep -m 12 '^ERROR' $(4); tail -3 $(4); exit 1; }
endef
