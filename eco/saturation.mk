# Saturation flag ECO (release 3.3): the RTL and test change as patches on a
# copy of the frozen sources, the lane change put onto spare cells of the 3.2
# lane by the metal-only ECO stage, and the 3.2 top streamed again around the
# changed lane. The frozen 3.2 databases are built by the normal rules.

SATURATION := $(BUILD)/eco/saturation
SATURATION_SRC := $(SATURATION)/src
SATURATION_PATCHES := eco/saturation/rtl.patch eco/saturation/tests.patch
SATURATION_CHANGE := eco/saturation/change.txt
SATURATION_COPIED := rtl tb tests model
SATURATION_LANE_SYNTH := $(SATURATION)/$(LANE)/synth/$(LANE).v
SATURATION_LANE_PNR := $(SATURATION)/$(LANE)/pnr
SATURATION_LANE_VIEWS := $(SATURATION)/$(LANE)/views
SATURATION_TOP_PNR := $(SATURATION)/$(TOP)/pnr
SATURATION_CHECKS := $(SATURATION)/checks
SATURATION_LANE_RTL := $(LANE_RTL:%=$(SATURATION_SRC)/%)
SATURATION_TOP_RTL := $(TOP_RTL:%=$(SATURATION_SRC)/%)

.PHONY: saturation saturation-sources saturation-layout saturation-views saturation-top saturation-signoff-lane \
	saturation-signoff-top saturation-checks saturation-rtl-checks saturation-base-layers saturation-spares saturation-test-release

saturation: saturation-signoff-top saturation-checks saturation-rtl-checks saturation-base-layers \
	saturation-spares saturation-equivalence saturation-test-release

# Sources with the ECO's patches, in the build folder
saturation-sources: $(SATURATION_SRC)/patched

$(SATURATION_SRC)/inputs.sha: FORCE
	@scripts/stamp.sh $@ "" $(shell find $(SATURATION_COPIED) -type f | sort) $(SATURATION_PATCHES)

$(SATURATION_SRC)/patched: $(SATURATION_SRC)/inputs.sha
	rm -rf $(SATURATION_COPIED:%=$(SATURATION_SRC)/%) $@
	cp -r $(SATURATION_COPIED) $(SATURATION_SRC)/
	for patch in $(SATURATION_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(SATURATION_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched lane RTL, synthesized once, as the reference of sign-off's
# equivalence check
$(SATURATION)/$(LANE)/synth/inputs.sha: $(SATURATION_SRC)/patched $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_PARAMETERS)" $(SATURATION_LANE_RTL) $(DONT_USE) \
		constraints/$(LANE).sdc tools/synth.tcl

$(SATURATION_LANE_SYNTH): $(SATURATION)/$(LANE)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),constraints/$(LANE).sdc,$(SATURATION_LANE_RTL),,$(LANE_PARAMETERS),rst_n,,1)

# Metal-only ECO on the 3.2 lane's final database
SATURATION_ENV = $(LANE_ENV) RESULTS_DIR=$(SATURATION_LANE_PNR) REPORTS_DIR=$(SATURATION_LANE_PNR)/reports \
	VIEWS_DIR=$(SATURATION_LANE_VIEWS) START_DB=$(LANE_PNR)/final.odb ECO_CHANGE=$(SATURATION_CHANGE)

$(eval $(call stage,$(SATURATION_LANE_PNR),final,flow/metal_eco.tcl,$(SATURATION_ENV),$(LANE_PNR)/final.odb \
	$(SATURATION_CHANGE) $(LANE_SETTINGS)))

SATURATION_LANE_SPEF := $(foreach corner,slow typ fast,$(SATURATION_LANE_PNR)/final_$(corner).spef)
$(SATURATION_LANE_PNR)/final.def $(SATURATION_LANE_PNR)/final.v $(SATURATION_LANE_SPEF): $(SATURATION_LANE_PNR)/final.odb

