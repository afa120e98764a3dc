# Equivalence jobs of the ECO drill: its routed netlist against the drill's
# RTL must be equivalent, and against the release RTL must not be.
DRILL_EQCHECK := $(DRILL)/eqcheck

.PHONY: drill-equivalence

# $(call drill_eqcheck,NAME,RTL,EXPECTED_EXIT,EXPECTED_VERDICT)
define drill_eqcheck
	rm -rf $(DRILL_EQCHECK)/$(1)
	mkdir -p $(DRILL_EQCHECK)/$(1)/ref $(DRILL_EQCHECK)/$(1)/net
	$(GATESYN) ref --top $(LANE) --lib $(STDCELL_LIB) $(SRAM_SLOW_LIBS:%=--lib %) \
		$(LANE_PARAMETERS:%=-G %) --remove-port scan_out \
		-o $(DRILL_EQCHECK)/$(1)/ref/$(LANE).v $(2) > $(DRILL_EQCHECK)/$(1)/ref.log 2>&1
	$(PYTHON) scripts/drop_outputs.py $(DRILL_PNR)/final.v $(DRILL_EQCHECK)/$(1)/net/$(LANE).v \
		--top $(LANE) --port scan_out
	cp -r $(BUILD)/$(LANE)/synth/stages $(DRILL_EQCHECK)/$(1)/hints
	sed -e 's|@LIBERTY@|$(call yaml_list,$(STDCELL_LIB) $(SRAM_SLOW_LIBS))|' -e 's|@THREADS@|$(THREADS)|' \
		tools/eqcheck_lane.yaml > $(DRILL_EQCHECK)/$(1)/job.yaml
	cd $$(realpath $(DRILL_EQCHECK)/$(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	tail -3 $(DRILL_EQCHECK)/$(1)/run.log
	test "$$(cat $(DRILL_EQCHECK)/$(1)/exit)" = $(3) || \
		{ echo "equivalence $(1): exit $$(cat $(DRILL_EQCHECK)/$(1)/exit), wanted $(3)"; exit 1; }
	grep -q "Verdict: $(4) " $(DRILL_EQCHECK)/$(1)/run.log || { echo "equivalence $(1): no verdict $(4)"; exit 1; }
endef

drill-equivalence: $(DRILL_PNR)/final.v $(DRILL_SRC)/patched
	$(call drill_eqcheck,drill_rtl,$(DRILL_LANE_RTL),0,EQUIVALENT)
	$(call drill_eqcheck,release_rtl,$(LANE_RTL),1,NOT-EQUIVALENT)
	@echo "the drill netlist equals the drill RTL and differs from the release RTL"
