# the worst setup path at SS and hold path at FF of each sign-off run and of flat timing, for the run records,
# read from the reports as they stand without running any of them
WORST_PATHS ?= $(BUILD)/worst_paths
WORST_PATHS_RUNS = flc_slice flc_slice_eco flc_top flc_top_eco

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(WORST_PATHS)
	@rm -f $(WORST_PATHS)/worst_paths.rst $(WORST_PATHS)/worst_paths.txt
	python3 scripts/worst_paths.py --build $(BUILD) $(addprefix --signoff $(BUILD)/signoff/,$(WORST_PATHS_RUNS)) \
		--flat $(BUILD)/flat_timing --flat $(ECO_BUILD)/flat_timing \
		--rst $(WORST_PATHS)/worst_paths.rst > $(WORST_PATHS)/worst_paths.txt || { rm -f $(WORST_PATHS)/worst_paths.txt; exit 1; }
	@grep -E '^(\S| +(slack|startpoint|endpoint) )' $(WORST_PATHS)/worst_paths.txt
