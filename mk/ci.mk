# the checks of every landing; the whole sign-off is make signoff
SLICE_CHECKS ?= lock,design,bench,coverage
TOP_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-directed ci-slice ci-early

ci: model-test fourstate fourstate-fault ci-function ci-directed ci-slice ci-early
	@echo "ci passed"

# the bench and coverage at both levels, from the RTL freeze on; mutants are drawn at the top, over every module of both levels
ci-function:
	signoff run signoff/flc_slice.toml --only $(SLICE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/flc_slice.function
	signoff run signoff/flc_top.toml --only $(TOP_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/flc_top.function

# the directed runs, which the sign-off command's bench does not hold, with the bound checks, and their fault cases
ci-directed:
	$(MAKE) --no-print-directory sim SIM_TESTS=
	$(MAKE) --no-print-directory directed-fault

# the slice through placement, held to its constraints, floorplan and scan targets, and proved equal to the RTL
ci-slice: slice-place slice-placed-check slice-check slice-check-fault slice-eqcheck scan-slice scan-fault

# constraints and taps of both levels before routing
ci-early: slice-place slice-views top-synth
	signoff run signoff/flc_slice.toml --early $(SLICE_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/flc_slice.early
	signoff run signoff/flc_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out $(BUILD)/signoff/flc_top.early
