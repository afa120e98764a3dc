# ECO drill: a small change put onto the lane's spare cells by the metal-only
# ECO stage, from the release lane's routed database. Not part of the release.

DRILL := $(BUILD)/drill
DRILL_SRC := $(DRILL)/src
DRILL_PNR := $(DRILL)/$(LANE)/pnr
DRILL_CHECKS := $(DRILL)/checks
DRILL_CHANGE := eco/drill/change.txt
DRILL_PATCHES := eco/drill/rtl.patch
DRILL_LANE_RTL := $(LANE_RTL:%=$(DRILL_SRC)/%)

.PHONY: drill drill-sources drill-layout drill-gatesim drill-gatesim-release drill-base-layers drill-signoff \
	test-metal-eco

drill: drill-layout drill-equivalence drill-gatesim drill-gatesim-release drill-base-layers drill-signoff test-metal-eco

# Lane RTL with the drill's patch, in the build folder
drill-sources: $(DRILL_SRC)/patched

$(DRILL_SRC)/inputs.sha: FORCE
	@scripts/stamp.sh $@ "" $(LANE_RTL) $(DRILL_PATCHES)

$(DRILL_SRC)/patched: $(DRILL_SRC)/inputs.sha
	rm -rf $(DRILL_SRC)/rtl $@
	cp -r rtl $(DRILL_SRC)/
	for patch in $(DRILL_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(DRILL_SRC) < $$patch || exit 1; \
	done
	touch $@

# Metal-only ECO on the release lane's final database
DRILL_ENV = $(LANE_ENV) RESULTS_DIR=$(DRILL_PNR) REPORTS_DIR=$(DRILL_PNR)/reports \
	START_DB=$(LANE_PNR)/final.odb ECO_CHANGE=$(DRILL_CHANGE)

$(eval $(call stage,$(DRILL_PNR),final,flow/metal_eco.tcl,$(DRILL_ENV),$(LANE_PNR)/final.odb $(DRILL_CHANGE) \
	$(LANE_SETTINGS)))

# The stage on bad changes, each of which must stop with the fault named in
# its file, and on the drill's change with the clock cut to 6.5 ns, which
# must fail on setup at slow. A failed run must leave no outputs, so each
# run starts with a stale database in its folder.
METAL_ECO_TESTS := $(wildcard tests/metal_eco/*.txt)

test-metal-eco: $(LANE_PNR)/final.odb
	@failed=0; \
	check() { \
		folder=$(DRILL)/test_metal_eco/$$1; \
		rm -rf $$folder; mkdir -p $$folder/reports; touch $$folder/final.odb; \
		if $(LANE_ENV) SDC_FILE=$$3 RESULTS_DIR=$$folder REPORTS_DIR=$$folder/reports START_DB=$(LANE_PNR)/final.odb \
				ECO_CHANGE=$$2 $(call run_pnr,flow/metal_eco.tcl,$$folder/stage.log) > /dev/null 2>&1; then \
			echo "MISS $$1: the stage passed"; failed=1; \
		elif [ -z "$$4" ] || ! grep -q -- "$$4" $$folder/stage.log; then \
			echo "MISS $$1: no '$$4' in $$folder/stage.log"; failed=1; \
		elif ls $$folder/final.* > /dev/null 2>&1; then \
			echo "MISS $$1: outputs left in $$folder"; failed=1; \
		else \
			echo "ok   $$1: $$(grep -m1 -o 'the change leaves.*\|the metal-only ECO failed.*' $$folder/stage.log)"; \
		fi; \
	}; \
	for change in $(METAL_ECO_TESTS); do \
		check $$(basename $$change .txt) $$change constraints/$(LANE).sdc "$$(sed -n 's/^# expect: //p' $$change)"; \
	done; \
	sed 's/^set clk_period .*/set clk_period 6.5/' constraints/$(LANE).sdc > $(DRILL)/test_metal_eco/tight_clock.sdc; \
	check tight_clock $(DRILL_CHANGE) $(DRILL)/test_metal_eco/tight_clock.sdc "failed: setup slack -[0-9.]* ns at slow"; \
	exit $$failed

DRILL_SPEF := $(foreach corner,slow typ fast,$(DRILL_PNR)/final_$(corner).spef)
$(DRILL_PNR)/final.def $(DRILL_PNR)/final.v $(DRILL_SPEF): $(DRILL_PNR)/final.odb

$(DRILL_PNR)/gds.sha: $(DRILL_PNR)/final.def FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< flow/gds.py $(KIT_LEFS) $(KIT_LAYOUTS)

$(DRILL_PNR)/final.gds: $(DRILL_PNR)/gds.sha
	$(call stream,$(DRILL_PNR)/final.def,,,$@,$(DRILL_PNR)/logs/gds.log)

$(DRILL_PNR)/final.png: $(DRILL_PNR)/final.def flow/picture.tcl
	$(call picture,$(DRILL_ENV),$<,$@,$(DRILL_PNR)/logs/final_picture.log)

drill-layout: $(DRILL_PNR)/final.gds $(DRILL_PNR)/final.png

# Directed test of the change on the ECO netlist. The release netlist must
# fail it, which shows that the test sees the change.
drill-gatesim: $(DRILL_PNR)/final.v
	@mkdir -p $(DRILL_CHECKS)
	$(call simulate,drill_tb,tests/drill/drill_tb.sv $(DRILL_PNR)/final.v $(CELL_MODELS),,$(DRILL_CHECKS)/gatesim.log)
	grep -q "DRILL PASS" $(DRILL_CHECKS)/gatesim.log

drill-gatesim-release: $(LANE_PNR)/final.v
	@mkdir -p $(DRILL_CHECKS)
	-$(call simulate,drill_tb,tests/drill/drill_tb.sv $(LANE_PNR)/final.v $(CELL_MODELS),,$(DRILL_CHECKS)/gatesim_release.log)
	grep -q "DRILL FAIL: 1 errors, 0 of 5 expected flags seen" $(DRILL_CHECKS)/gatesim_release.log
	@echo "the release netlist fails the drill's test, as it must"

# Base layers of the ECO against the release, with the router held to the
# nets that the stage touched
drill-base-layers: $(DRILL_PNR)/final.gds $(LANE_PNR)/final.gds
	$(MAKE) base-layers BASE_DEF=$(LANE_PNR)/final.def BASE_GDS=$(LANE_PNR)/final.gds \
		ECO_DEF=$(DRILL_PNR)/final.def ECO_GDS=$(DRILL_PNR)/final.gds BASE_LAYERS_REPORT=$(DRILL_CHECKS)/base_layers.txt \
		TOUCHED_NETS=$(DRILL_PNR)/reports/metal_eco.txt

# Sign-off of the layout groups, in a folder of its own
drill-signoff: drill-sources $(DRILL_PNR)/final.gds
	$(SIGNOFF) run signoff/$(LANE)_drill.toml --only layout,decks,timing,frozen,goals --out $(DRILL)/signoff $(SIGNOFF_FLAGS)
