# every level from a clean checkout to GDS, then the sign-off command at each level, the proofs that its records
# rest on, and the project's own checks
# SIGNOFF_FLAGS=--release applies the release bars to every run; SIGNOFF_JOBS sets the cores of each sign-off run,
# while THREADS stays the layout's, since a layout repeats exactly only at the same thread count
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUNS = $(BUILD)/signoff
SIGNOFF_LOGS = $(BUILD)/signoff-logs

# the proofs behind the [[retimed]] entries and the ECO's equivalence chain; an undecided proof fails
SIGNOFF_PROOFS = slice-eqcheck top-eqcheck eco-slice-synth-eqcheck eco-top-synth-eqcheck eco-top-eqcheck

# checks that need only the layouts and the slices' sign-off runs, and those that read the tops' runs
SIGNOFF_OWN_CHECKS = top-bumps-check eco-top-bumps-check fourstate fourstate-fault scan-slice scan-top scan-fault \
	idle-power idle-power-fault eco-idle-power sim eco-sim eco-check-fault bound-checks-fault directed-fault eco-scan-slice eco-scan-top \
	views-check views-check-fault views-check-sdc-fault eco-views-check cells-check cells-check-fault eco-changes spare-cost
SIGNOFF_FLAT_CHECKS = flat-timing flat-timing-fault eco-flat-timing worst-paths

.PHONY: signoff signoff-layouts signoff-slices signoff-tops signoff-proofs signoff-checks signoff-flat eco-top-bumps-check

signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-slices || status=1; \
	$(MAKE) --no-print-directory signoff-tops > $(SIGNOFF_LOGS)/tops.log 2>&1 & tops=$$!; \
	$(MAKE) --no-print-directory signoff-proofs || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	wait $$tops || status=1; \
	cat $(SIGNOFF_LOGS)/tops.log; \
	$(MAKE) --no-print-directory signoff-flat || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every level, proof and own check passed"; \
	else echo "make signoff: FAIL, see the lines above"; fi; \
	exit $$status

# the synthesized netlists are the files.synth of the sign-off configurations
signoff-layouts: slice-final slice-views top-final eco-slice-synth eco-slice-final eco-slice-views eco-top-synth eco-top-layout handoff

# $(1) first configuration, $(2) second; the two revisions of a level run side by side
define signoff_pair
@mkdir -p $(SIGNOFF_LOGS)
@status=0; \
signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & first=$$!; \
signoff run signoff/$(2).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$(2) > $(SIGNOFF_LOGS)/$(2).log 2>&1 & second=$$!; \
wait $$first || status=1; \
wait $$second || status=1; \
echo "$(1): $$(tail -1 $(SIGNOFF_LOGS)/$(1).log)"; \
echo "$(2): $$(tail -1 $(SIGNOFF_LOGS)/$(2).log)"; \
exit $$status
endef

# each top reads its slice's run for the slice's power and levels
signoff-slices:
	$(call signoff_pair,flc_slice,flc_slice_eco)

signoff-tops:
	$(call signoff_pair,flc_top,flc_top_eco)

# $(1) targets
define signoff_each
@mkdir -p $(SIGNOFF_LOGS)
@status=0; \
for target in $(1); do \
	$(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 \
		&& echo "PASS $$target" || { echo "FAIL $$target, see $(SIGNOFF_LOGS)/$$target.log"; status=1; }; \
done; \
exit $$status
endef

signoff-proofs:
	$(call signoff_each,$(SIGNOFF_PROOFS))

signoff-checks:
	$(call signoff_each,$(SIGNOFF_OWN_CHECKS))

signoff-flat:
	$(call signoff_each,$(SIGNOFF_FLAT_CHECKS))

# the ECO keeps the power grid, so its M9 straps give the same feed points
eco-top-bumps-check: eco-top-layout
	@mkdir -p $(ECO_TOP_BUILD)/bumps
	python3 scripts/bump_sources.py --def $(ECO_TOP_FINAL)/flc_top.def --out $(ECO_TOP_BUILD)/bumps/flc_top_bumps.toml
	grep -v '^#' $(ECO_TOP_BUILD)/bumps/flc_top_bumps.toml > $(ECO_TOP_BUILD)/bumps/eco.points
	grep -v '^#' $(TOP_BUMPS) > $(ECO_TOP_BUILD)/bumps/committed.points
	diff -q $(ECO_TOP_BUILD)/bumps/eco.points $(ECO_TOP_BUILD)/bumps/committed.points