$(SATURATION_LANE_PNR)/gds.sha: $(SATURATION_LANE_PNR)/final.def FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< flow/gds.py $(KIT_LEFS) $(KIT_LAYOUTS)

$(SATURATION_LANE_PNR)/final.gds: $(SATURATION_LANE_PNR)/gds.sha
	$(call stream,$(SATURATION_LANE_PNR)/final.def,,,$@,$(SATURATION_LANE_PNR)/logs/gds.log)

$(SATURATION_LANE_PNR)/final.png: $(SATURATION_LANE_PNR)/final.def flow/picture.tcl
	$(call picture,$(SATURATION_ENV),$<,$@,$(SATURATION_LANE_PNR)/logs/final_picture.log)

saturation-layout: $(SATURATION_LANE_PNR)/final.gds $(SATURATION_LANE_PNR)/final.png

# Views of the changed lane for the top, each corner in a session of its own
SATURATION_LANE_ABSTRACT := $(SATURATION_LANE_VIEWS)/$(LANE).lef
SATURATION_LANE_TIMING_VIEWS := $(foreach corner,slow typ fast,$(SATURATION_LANE_VIEWS)/$(LANE)_$(corner).lib)
SATURATION_VIEW_INPUTS := $(SATURATION_LANE_PNR)/final.odb $(SATURATION_LANE_SPEF)

saturation-views: $(SATURATION_LANE_ABSTRACT) $(SATURATION_LANE_TIMING_VIEWS)

$(SATURATION_LANE_VIEWS)/abstract.sha: $(SATURATION_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) final" $(SATURATION_VIEW_INPUTS) flow/abstract.tcl flow/common.tcl \
		$(LANE_SETTINGS)

$(SATURATION_LANE_ABSTRACT): $(SATURATION_LANE_VIEWS)/abstract.sha
	$(SATURATION_ENV) VIEW_STAGE=final $(call run_pnr,flow/abstract.tcl,$(SATURATION_LANE_PNR)/logs/abstract.log)

$(SATURATION_LANE_VIEWS)/timing.sha: $(SATURATION_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) final" $(SATURATION_VIEW_INPUTS) flow/timing_view.tcl flow/common.tcl \
		$(LANE_SETTINGS)

$(SATURATION_LANE_VIEWS)/$(LANE)_%.lib: $(SATURATION_LANE_VIEWS)/timing.sha
	$(SATURATION_ENV) VIEW_STAGE=final CORNER=$* \
		$(call run_pnr,flow/timing_view.tcl,$(SATURATION_LANE_PNR)/logs/view_$*.log)

# The 3.2 top, unchanged, with the changed lane's GDS merged in. Its
# database, netlist and parasitics are copied beside it for the hand-off.
SATURATION_TOP_COPIES := final.odb final.def final.v final_slow.spef final_typ.spef final_fast.spef

$(SATURATION_TOP_COPIES:%=$(SATURATION_TOP_PNR)/%): $(SATURATION_TOP_PNR)/%: $(TOP_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

$(SATURATION_TOP_PNR)/gds.sha: $(TOP_PNR)/final.def $(SATURATION_LANE_PNR)/final.gds $(SATURATION_LANE_ABSTRACT) FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $(TOP_PNR)/final.def $(SATURATION_LANE_PNR)/final.gds \
		$(SATURATION_LANE_ABSTRACT) flow/gds.py flow/activ_fill.py $(ACTIV_FILLER) $(KIT_LEFS) $(KIT_LAYOUTS)

$(SATURATION_TOP_PNR)/final.gds: $(SATURATION_TOP_PNR)/gds.sha
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call stream,$(TOP_PNR)/final.def,$(SATURATION_LANE_ABSTRACT),$(SATURATION_LANE_PNR)/final.gds,$(@D)/merged.gds,$(@D)/logs/gds.log)
	$(KLAYOUT) -zz -r flow/activ_fill.py -rd filler=$(ACTIV_FILLER) -rd out=$@ \
		-rd summary=$(SATURATION_TOP_PNR)/reports/activ_fill.txt $(SATURATION_TOP_PNR)/merged.gds \
		> $(SATURATION_TOP_PNR)/logs/activ_fill.log 2>&1 || { tail -5 $(SATURATION_TOP_PNR)/logs/activ_fill.log; exit 1; }

