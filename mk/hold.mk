# hold buffers of the routed levels, by the endpoints that they protect
# each endpoint's hold slack in both modes at SS and FF, on the extracted parasitics and on the global route's estimate
HOLD = $(BUILD)/hold
HOLD_SLICE_RESULTS ?= $(SLICE_RESULTS)
HOLD_TOP_RESULTS ?= $(TOP_RESULTS)
HOLD_TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
HOLD_PLATFORM = $(FLOW_HOME)/platforms/asap7
HOLD_LAYER_RC ?= $(LAYER_RC)
HOLD_CORNER_LIBS_ss = $(SYNTH_CELL_LIBS)
HOLD_CORNER_LIBS_ff = $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS))
HOLD_VIEW_ss = slow
HOLD_VIEW_ff = fast

.PHONY: hold-classes hold-classes-slice hold-classes-top

hold-classes: hold-classes-slice hold-classes-top
	python3 scripts/hold_classes.py --out $(HOLD)/classes.txt \
		$(foreach level,slice top,--level $(level)=$(HOLD)/$(level))

# $(1) level, $(2) results, $(3) libraries beside the cells, $(4) func SDC, $(5) shift SDC, $(6) route setup, $(7) environment
define hold_level
@mkdir -p $(HOLD)/$(1)
@set -e; for corner in ss ff; do for mode in func shift; do for parasitics in spef grt; do \
	case $$corner in ss) libs='$(HOLD_CORNER_LIBS_ss)'; view=slow;; ff) libs='$(HOLD_CORNER_LIBS_ff)'; view=fast;; esac; \
	case $$mode in func) sdc=$(4);; shift) sdc=$(5);; esac; \
	run=$(HOLD)/$(1)/$$corner.$$mode.$$parasitics; \
	if [ $$parasitics = spef ]; then extra="HOLD_SPEF=$(2)/6_final.spef"; odb=$(2)/6_final.odb; \
	else extra=""; odb=$(2)/5_1_grt.odb; fi; \
	env $(7) HOLD_LIBS="$$libs $(3)" HOLD_ODB=$$odb HOLD_SDC=$$sdc HOLD_OUT=$$run.tsv $$extra \
		HOLD_ROUTE_SETUP='$(6)' $(PNR_EXE) -threads $(THREADS) -exit flow/common/hold_classes.tcl > $$run.log 2>&1 \
		|| { tail -20 $$run.log; exit 1; }; \
	echo "$(1) $$corner $$mode $$parasitics: $$(grep 'hold chains' $$run.log)"; \
done; done; done
endef

hold-classes-slice:
	$(call hold_level,slice,$(HOLD_SLICE_RESULTS),$(SLICE_MACRO_LIB),$(SLICE_SDC),$(SLICE_SDC_SHIFT),\
		$(abspath $(HOLD_LAYER_RC)) $(HOLD_PLATFORM)/fastroute.tcl,\
		PLATFORM_DIR=$(HOLD_PLATFORM) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4)

hold-classes-top:
	$(call hold_level,top,$(HOLD_TOP_RESULTS),$(HOLD_TOP_SLICE_VIEWS)/flc_slice_$$view.lib,$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT),\
		$(abspath $(HOLD_LAYER_RC)) $(TOP_FLOW)/global_route.tcl,\
		PLATFORM_DIR=$(HOLD_PLATFORM) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4)
