# Release 1.1 bench on the patched sources

# Runs of the 1.1 design description once it exists, else of 1.0's, which lists the same
ECO_DESIGN := $(or $(wildcard designs/$(TOP)_eco.json),designs/$(TOP).json)
ECO_RUNS := $(call bench_entry,$(ECO_DESIGN),plusargs)
ECO_LATE_RUNS := +test=short_pulses
ECO_BENCH := $(ECO)/bench
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_CASES := +cases=$(ECO_SRC)/tests/cases
eco_run = $(word $(1),$(ECO_RUNS))

.PHONY: eco-bench eco-bench-1.0

eco-bench: $(addprefix eco-bench-run,$(shell seq $(words $(ECO_RUNS))))

# The patch renames no file, so the 1.1 RTL has 1.0's file list. The bench
# takes the first +cases, so ours wins over one in the run's own plusargs.
eco-bench-run%: $(ECO_SRC)/patched
	@mkdir -p $(ECO_BENCH)
	$(call simulate,$(TOP)_tb,$(addprefix $(ECO_SRC)/,$(TOP_RTL)) $(CELL_MODELS) $(ECO_BENCH_FILES),\
		$(ECO_CASES) $(subst $(comma), ,$(call eco_run,$*)),$(ECO_BENCH)/run$*.log)
	@tail -n 1 $(ECO_BENCH)/run$*.log | grep -qx "BENCH PASS" || { echo "$(call eco_run,$*): no BENCH PASS"; exit 1; }
	@echo "$(call eco_run,$*): BENCH PASS on the 1.1 RTL"

# The runs that play late_gates must miss a sample of that case on the 1.0 RTL.
# Any other end, a pass or a crash included, fails.
eco-bench-1.0: $(ECO_SRC)/patched
	@mkdir -p $(ECO_BENCH)
	@for run in $(ECO_LATE_RUNS); do \
		log=$(ECO_BENCH)/rtl_1.0_$${run#+test=}.log; \
		$(call simulate,$(TOP)_tb,$(TOP_RTL) $(CELL_MODELS) $(ECO_BENCH_FILES),\
			$(ECO_CASES) $${run//$(comma)/ },$$log) > /dev/null || true; \
		grep -q "^BENCH FAIL: .*case late_gates, record [0-9]*\] sample [0-9]*: expected gate" $$log || \
			{ echo "$$run: the 1.0 RTL missed no late_gates sample, see $$log"; exit 1; }; \
		grep -m 3 "^ERROR \[.*case late_gates" $$log; \
		echo "$$run: the 1.0 RTL misses late_gates samples, as it must"; \
	done
