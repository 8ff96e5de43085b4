# the views handed to chip integration, for the base revision and the ECO revision
HANDOFF = $(BUILD)/handoff

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# cell libraries of each corner for the top's timing models, which take the slice's model of the same corner
HANDOFF_SLOW_CELLS = $(SYNTH_CELL_LIBS)
HANDOFF_TYPICAL_CELLS = $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS))
HANDOFF_FAST_CELLS = $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS))

# each corner with its libraries for the constraints, the top's with the slice views in $(1)
HANDOFF_SLICE_CORNERS = slow:'$(SLICE_SLOW_LIBS)' typical:'$(SLICE_TYPICAL_LIBS)' fast:'$(SLICE_FAST_LIBS)'
handoff_top_corners = slow:'$(HANDOFF_SLOW_CELLS) $(1)/flc_slice_slow.lib' \
	typical:'$(HANDOFF_TYPICAL_CELLS) $(1)/flc_slice_typical.lib' fast:'$(HANDOFF_FAST_CELLS) $(1)/flc_slice_fast.lib'

# constraints of one level that stand without the sign-off helper, for each mode and corner
# $(1) folder, $(2) level, $(3) results, $(4) corners with their libraries, $(5) functional SDC, $(6) shift SDC
define handoff_sdc
@for view in $(4); do \
	corner=$${view%%:*}; libs=$${view#*:}; \
	for mode in func:$(5) shift:$(6); do \
		sdc=$(1)/$(2)_$${mode%%:*}_$$corner.sdc; \
		SDC_LIBS="$$libs" SDC_NETLIST=$(3)/6_final.v SDC_TOP=$(2) SDC_SPEF=$(3)/6_final.spef SDC_SOURCE=$${mode#*:} \
			SDC_CORNER=$$corner SDC_TARGET=$@ SDC_OUT=$$sdc $(VIEWS_CHECK_TIMER) -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/handoff_sdc.tcl \
			> $$sdc.log 2>&1 || { tail -20 $$sdc.log; exit 1; }; \
		grep '^arrival' $$sdc.log | sed "s|^|$$(basename $$sdc) |"; \
		rm $$sdc.log; \
	done; \
done
endef

# $(1) folder, $(2) slice results, $(3) slice views, $(4) top results, $(5) slice GDS, $(6) top GDS
# the platform has one set of extraction rules, so each level's one SPEF serves every corner
# the GDS files are written with zero dates, so that a rebuild gives the same sums
define handoff_views
rm -rf $(1) && mkdir -p $(1)
python3 scripts/gds_dates.py $(5) $(1)/flc_slice.gds
cp $(3)/flc_slice.lef $(3)/flc_slice_slow.lib $(3)/flc_slice_typical.lib $(3)/flc_slice_fast.lib $(1)/
cp $(2)/6_final.v $(1)/flc_slice.v
cp $(2)/6_final.spef $(1)/flc_slice.spef
$(call handoff_sdc,$(1),flc_slice,$(2),$(HANDOFF_SLICE_CORNERS),$(SLICE_SDC),$(SLICE_SDC_SHIFT))
python3 scripts/gds_dates.py $(6) $(1)/flc_top.gds
cp $(4)/6_final.v $(1)/flc_top.v
cp $(4)/6_final.spef $(1)/flc_top.spef
TOP_ODB=$(4)/6_final.odb TOP_LEF=$(abspath $(1))/flc_top.lef $(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW)/abstract.tcl \
	> $(1)/abstract.log 2>&1 || { tail -5 $(1)/abstract.log; exit 1; }
rm $(1)/abstract.log
for view in slow:'$(HANDOFF_SLOW_CELLS)' typical:'$(HANDOFF_TYPICAL_CELLS)' fast:'$(HANDOFF_FAST_CELLS)'; do \
	corner=$${view%%:*}; libs=$${view#*:}; \
	TOP_LIBS="$$libs $(3)/flc_slice_$$corner.lib" TOP_ODB=$(4)/6_final.odb TOP_SPEF=$(4)/6_final.spef TOP_SDC=$(TOP_SDC_FUNC) \
		TOP_MODEL=$(abspath $(1))/flc_top_$$corner.lib $(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW)/views.tcl \
		> $(1)/$$corner.log 2>&1 || { tail -20 $(1)/$$corner.log; exit 1; }; \
	rm $(1)/$$corner.log; \
done
$(call handoff_sdc,$(1),flc_top,$(4),$(call handoff_top_corners,$(3)),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))
cd $(1) && sha256sum * > SHA256SUMS
endef

handoff-base: slice-final slice-views top-final
	$(call handoff_views,$(HANDOFF)/base,$(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS),$(SLICE_FINAL_GDS),$(TOP_FINAL_GDS))

handoff-eco: eco-slice-final eco-slice-views eco-top-layout
	$(call handoff_views,$(HANDOFF)/eco,$(ECO_SLICE_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_TOP_RESULTS),$(ECO_SLICE_FINAL_GDS),$(ECO_TOP_FINAL)/flc_top.gds)

# the top's timing model as the one instance of a wrapper with the port budgets, against the routed top
# each port group's worst slack must agree within the bound, setup at SS and hold at FF
VIEWS_CHECK ?= $(BUILD)/views-check
VIEWS_CHECK_MODELS ?= $(HANDOFF)/base
VIEWS_CHECK_MODEL_SLOW ?= $(VIEWS_CHECK_MODELS)/flc_top_slow.lib
VIEWS_CHECK_MODEL_FAST ?= $(VIEWS_CHECK_MODELS)/flc_top_fast.lib
VIEWS_CHECK_RESULTS ?= $(TOP_RESULTS)
VIEWS_CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS)
VIEWS_CHECK_BOUND = 2

# $(1) check, $(2) corner, $(3) view corner, $(4) cell libraries, $(5) model
define views_check_corner
@test -f $(5) || { echo "FAIL no model at $(5): make handoff writes it"; exit 1; }
@for frame in mean edge; do \
	PORT_LIBS='$(4) $(VIEWS_CHECK_SLICE_VIEWS)/flc_slice_$(3).lib' PORT_ODB=$(VIEWS_CHECK_RESULTS)/6_final.odb \
		PORT_SPEF=$(VIEWS_CHECK_RESULTS)/6_final.spef PORT_SDC=$(TOP_SDC_FUNC) PORT_FRAME=$$frame PORT_CHECK=$(1) \
		PORT_FIGURES=$(VIEWS_CHECK)/routed_$(1)_$$frame.txt $(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW)/port_slack.tcl \
		> $(VIEWS_CHECK)/routed_$(1)_$$frame.log 2>&1 || { tail -20 $(VIEWS_CHECK)/routed_$(1)_$$frame.log; exit 1; }; \
done
@PORT_LIBS='$(4)' PORT_MODEL=$(5) PORT_WORK=$(VIEWS_CHECK) PORT_SDC=$(TOP_SDC_FUNC) PORT_FRAME=edge PORT_CHECK=$(1) \
	PORT_CORNER=$(2) PORT_BOUND=$(VIEWS_CHECK_BOUND) PORT_FIGURES=$(VIEWS_CHECK)/model_$(1).txt \
	PORT_ROUTED='$(VIEWS_CHECK)/routed_$(1)_mean.txt $(VIEWS_CHECK)/routed_$(1)_edge.txt' \
	$(PNR_EXE) -threads $(THREADS) -exit $(TOP_FLOW)/port_slack.tcl > $(VIEWS_CHECK)/model_$(1).log 2>&1; \
	status=$$?; grep -E '^(views|PASS|FAIL)' $(VIEWS_CHECK)/model_$(1).log || tail -20 $(VIEWS_CHECK)/model_$(1).log; exit $$status
endef

# the handed-off constraints against the project's own on the routed top, each group's worst slack within the bound
# the router times an output delay with a reference pin as a capture at that register, early for setup and late for
# hold and with credit for the shared clock path, while OpenSTA and so sign-off take the late arrival for setup and the
# early one for hold, as the handed-off files do, so both are timed in OpenSTA's own timer
VIEWS_CHECK_TIMER = sta
VIEWS_CHECK_SDC_SLOW ?= $(VIEWS_CHECK_MODELS)/flc_top_func_slow.sdc
VIEWS_CHECK_SDC_FAST ?= $(VIEWS_CHECK_MODELS)/flc_top_func_fast.sdc

# $(1) check, $(2) corner, $(3) view corner, $(4) cell libraries, $(5) handed-off SDC
define views_check_sdc
@test -f $(5) || { echo "FAIL no constraints at $(5): make handoff writes them"; exit 1; }
@for sdc in project:$(TOP_SDC_FUNC) handoff:$(5); do \
	name=sdc_$(1)_$${sdc%%:*}; \
	same=$$(test $${sdc%%:*} = handoff && echo PORT_SAME=$(VIEWS_CHECK)/sdc_$(1)_project.txt); \
	env $$same PORT_LIBS='$(4) $(VIEWS_CHECK_SLICE_VIEWS)/flc_slice_$(3).lib' PORT_NETLIST=$(VIEWS_CHECK_RESULTS)/6_final.v \
		PORT_SPEF=$(VIEWS_CHECK_RESULTS)/6_final.spef PORT_SDC=$${sdc#*:} PORT_FRAME=mean PORT_CHECK=$(1) PORT_CORNER=$(2) \
		PORT_FIGURES=$(VIEWS_CHECK)/$$name.txt PORT_BOUND=$(VIEWS_CHECK_BOUND) \
		$(VIEWS_CHECK_TIMER) -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/port_slack.tcl > $(VIEWS_CHECK)/$$name.log 2>&1; \
	status=$$?; grep -E '^(sdc|PASS|FAIL)' $(VIEWS_CHECK)/$$name.log; \
	test $$status = 0 && continue; \
	grep -q '^FAIL' $(VIEWS_CHECK)/$$name.log || tail -20 $(VIEWS_CHECK)/$$name.log; \
	exit $$status; \
done
endef

.PHONY: views-check views-check-sdc views-check-fault views-check-sdc-fault eco-views-check

views-check:
	@mkdir -p $(VIEWS_CHECK)
	$(call views_check_corner,setup,SS,slow,$(HANDOFF_SLOW_CELLS),$(VIEWS_CHECK_MODEL_SLOW))
	$(call views_check_corner,hold,FF,fast,$(HANDOFF_FAST_CELLS),$(VIEWS_CHECK_MODEL_FAST))
	@$(MAKE) --no-print-directory views-check-sdc

views-check-sdc:
	@mkdir -p $(VIEWS_CHECK)
	$(call views_check_sdc,setup,SS,slow,$(HANDOFF_SLOW_CELLS),$(VIEWS_CHECK_SDC_SLOW))
	$(call views_check_sdc,hold,FF,fast,$(HANDOFF_FAST_CELLS),$(VIEWS_CHECK_SDC_FAST))

# the same check with the typical model in place of the slow one must fail
views-check-fault:
	@mkdir -p $(VIEWS_CHECK)
	@if $(MAKE) --no-print-directory views-check VIEWS_CHECK=$(VIEWS_CHECK)/fault \
		VIEWS_CHECK_MODEL_SLOW=$(VIEWS_CHECK_MODELS)/flc_top_typical.lib > $(VIEWS_CHECK)/fault.log 2>&1; then \
		echo "FAIL the views check passed the typical model as the slow one"; exit 1; \
	else \
		grep '^FAIL' $(VIEWS_CHECK)/fault.log; echo "the views check fails on the typical model, as it must"; \
	fi

# the same check with the late clk arrival of the slow constraints moved by 3 ps must fail
VIEWS_CHECK_SDC_FAULT = $(VIEWS_CHECK)/sdc-fault/flc_top_func_slow.sdc

views-check-sdc-fault:
	@mkdir -p $(dir $(VIEWS_CHECK_SDC_FAULT))
	awk '$$1 == "set" && $$2 == "core_late" { $$3 = sprintf("%.3f", $$3 + 3) } 1' $(VIEWS_CHECK_SDC_SLOW) > $(VIEWS_CHECK_SDC_FAULT)
	@! cmp -s $(VIEWS_CHECK_SDC_SLOW) $(VIEWS_CHECK_SDC_FAULT) || { echo "FAIL no core_late line in $(VIEWS_CHECK_SDC_SLOW)"; exit 1; }
	@diff $(VIEWS_CHECK_SDC_SLOW) $(VIEWS_CHECK_SDC_FAULT) | grep '^[<>]'
	@if $(MAKE) --no-print-directory views-check-sdc VIEWS_CHECK=$(VIEWS_CHECK)/sdc-fault \
		VIEWS_CHECK_SDC_SLOW=$(VIEWS_CHECK_SDC_FAULT) > $(VIEWS_CHECK)/sdc-fault.log 2>&1; then \
		echo "FAIL the views check passed a changed clk arrival"; exit 1; \
	else \
		grep '^FAIL' $(VIEWS_CHECK)/sdc-fault.log; echo "the views check fails on the changed arrival, as it must"; \
	fi

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_CHECK=$(VIEWS_CHECK)/eco VIEWS_CHECK_MODELS=$(HANDOFF)/eco \
		VIEWS_CHECK_RESULTS=$(ECO_TOP_RESULTS) VIEWS_CHECK_SLICE_VIEWS=$(ECO_SLICE_VIEWS)