# The placement stages' spare reports, which the spare check reads
$(SATURATION_TOP_PNR)/reports/spares.txt: $(TOP_PNR)/reports/spares.txt
	@mkdir -p $(@D)
	cp $< $@

$(SATURATION_LANE_PNR)/reports/spares.txt: $(LANE_PNR)/reports/spares.txt $(SATURATION_LANE_PNR)/final.odb
	cp $< $@

saturation-top: $(SATURATION_TOP_PNR)/final.gds $(SATURATION_TOP_COPIES:%=$(SATURATION_TOP_PNR)/%) \
	$(SATURATION_TOP_PNR)/reports/spares.txt $(SATURATION_LANE_PNR)/reports/spares.txt

# Sign-off of both levels, the lane first, since the top's levels check
# reads the lane's report
saturation-signoff-lane: $(SATURATION_SRC)/patched $(SATURATION_LANE_SYNTH) $(SATURATION_LANE_PNR)/final.gds \
		saturation-views
	$(SIGNOFF) run signoff/$(LANE)_saturation.toml $(SIGNOFF_FLAGS)

saturation-signoff-top: saturation-signoff-lane saturation-top
	$(SIGNOFF) run signoff/$(TOP)_saturation.toml $(SIGNOFF_FLAGS)

# The project's own checks on the ECO's layouts: the changed lane's netlist,
# parasitics and views with the 3.2 top. The spare check is left out, since
# its state rule counts the spares that the ECO uses.
SATURATION_LAYOUT_CHECKS := scan-shift-lane scan-shift-top hold-buffers-lane hold-buffers-top flat-timing \
	clock-report-lane clock-report-top floorplan-final-lane

saturation-checks: saturation-views $(SATURATION_LANE_PNR)/final.v $(TOP_PNR)/final.v
	$(MAKE) $(SATURATION_LAYOUT_CHECKS) CHECKS=$(SATURATION_CHECKS) \
		LANE_CHECK_NETLIST=$(SATURATION_LANE_PNR)/final.v LANE_CHECK_DEF=$(SATURATION_LANE_PNR)/final.def \
		LANE_CHECK_DATABASE=$(SATURATION_LANE_PNR)/final.odb \
		LANE_CHECK_SPEF=$(SATURATION_LANE_PNR)/final_@CORNER@.spef \
		LANE_CHECK_VIEW=$(SATURATION_LANE_VIEWS)/$(LANE)_@CORNER@.lib LANE_CHECK_ABSTRACT=$(SATURATION_LANE_ABSTRACT)

# The RTL checks beside sign-off on the patched sources, with the bench
# runs of the ECO's design description
saturation-rtl-checks: $(SATURATION_SRC)/patched
	$(MAKE) control-x reset-start roundtrip bound-bench pin-data meetings CHECKS=$(SATURATION_CHECKS) \
		TOP_RTL="$(SATURATION_TOP_RTL)" LANE_RTL="$(SATURATION_LANE_RTL)" \
		BENCH_FILES="$(call bench_entry,designs/$(TOP)_saturation.json,files)" \
		BENCH_RUNS="$(call bench_entry,designs/$(TOP)_saturation.json,plusargs)"

# Base layers of the changed lane against 3.2, with the router held to the
# nets that the stage touched
saturation-base-layers: $(SATURATION_LANE_PNR)/final.gds $(LANE_PNR)/final.gds
	$(MAKE) base-layers BASE_DEF=$(LANE_PNR)/final.def BASE_GDS=$(LANE_PNR)/final.gds \
		ECO_DEF=$(SATURATION_LANE_PNR)/final.def ECO_GDS=$(SATURATION_LANE_PNR)/final.gds \
		BASE_LAYERS_REPORT=$(SATURATION_CHECKS)/base_layers.txt TOUCHED_NETS=$(SATURATION_LANE_PNR)/reports/metal_eco.txt

