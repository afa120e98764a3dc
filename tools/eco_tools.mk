# Equivalence jobs of the lane ECOs: the routed netlist against the ECO's
# RTL must be equivalent, and against the release RTL must not be.
DRILL_EQCHECK := $(DRILL)/eqcheck
SATURATION_EQCHECK := $(SATURATION)/eqcheck

.PHONY: drill-equivalence saturation-equivalence

# $(call eco_eqcheck,FOLDER,NETLIST,RTL,EXPECTED_EXIT,EXPECTED_VERDICT)
define eco_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net
	$(GATESYN) ref --top $(LANE) --lib $(STDCELL_LIB) $(SRAM_SLOW_LIBS:%=--lib %) \
		$(LANE_PARAMETERS:%=-G %) --remove-port scan_out \
		-o $(1)/ref/$(LANE).v $(3) > $(1)/ref.log 2>&1
	$(PYTHON) scripts/drop_outputs.py $(2) $(1)/net/$(LANE).v --top $(LANE) --port scan_out
	cp -r $(BUILD)/$(LANE)/synth/stages $(1)/hints
	sed -e 's|@LIBERTY@|$(call yaml_list,$(STDCELL_LIB) $(SRAM_SLOW_LIBS))|' -e 's|@THREADS@|$(THREADS)|' \
		tools/eqcheck_lane.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit; }
	tail -3 $(1)/run.log
	test "$$(cat $(1)/exit)" = $(4) || \
		{ echo "equivalence $(1): exit $$(cat $(1)/exit), wanted $(4)"; exit 1; }
	grep -q "Verdict: $(5) " $(1)/run.log || { echo "equivalence $(1): no verdict $(5)"; exit 1; }
endef

drill-equivalence: $(DRILL_PNR)/final.v $(DRILL_SRC)/patched
	$(call eco_eqcheck,$(DRILL_EQCHECK)/drill_rtl,$(DRILL_PNR)/final.v,$(DRILL_LANE_RTL),0,EQUIVALENT)
	$(call eco_eqcheck,$(DRILL_EQCHECK)/release_rtl,$(DRILL_PNR)/final.v,$(LANE_RTL),1,NOT-EQUIVALENT)
	@echo "the drill netlist equals the drill RTL and differs from the release RTL"

saturation-equivalence: $(SATURATION_LANE_PNR)/final.v $(SATURATION_SRC)/patched
	$(call eco_eqcheck,$(SATURATION_EQCHECK)/eco_rtl,$(SATURATION_LANE_PNR)/final.v,$(SATURATION_LANE_RTL),0,EQUIVALENT)
	$(call eco_eqcheck,$(SATURATION_EQCHECK)/release_rtl,$(SATURATION_LANE_PNR)/final.v,$(LANE_RTL),1,NOT-EQUIVALENT)
	@echo "the ECO netlist equals the ECO's RTL and differs from the release RTL"
