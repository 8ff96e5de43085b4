# cells that repair must not pick at either level
# scan flops and clock gates still come in through the scan swap and the clock-gate wrappers
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# wire estimates of every stage, and arguments of the hold repairs, unless the layout tool brings its own
LAYER_RC ?= flow/common/layer_rc.tcl
HOLD_REPAIR_ARGS ?=
LAYOUT_ESTIMATES = LAYER_PARASITICS_FILE=$(abspath $(LAYER_RC)) HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)'
