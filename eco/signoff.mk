# Release 1.1 sign-off and own checks, on the ECO netlists and layouts

ECO_CHECKS := $(ECO)/checks
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)

.PHONY: eco-signoff-lane eco-signoff-top eco-signoff eco-checks eco-census eco-bench-ci eco-top-unchanged

eco-signoff-lane: eco-sources eco-lane eco-views-lane
	$(SIGNOFF) run signoff/$(LANE)_eco.toml $(SIGNOFF_FLAGS)

eco-signoff-top: eco-signoff-lane eco-top
	$(SIGNOFF) run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS)

eco-signoff: eco-signoff-lane eco-census eco-signoff-top eco-top-unchanged eco-checks

# The frozen check refuses a start layout that equals the final one, so
# this stands in for it at the top, where the ECO changed nothing.
eco-top-unchanged: eco-top
	cmp $(TOP_PNR)/final.def $(ECO_TOP_PNR)/final.def
	cmp $(TOP_PNR)/final.v $(ECO_TOP_PNR)/final.v
	@echo "the top's final layout and netlist equal the release's"

# The release's own checks, pointed at the ECO's files. Only the checks'
# own variables change, so that no stage of 1.0 sees other inputs and is
# built again. The lane's abstract is 1.0's, since the ECO keeps its pins.
eco-checks: eco-sources
	$(MAKE) scan-shift-lane scan-shift-top control-x roundtrip hold-buffers-lane hold-buffers-top \
		flat-timing clock-report-lane clock-report-top floorplan-final-lane \
		CHECKS=$(ECO_CHECKS) CHECK_TOP_RTL="$(ECO_TOP_RTL)" \
		LANE_CHECK_NETLIST=$(ECO_LANE_PNR)/final.v TOP_CHECK_NETLIST=$(ECO_TOP_PNR)/final.v \
		LANE_CHECK_DEF=$(ECO_LANE_PNR)/final.def TOP_CHECK_DEF=$(ECO_TOP_PNR)/final.def \
		LANE_CHECK_DATABASE=$(ECO_LANE_PNR)/final.odb TOP_CHECK_DATABASE=$(ECO_TOP_PNR)/final.odb \
		LANE_CHECK_SPEF=$(ECO_LANE_PNR)/final_@CORNER@.spef TOP_CHECK_SPEF=$(ECO_TOP_PNR)/final_@CORNER@.spef \
		LANE_CHECK_VIEW=$(ECO_LANE_VIEWS)/$(LANE)_@CORNER@.lib

eco-census: eco-lane eco-top $(CELL_TABLE)
	$(call census,$(ECO_LANE_PNR)/final.def,,$(ECO_LANE_PNR)/census_final.txt)
	$(call census,$(ECO_TOP_PNR)/final.def,--macro $(LANE),$(ECO_TOP_PNR)/census_final.txt)

# Quick sign-off groups of the release 1.1 sources, for CI
eco-bench-ci: eco-sources
	$(SIGNOFF) run signoff/$(LANE)_eco.toml --only lock,design,bench --out $(BUILD)/signoff_ci/$(LANE)_eco
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(BUILD)/signoff_ci/$(TOP)_eco
