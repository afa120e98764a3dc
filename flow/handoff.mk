# Hand-off of the top and the lane to chip integration, from the signed-off build

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(CHECKS)/handoff
VIEW_CORNERS := slow typ fast
SDC_MODES := func shift
TOP_VIEWS := $(BUILD)/$(TOP)/views
TOP_ABSTRACT := $(TOP_VIEWS)/$(TOP).lef
TOP_TIMING_VIEWS := $(VIEW_CORNERS:%=$(TOP_VIEWS)/$(TOP)_%.lib)

.PHONY: handoff views-top model-vs-layout test-handoff

# The top's netlist and parasitics with the lanes by their timing views, as
# sign-off times the top
block_liberty = $(LIBERTY_$(1)) $(LANE_VIEWS)/$(LANE)_$(1).lib
block_inputs = $(TOP_PNR)/final.v $(TOP_PNR)/final_$(1).spef $(LANE_VIEWS)/$(LANE)_$(1).lib

# Hand-off SDCs, one for each mode and corner
# The project's SDC counts the port budgets from the clock's mean arrival
# at the registers, through the sign-off command's procedures. The timer
# reads it after the clock tree, as sign-off does, and writes it again with
# every port delay a number. A fresh session then times the top with the
# written file alone, and every port and endpoint must take the slack that
# the project's SDC gives it.
SDC_TOLERANCE_PS := 1

define handoff_sdc
$(HANDOFF_CHECKS)/project_$(1)_$(2).txt: $(call block_inputs,$(2)) $(SDC_$(1)) scripts/port_timing.tcl
	@mkdir -p $$(@D)
	VIEW=block TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" TOP_NETLIST=$(TOP_PNR)/final.v \
	TOP_SPEF=$(TOP_PNR)/final_$(2).spef SDC_FILE=$(SDC_$(1)) CLOCK_TREE_BUILT=1 ENDPOINTS=1 \
	CORNER=$(2) REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$$(@:.txt=.log))

$(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_CHECKS)/project_$(1)_$(2).txt scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" NETLIST=$(TOP_PNR)/final.v \
	SPEF=$(TOP_PNR)/final_$(2).spef SDC_FILE=$(SDC_$(1)) CORNER=$(2) REFERENCE=$$< OUT=$$@ \
	$$(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/write_$(1)_$(2).log)

$(HANDOFF_CHECKS)/handoff_$(1)_$(2).txt: $(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc $(call block_inputs,$(2)) \
		scripts/port_timing.tcl
	VIEW=block TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" TOP_NETLIST=$(TOP_PNR)/final.v \
	TOP_SPEF=$(TOP_PNR)/final_$(2).spef SDC_FILE=$$< STANDALONE=1 ENDPOINTS=1 \
	CORNER=$(2) REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$$(@:.txt=.log))
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

SDC_RUNS := $(foreach mode,$(SDC_MODES),$(VIEW_CORNERS:%=$(mode)_%))

$(HANDOFF_CHECKS)/sdc.pass: $(SDC_RUNS:%=$(HANDOFF_CHECKS)/handoff_%.txt) scripts/compare_ports.py
	rm -f $@
	$(PYTHON) scripts/compare_ports.py --tolerance-ps $(SDC_TOLERANCE_PS) --each --names handoff,project \
		--title "hand-off SDC against the project's" --out $(HANDOFF_CHECKS)/sdc_comparison.txt \
		$(foreach run,$(SDC_RUNS),--corner $(subst _,-,$(run)) $(HANDOFF_CHECKS)/handoff_$(run).txt \
		$(HANDOFF_CHECKS)/project_$(run).txt) > /dev/null || { tail -4 $(HANDOFF_CHECKS)/sdc_comparison.txt; exit 1; }
	tail -1 $(HANDOFF_CHECKS)/sdc_comparison.txt | tee $@

# Top views
# Each corner's model is written in a session of its own, from the SDC
# without its driving cells, with the lanes' own views loaded.
views-top: $(TOP_ABSTRACT) $(TOP_TIMING_VIEWS)

$(TOP_VIEWS)/abstract.sha: $(TOP_PNR)/final.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $(TOP_PNR)/final.odb flow/top_abstract.tcl flow/common.tcl \
		flow/top.cfg.tcl

$(TOP_ABSTRACT): $(TOP_VIEWS)/abstract.sha
	$(TOP_ENV) $(call run_pnr,flow/top_abstract.tcl,$(TOP_PNR)/logs/abstract.log)

$(TOP_VIEWS)/timing.sha: $(TOP_PNR)/final.odb $(TOP_SPEF) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $(TOP_PNR)/final.odb $(TOP_SPEF) flow/timing_view.tcl \
		flow/common.tcl $(TOP_SETTINGS)

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/timing.sha
	$(TOP_ENV) VIEW_STAGE=final CORNER=$* $(call run_pnr,flow/timing_view.tcl,$(TOP_PNR)/logs/view_$*.log)

# Copies, as NAME=SOURCE
HANDOFF_COPIES := \
	$(TOP)/$(TOP).gds=$(TOP_PNR)/final.gds \
	$(TOP)/$(TOP).lef=$(TOP_ABSTRACT) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)/$(TOP)_$(corner).lib=$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
	$(TOP)/$(TOP).v=$(TOP_PNR)/final.v \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)/$(TOP)_$(corner).spef=$(TOP_PNR)/final_$(corner).spef) \
	$(LANE)/$(LANE).gds=$(LANE_PNR)/final.gds \
	$(LANE)/$(LANE).lef=$(LANE_ABSTRACT) \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/$(LANE)_$(corner).lib=$(LANE_VIEWS)/$(LANE)_$(corner).lib) \
	$(LANE)/$(LANE).v=$(LANE_PNR)/final.v \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/$(LANE)_$(corner).spef=$(LANE_PNR)/final_$(corner).spef)