# Spares of the changed lane: the three that the ECO took are in use and
# every other one is still fixed, tied and free. The same check without the
# stage's report, or with a report that names a spare the layout lacks, must
# fail.
SATURATION_SPARES = $(PYTHON) scripts/spares.py $(SATURATION_LANE_PNR)/final.def $(STDCELL_LEF:%=--lef %) \
	$(SRAM_LEFS:%=--lef %) --reach $(SPARE_REACH_UM) --state --config flow/lane.cfg.tcl \
	--placement-report $(SATURATION_LANE_PNR)/reports/spares.txt

saturation-spares: $(SATURATION_LANE_PNR)/final.def $(SATURATION_LANE_PNR)/reports/spares.txt
	@mkdir -p $(SATURATION_CHECKS)
	$(SATURATION_SPARES) --used $(SATURATION_LANE_PNR)/reports/metal_eco.txt --table $(SATURATION_CHECKS)/spares.csv \
		--out $(SATURATION_CHECKS)/spares.txt
	@$(SATURATION_SPARES) > $(SATURATION_CHECKS)/spares_unlisted.txt; test $$? = 1 || \
		{ echo "the spare check passed the ECO lane without the stage's report"; exit 1; }
	@sed '/^cell /s/ spare_/ missing_spare_/' $(SATURATION_LANE_PNR)/reports/metal_eco.txt \
		> $(SATURATION_CHECKS)/metal_eco_bad.txt
	@$(SATURATION_SPARES) --used $(SATURATION_CHECKS)/metal_eco_bad.txt > $(SATURATION_CHECKS)/spares_bad.txt; \
		test $$? = 2 || { echo "the spare check took a used spare that the layout lacks"; exit 1; }
	@echo "spares: the ECO lane passes with its stage report, and fails without it ($$(grep -c FAIL \
		$(SATURATION_CHECKS)/spares_unlisted.txt) faults) and with a bad one"

# Hand-off of release 3.3: the changed lane and the 3.2 top around it, with
# the ECO's sign-off records and its spares in use
.PHONY: saturation-handoff

saturation-handoff: saturation-top saturation-views
	$(MAKE) handoff model-vs-layout HANDOFF=$(SATURATION)/handoff HANDOFF_SOURCE=$(SATURATION) \
		HANDOFF_SIGNOFF_SUFFIX=_saturation HANDOFF_CHECK_SUFFIX=_saturation \
		HANDOFF_LANE_USED=$(SATURATION_LANE_PNR)/reports/metal_eco.txt

# The ECO's test on the 3.2 RTL: the case that reads STATUS after every
# pulse must fail there, at the three reads after pulses that saturate
# nothing, which shows that the test sees the fault.
saturation-test-release: $(SATURATION_SRC)/patched
	@mkdir -p $(SATURATION_CHECKS)
	-$(call simulate,$(TOP)_tb,$(TOP_RTL) $(CELL_MODELS) $(BENCH_FILES:%=$(SATURATION_SRC)/%),\
		+test=numeric +cases=$(SATURATION_SRC)/tests/cases,$(SATURATION_CHECKS)/test_release.log) \
		> /dev/null
	grep -q "^BENCH FAIL: 3 error(s)" $(SATURATION_CHECKS)/test_release.log
	test "$$(grep -c '^ERROR \[.*read 0x00c: expected 00000000 under mask ffffffff, got 00000004' \
		$(SATURATION_CHECKS)/test_release.log)" = 3
	@echo "the 3.2 RTL fails the ECO's test at its three STATUS reads, as it must"

# Sign-off's bench alone on the ECO's sources, for CI
.PHONY: saturation-bench

saturation-bench: $(SATURATION_SRC)/patched
	$(SIGNOFF) run signoff/$(TOP)_saturation.toml --only lock,design,bench --out $(SATURATION)/signoff_bench