handoff_name = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

define handoff_copy
$(HANDOFF)/$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# Made from a source: the SDCs, netlists without fill, decap and antenna
# cells, the census of each level and the pin tables
HANDOFF_MADE := \
	$(foreach run,$(SDC_RUNS),$(TOP)/$(TOP)_$(run).sdc=$(SDC_$(word 1,$(subst _, ,$(run))))) \
	$(TOP)/$(TOP)_functional.v=$(TOP_PNR)/final.v \
	$(TOP)/census_netlist.txt=$(TOP_PNR)/final.v \
	$(TOP)/census_layout.txt=$(TOP_PNR)/final.def \
	$(TOP)/pins.rst=$(TOP_ABSTRACT) \
	$(LANE)/$(LANE)_functional.v=$(LANE_PNR)/final.v \
	$(LANE)/census_netlist.txt=$(LANE_PNR)/final.v \
	$(LANE)/census_layout.txt=$(LANE_PNR)/final.def

$(HANDOFF)/%_functional.v: $(CELL_TABLE) scripts/strip_physical.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_physical.py $(filter %/final.v,$^) $@ --cells $(CELL_TABLE)

$(HANDOFF)/$(TOP)/$(TOP)_functional.v: $(TOP_PNR)/final.v
$(HANDOFF)/$(LANE)/$(LANE)_functional.v: $(LANE_PNR)/final.v

$(HANDOFF)/$(TOP)/census_netlist.txt: $(TOP_PNR)/final.v $(CELL_TABLE)
	$(call census,$<,--macro $(LANE),$@) > /dev/null

$(HANDOFF)/$(TOP)/census_layout.txt: $(TOP_PNR)/final.def $(CELL_TABLE)
	$(call census,$<,--macro $(LANE),$@) > /dev/null

$(HANDOFF)/$(LANE)/census_netlist.txt: $(LANE_PNR)/final.v $(CELL_TABLE)
	$(call census,$<,,$@) > /dev/null

$(HANDOFF)/$(LANE)/census_layout.txt: $(LANE_PNR)/final.def $(CELL_TABLE)
	$(call census,$<,,$@) > /dev/null

# The pin tables of the integration notes must match the abstract.
$(HANDOFF)/$(TOP)/pins.rst: $(HANDOFF)/$(TOP)/$(TOP).lef doc/integration.rst scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --macro $(TOP) --out $@ --check doc/integration.rst

# Manifest, checked against the sign-off records of both levels, once the
# SDCs have passed their check
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),$(HANDOFF)/$(call handoff_name,$(entry)))

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_CHECKS)/sdc.pass scripts/manifest.py FORCE
	$(PYTHON) scripts/manifest.py $(HANDOFF) --out $@ \
		$(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),--file $(entry)) \
		--signoff $(LANE)=$(BUILD)/signoff/$(LANE)/report.json --signoff $(TOP)=$(BUILD)/signoff/$(TOP)/report.json

handoff: $(HANDOFF)/manifest.txt

# Model against layout
# Port slack of the top's timing model in a wrapper, against the routed top
# with its lanes, at the slow and fast corners in the functional mode.
MODEL_CHECKS := $(CHECKS)/model_vs_layout
MODEL_CORNERS := slow fast
MODEL_TOLERANCE_PS := 25

model-vs-layout: $(MODEL_CORNERS:%=$(MODEL_CHECKS)/model_%.txt) $(MODEL_CORNERS:%=$(MODEL_CHECKS)/flat_%.txt)
	$(PYTHON) scripts/compare_ports.py --tolerance-ps $(MODEL_TOLERANCE_PS) --out $(MODEL_CHECKS)/comparison.txt \
		$(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(MODEL_CHECKS)/model_$(corner).txt \
		$(MODEL_CHECKS)/flat_$(corner).txt)

$(MODEL_CHECKS)/wrapper.v: $(TOP_PNR)/final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py $< $@ --top $(TOP)

$(MODEL_CHECKS)/model_%.txt: $(TOP_VIEWS)/$(TOP)_%.lib $(MODEL_CHECKS)/wrapper.v scripts/port_timing.tcl $(SDC_func) \
		flow/handoff.mk
	@mkdir -p $(@D)
	VIEW=model TOP=$(TOP) LIBERTY="$(firstword $(LIBERTY_$*))" MODEL_LIBERTY=$< WRAPPER=$(MODEL_CHECKS)/wrapper.v \
	SDC_FILE=$(SDC_func) CORNER=$* REPORT=$@ \
	$(call run_pnr,scripts/port_timing.tcl,$(MODEL_CHECKS)/model_$*.log)

$(MODEL_CHECKS)/flat_%.txt: $(TOP_PNR)/final.v $(LANE_PNR)/final.v $(TOP_PNR)/final_%.spef $(LANE_PNR)/final_%.spef \
		scripts/port_timing.tcl $(SDC_func) \
		flow/handoff.mk
	@mkdir -p $(@D)
	VIEW=flat TOP=$(TOP) LIBERTY="$(LIBERTY_$*)" TOP_NETLIST=$(TOP_PNR)/final.v LANE_NETLIST=$(LANE_PNR)/final.v \
	TOP_SPEF=$(TOP_PNR)/final_$*.spef LANE_SPEF=$(LANE_PNR)/final_$*.spef \
	LANE_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3" SDC_FILE=$(SDC_func) CORNER=$* REPORT=$@ \
	$(call run_pnr,scripts/port_timing.tcl,$(MODEL_CHECKS)/flat_$*.log)

# The hand-off checks on bad inputs
test-handoff:
	PYTHON=$(PYTHON) TIMER="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) tests/handoff/check_scripts.sh
