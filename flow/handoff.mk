# Hand-off of the top and the lane to chip integration, from the signed-off build

# The hand-off is made from the databases and sign-off records of the
# build. HANDOFF_OPEN names a level signed off OPEN, whose open items the
# manifest then lists.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE := $(BUILD)
HANDOFF_SIGNOFF_SUFFIX :=
HANDOFF_CHECK_SUFFIX :=
# Release 3.1 has no open item. Release 3.0's top was OPEN on its power
# goal, and its hand-off was made with HANDOFF_OPEN=$(TOP).
HANDOFF_OPEN ?=

HANDOFF_LANE_PNR := $(HANDOFF_SOURCE)/$(LANE)/pnr
HANDOFF_LANE_VIEWS := $(HANDOFF_SOURCE)/$(LANE)/views
HANDOFF_TOP_PNR := $(HANDOFF_SOURCE)/$(TOP)/pnr
HANDOFF_SIGNOFF := $(foreach level,$(LANE) $(TOP),$(level)=$(BUILD)/signoff/$(level)$(HANDOFF_SIGNOFF_SUFFIX)/report.json)
HANDOFF_CHECKS := $(CHECKS)/handoff$(HANDOFF_CHECK_SUFFIX)
VIEW_CORNERS := slow typ fast
SDC_MODES := func shift
TOP_VIEWS := $(HANDOFF_SOURCE)/$(TOP)/views
TOP_ABSTRACT := $(TOP_VIEWS)/$(TOP).lef
TOP_TIMING_VIEWS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_liberty,$(mode),$(corner))))

# The flow's settings with the release's databases and views
HANDOFF_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(HANDOFF_TOP_PNR) REPORTS_DIR=$(HANDOFF_TOP_PNR)/reports \
	VIEWS_DIR=$(TOP_VIEWS) LANE_VIEWS=$(HANDOFF_LANE_VIEWS)

# The top's netlist and parasitics with the lanes by their timing views, as
# sign-off times the top
block_liberty = $(LIBERTY_$(1)) $(HANDOFF_LANE_VIEWS)/$(LANE)_$(1).lib
block_inputs = $(HANDOFF_TOP_PNR)/final.v $(HANDOFF_TOP_PNR)/final_$(1).spef $(HANDOFF_LANE_VIEWS)/$(LANE)_$(1).lib

.PHONY: handoff views-top model-vs-layout test-handoff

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
	VIEW=block TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" TOP_NETLIST=$(HANDOFF_TOP_PNR)/final.v \
	TOP_SPEF=$(HANDOFF_TOP_PNR)/final_$(2).spef SDC_FILE=$(SDC_$(1)) CLOCK_TREE_BUILT=1 ENDPOINTS=1 \
	CORNER=$(2) REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$$(@:.txt=.log))

$(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_CHECKS)/project_$(1)_$(2).txt scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" NETLIST=$(HANDOFF_TOP_PNR)/final.v \
	SPEF=$(HANDOFF_TOP_PNR)/final_$(2).spef SDC_FILE=$(SDC_$(1)) CORNER=$(2) REFERENCE=$$< OUT=$$@ \
	$$(call run_pnr,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/write_$(1)_$(2).log)

$(HANDOFF_CHECKS)/handoff_$(1)_$(2).txt: $(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc $(call block_inputs,$(2)) \
		scripts/port_timing.tcl
	VIEW=block TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" TOP_NETLIST=$(HANDOFF_TOP_PNR)/final.v \
	TOP_SPEF=$(HANDOFF_TOP_PNR)/final_$(2).spef SDC_FILE=$$< STANDALONE=1 ENDPOINTS=1 \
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

# Constraints of the timing models, one for each mode and corner
# Both SDCs bound the resets, and the crossings between the two clocks, by
# set_max_delay -ignore_clock_latency. A model can't carry such a bound, so
# each model is written from, and timed with, its mode's hand-off SDC with
# each bounded port path restated as a clocked arrival (PORT:CLOCK) that is
# never looser than the bound (run record Model against layout). The
# functional SDC times scan_en for hold alone, so there only the resets are
# restated. In shift, test_mode is held at 1 and scan_en is timed on clk, and
# its bounded paths into the reg_clk registers (chain 11 and the register
# port's clock gates) are restated on reg_clk beside the resets. The script
# fails on a bounded port path that the list leaves out, and on an entry
# that matches no path.
MODEL_MODES := func shift
MODEL_BOUNDS_func := rst_n:clk reg_rst_n:reg_clk
MODEL_BOUNDS_shift := rst_n:clk reg_rst_n:reg_clk scan_en:reg_clk

# Names of each mode's views: the functional model keeps the release names.
MODEL_NAME_func := $(TOP)
MODEL_NAME_shift := $(TOP)_shift
model_sdc = $(HANDOFF)/$(TOP)/$(MODEL_NAME_$(1))_model_$(2).sdc
model_liberty = $(TOP_VIEWS)/$(MODEL_NAME_$(1))_$(2).lib

define model_constraints
$(call model_sdc,$(1),$(2)): $(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc scripts/model_sdc.tcl
	TOP=$(TOP) LIBERTY="$(call block_liberty,$(2))" NETLIST=$(HANDOFF_TOP_PNR)/final.v \
	SPEF=$(HANDOFF_TOP_PNR)/final_$(2).spef SDC_FILE=$$< CORNER=$(2) BOUNDS="$(MODEL_BOUNDS_$(1))" OUT=$$@ \
	$$(call run_pnr,scripts/model_sdc.tcl,$(HANDOFF_CHECKS)/model_sdc_$(1)_$(2).log)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_constraints,$(mode),$(corner)))))

# Top views
# Each model is written in a session of its own, from the model's
# constraints without their driving cells, with the lanes' own views loaded.
views-top: $(TOP_ABSTRACT) $(TOP_TIMING_VIEWS)

$(TOP_VIEWS)/abstract.sha: $(HANDOFF_TOP_PNR)/final.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $(HANDOFF_TOP_PNR)/final.odb flow/top_abstract.tcl flow/common.tcl \
		flow/top.cfg.tcl

$(TOP_ABSTRACT): $(TOP_VIEWS)/abstract.sha
	@mkdir -p $(HANDOFF_TOP_PNR)/logs
	$(HANDOFF_TOP_ENV) $(call run_pnr,flow/top_abstract.tcl,$(HANDOFF_TOP_PNR)/logs/abstract.log)

TOP_TIMING_INPUTS = $(HANDOFF_TOP_PNR)/final.odb $(VIEW_CORNERS:%=$(HANDOFF_TOP_PNR)/final_%.spef) \
	$(VIEW_CORNERS:%=$(HANDOFF_LANE_VIEWS)/$(LANE)_%.lib)

define model_views
$(TOP_VIEWS)/timing_$(1).sha: $(TOP_TIMING_INPUTS) $(foreach corner,$(VIEW_CORNERS),$(call model_sdc,$(1),$(corner))) FORCE
	@scripts/stamp.sh $$@ "$$(TOOL_VERSIONS)" $(TOP_TIMING_INPUTS) \
		$(foreach corner,$(VIEW_CORNERS),$(call model_sdc,$(1),$(corner))) flow/timing_view.tcl flow/common.tcl \
		flow/top.cfg.tcl

$(foreach corner,$(VIEW_CORNERS),$(call model_liberty,$(1),$(corner))): $(TOP_VIEWS)/$(MODEL_NAME_$(1))_%.lib: \
		$(TOP_VIEWS)/timing_$(1).sha
	@mkdir -p $(HANDOFF_TOP_PNR)/logs
	$(HANDOFF_TOP_ENV) SDC_FILE=$(HANDOFF)/$(TOP)/$(MODEL_NAME_$(1))_model_$$*.sdc VIEW_STAGE=final CORNER=$$* \
		VIEW_NAME=$(MODEL_NAME_$(1))_$$* $$(call run_pnr,flow/timing_view.tcl,$(HANDOFF_TOP_PNR)/logs/view_$(1)_$$*.log)
endef
$(foreach mode,$(MODEL_MODES),$(eval $(call model_views,$(mode))))

# Lane models
# The lane's functional models are the layout flow's views (flow/pnr.mk),
# which the top was laid out and signed off with, and keep their names. The
# shift-mode models are written here as the top's are: from the lane's
# hand-off SDC of the mode and corner, written by the timer from the lane's
# own SDC and checked against it as the top's are, with each bound that
# ignores clock latency restated as a clocked arrival, each corner in a
# session of its own and without the ports' driving cells. Both lane SDCs
# bound lane_id alone, by two core periods, so each of its bits is restated
# on clk. The lane's SDCs stay among the checks: the chip never times a lane
# by itself.
LANE_CHECKS := $(HANDOFF_CHECKS)/$(LANE)
LANE_SDC_func := constraints/$(LANE).sdc
LANE_SDC_shift := constraints/$(LANE)_shift.sdc
LANE_MODEL_BOUNDS_func := lane_id[0]:clk lane_id[1]:clk
LANE_MODEL_BOUNDS_shift := lane_id[0]:clk lane_id[1]:clk
LANE_MODEL_NAME_func := $(LANE)
LANE_MODEL_NAME_shift := $(LANE)_shift
lane_handoff_sdc = $(LANE_CHECKS)/$(LANE)_$(1)_$(2).sdc
lane_model_sdc = $(LANE_CHECKS)/$(LANE_MODEL_NAME_$(1))_model_$(2).sdc
lane_model_liberty = $(HANDOFF_LANE_VIEWS)/$(LANE_MODEL_NAME_$(1))_$(2).lib
lane_inputs = $(HANDOFF_LANE_PNR)/final.v $(HANDOFF_LANE_PNR)/final_$(1).spef
LANE_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(call lane_model_liberty,shift,$(corner)))
HANDOFF_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(HANDOFF_LANE_PNR) REPORTS_DIR=$(HANDOFF_LANE_PNR)/reports \
	VIEWS_DIR=$(HANDOFF_LANE_VIEWS)

.PHONY: views-lane-shift

define lane_constraints
$(LANE_CHECKS)/project_$(1)_$(2).txt: $(call lane_inputs,$(2)) $(LANE_SDC_$(1)) scripts/port_timing.tcl
	@mkdir -p $$(@D)
	VIEW=block TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" TOP_NETLIST=$(HANDOFF_LANE_PNR)/final.v \
	TOP_SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef SDC_FILE=$(LANE_SDC_$(1)) CLOCK_TREE_BUILT=1 ENDPOINTS=1 \
	CORNER=$(2) REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$$(@:.txt=.log))

$(call lane_handoff_sdc,$(1),$(2)): $(LANE_CHECKS)/project_$(1)_$(2).txt scripts/handoff_sdc.tcl
	TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" NETLIST=$(HANDOFF_LANE_PNR)/final.v \
	SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef SDC_FILE=$(LANE_SDC_$(1)) CORNER=$(2) REFERENCE=$$< OUT=$$@ \
	$$(call run_pnr,scripts/handoff_sdc.tcl,$(LANE_CHECKS)/write_$(1)_$(2).log)

$(LANE_CHECKS)/handoff_$(1)_$(2).txt: $(call lane_handoff_sdc,$(1),$(2)) $(call lane_inputs,$(2)) scripts/port_timing.tcl
	VIEW=block TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" TOP_NETLIST=$(HANDOFF_LANE_PNR)/final.v \
	TOP_SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef SDC_FILE=$$< STANDALONE=1 ENDPOINTS=1 \
	CORNER=$(2) REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$$(@:.txt=.log))

$(call lane_model_sdc,$(1),$(2)): $(call lane_handoff_sdc,$(1),$(2)) scripts/model_sdc.tcl
	TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" NETLIST=$(HANDOFF_LANE_PNR)/final.v \
	SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef SDC_FILE=$$< CORNER=$(2) BOUNDS="$(LANE_MODEL_BOUNDS_$(1))" OUT=$$@ \
	$$(call run_pnr,scripts/model_sdc.tcl,$(LANE_CHECKS)/model_sdc_$(1)_$(2).log)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lane_constraints,$(mode),$(corner)))))

# Each lane hand-off SDC must give every port and endpoint the slack of the
# lane's own SDC within 1 ps, as the top's must.
$(LANE_CHECKS)/sdc.pass: $(SDC_RUNS:%=$(LANE_CHECKS)/handoff_%.txt) scripts/compare_ports.py
	rm -f $@
	$(PYTHON) scripts/compare_ports.py --groups lane --tolerance-ps $(SDC_TOLERANCE_PS) --each \
		--names handoff,project --title "lane hand-off SDC against the lane's" \
		--out $(LANE_CHECKS)/sdc_comparison.txt \
		$(foreach run,$(SDC_RUNS),--corner $(subst _,-,$(run)) $(LANE_CHECKS)/handoff_$(run).txt \
		$(LANE_CHECKS)/project_$(run).txt) > /dev/null || { tail -4 $(LANE_CHECKS)/sdc_comparison.txt; exit 1; }
	tail -1 $(LANE_CHECKS)/sdc_comparison.txt | tee $@

LANE_SHIFT_INPUTS = $(HANDOFF_LANE_PNR)/final.odb $(VIEW_CORNERS:%=$(HANDOFF_LANE_PNR)/final_%.spef) \
	$(foreach corner,$(VIEW_CORNERS),$(call lane_model_sdc,shift,$(corner)))

views-lane-shift: $(LANE_SHIFT_VIEWS)

$(HANDOFF_LANE_VIEWS)/timing_shift.sha: $(LANE_SHIFT_INPUTS) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $(LANE_SHIFT_INPUTS) flow/timing_view.tcl flow/common.tcl \
		flow/lane.cfg.tcl

$(LANE_SHIFT_VIEWS): $(HANDOFF_LANE_VIEWS)/$(LANE)_shift_%.lib: $(HANDOFF_LANE_VIEWS)/timing_shift.sha
	@mkdir -p $(HANDOFF_LANE_PNR)/logs
	$(HANDOFF_LANE_ENV) SDC_FILE=$(call lane_model_sdc,shift,$*) VIEW_STAGE=final CORNER=$* \
		VIEW_NAME=$(LANE)_shift_$* $(call run_pnr,flow/timing_view.tcl,$(HANDOFF_LANE_PNR)/logs/view_shift_$*.log)

# Copies, as NAME=SOURCE
HANDOFF_COPIES := \
	$(TOP)/$(TOP).gds=$(HANDOFF_TOP_PNR)/final.gds \
	$(TOP)/$(TOP).lef=$(TOP_ABSTRACT) \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(TOP)/$(MODEL_NAME_$(mode))_$(corner).lib=$(call model_liberty,$(mode),$(corner)))) \
	$(TOP)/$(TOP).v=$(HANDOFF_TOP_PNR)/final.v \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)/$(TOP)_$(corner).spef=$(HANDOFF_TOP_PNR)/final_$(corner).spef) \
	$(LANE)/$(LANE).gds=$(HANDOFF_LANE_PNR)/final.gds \
	$(LANE)/$(LANE).lef=$(HANDOFF_LANE_VIEWS)/$(LANE).lef \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/$(LANE)_$(corner).lib=$(HANDOFF_LANE_VIEWS)/$(LANE)_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/$(LANE)_shift_$(corner).lib=$(call lane_model_liberty,shift,$(corner))) \
	$(LANE)/$(LANE).v=$(HANDOFF_LANE_PNR)/final.v \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/$(LANE)_$(corner).spef=$(HANDOFF_LANE_PNR)/final_$(corner).spef)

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
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(TOP)/$(MODEL_NAME_$(mode))_model_$(corner).sdc=$(SDC_$(mode)))) \
	$(TOP)/$(TOP)_functional.v=$(HANDOFF_TOP_PNR)/final.v \
	$(TOP)/census_netlist.txt=$(HANDOFF_TOP_PNR)/final.v \
	$(TOP)/census_layout.txt=$(HANDOFF_TOP_PNR)/final.def \
	$(TOP)/pins.rst=$(TOP_ABSTRACT) \
	$(LANE)/$(LANE)_functional.v=$(HANDOFF_LANE_PNR)/final.v \
	$(LANE)/census_netlist.txt=$(HANDOFF_LANE_PNR)/final.v \
	$(LANE)/census_layout.txt=$(HANDOFF_LANE_PNR)/final.def \
	$(TOP)/spares.csv=$(HANDOFF_TOP_PNR)/final.def \
	$(LANE)/spares.csv=$(HANDOFF_LANE_PNR)/final.def

$(HANDOFF)/%_functional.v: $(CELL_TABLE) scripts/strip_physical.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_physical.py $(filter %/final.v,$^) $@ --cells $(CELL_TABLE)

$(HANDOFF)/$(TOP)/$(TOP)_functional.v: $(HANDOFF_TOP_PNR)/final.v
$(HANDOFF)/$(LANE)/$(LANE)_functional.v: $(HANDOFF_LANE_PNR)/final.v

$(HANDOFF)/$(TOP)/census_netlist.txt: $(HANDOFF_TOP_PNR)/final.v $(CELL_TABLE)
	@mkdir -p $(@D)
	$(call census,$<,--macro $(LANE),$@) > /dev/null

$(HANDOFF)/$(TOP)/census_layout.txt: $(HANDOFF_TOP_PNR)/final.def $(CELL_TABLE)
	@mkdir -p $(@D)
	$(call census,$<,--macro $(LANE),$@) > /dev/null

$(HANDOFF)/$(LANE)/census_netlist.txt: $(HANDOFF_LANE_PNR)/final.v $(CELL_TABLE)
	@mkdir -p $(@D)
	$(call census,$<,,$@) > /dev/null

$(HANDOFF)/$(LANE)/census_layout.txt: $(HANDOFF_LANE_PNR)/final.def $(CELL_TABLE)
	@mkdir -p $(@D)
	$(call census,$<,,$@) > /dev/null

# Spare tables: instance, master, position and island of every spare, each
# spare checked fixed, tied and free, and every cell in reach
$(HANDOFF)/$(TOP)/spares.csv: $(HANDOFF_TOP_PNR)/final.def $(HANDOFF)/$(LANE)/$(LANE).lef scripts/spares.py
	$(PYTHON) scripts/spares.py $< --lef $(STDCELL_LEF) --lef $(HANDOFF)/$(LANE)/$(LANE).lef \
		--reach $(SPARE_REACH_UM) --state --config flow/top.cfg.tcl \
		--placement-report $(HANDOFF_TOP_PNR)/reports/spares.txt --table $@ > /dev/null

# HANDOFF_LANE_USED names the report of a metal-only ECO whose spares are in use.
HANDOFF_LANE_USED ?=

$(HANDOFF)/$(LANE)/spares.csv: $(HANDOFF_LANE_PNR)/final.def scripts/spares.py
	$(PYTHON) scripts/spares.py $< --lef $(STDCELL_LEF) $(SRAM_LEFS:%=--lef %) \
		--reach $(SPARE_REACH_UM) --state --config flow/lane.cfg.tcl \
		--placement-report $(HANDOFF_LANE_PNR)/reports/spares.txt $(HANDOFF_LANE_USED:%=--used %) --table $@ > /dev/null

# The pin tables of the integration notes must match the abstract.
$(HANDOFF)/$(TOP)/pins.rst: $(HANDOFF)/$(TOP)/$(TOP).lef doc/integration.rst scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --macro $(TOP) --out $@ --check doc/integration.rst

# Manifest, checked against the sign-off records of both levels, once the
# SDCs of both levels have passed their check
HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),$(HANDOFF)/$(call handoff_name,$(entry)))

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_CHECKS)/sdc.pass $(LANE_CHECKS)/sdc.pass scripts/manifest.py \
		FORCE
	$(PYTHON) scripts/manifest.py $(HANDOFF) --out $@ \
		$(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),--file $(entry)) \
		$(HANDOFF_SIGNOFF:%=--signoff %) $(HANDOFF_OPEN:%=--open %)

handoff: $(HANDOFF)/manifest.txt

# Model against layout
# Port slack of each of the top's timing models in a wrapper, with the
# model's constraints, against the routed top with its lanes flat, with the
# hand-off SDC of the same mode and corner. The model may read any port
# group worse than the layout, and better by 25 ps at most. make
# model-vs-layout checks the lane's models too.
MODEL_CHECKS := $(CHECKS)/model_vs_layout$(HANDOFF_CHECK_SUFFIX)
MODEL_CORNERS := slow typ fast
MODEL_TOLERANCE_PS := 25
MODEL_RUNS := $(foreach mode,$(MODEL_MODES),$(MODEL_CORNERS:%=$(mode)_%))

.PHONY: model-vs-layout-top model-vs-layout-lane

model-vs-layout: model-vs-layout-top model-vs-layout-lane

model-vs-layout-top: $(MODEL_RUNS:%=$(MODEL_CHECKS)/model_%.txt) $(MODEL_RUNS:%=$(MODEL_CHECKS)/flat_%.txt)
	$(PYTHON) scripts/compare_ports.py --tolerance-ps $(MODEL_TOLERANCE_PS) --optimistic-only \
		--out $(MODEL_CHECKS)/comparison.txt \
		$(foreach run,$(MODEL_RUNS),--corner $(subst _,-,$(run)) $(MODEL_CHECKS)/model_$(run).txt \
		$(MODEL_CHECKS)/flat_$(run).txt)

$(MODEL_CHECKS)/wrapper.v: $(HANDOFF_TOP_PNR)/final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py $< $@ --top $(TOP)

define model_check
$(MODEL_CHECKS)/model_$(1)_$(2).txt: $(call model_liberty,$(1),$(2)) $(MODEL_CHECKS)/wrapper.v \
		$(call model_sdc,$(1),$(2)) scripts/port_timing.tcl
	VIEW=model TOP=$(TOP) LIBERTY="$(LIBERTY_$(2))" MODEL_LIBERTY=$$< WRAPPER=$(MODEL_CHECKS)/wrapper.v \
	SDC_FILE=$(call model_sdc,$(1),$(2)) CORNER=$(2) REPORT=$$@ \
	$$(call run_pnr,scripts/port_timing.tcl,$(MODEL_CHECKS)/model_$(1)_$(2).log)

$(MODEL_CHECKS)/flat_$(1)_$(2).txt: $(HANDOFF_TOP_PNR)/final.v $(HANDOFF_LANE_PNR)/final.v \
		$(HANDOFF_TOP_PNR)/final_$(2).spef $(HANDOFF_LANE_PNR)/final_$(2).spef $(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc \
		scripts/port_timing.tcl
	@mkdir -p $$(@D)
	VIEW=flat TOP=$(TOP) LIBERTY="$(LIBERTY_$(2))" TOP_NETLIST=$(HANDOFF_TOP_PNR)/final.v \
	LANE_NETLIST=$(HANDOFF_LANE_PNR)/final.v TOP_SPEF=$(HANDOFF_TOP_PNR)/final_$(2).spef \
	LANE_SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef LANE_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3" \
	SDC_FILE=$(HANDOFF)/$(TOP)/$(TOP)_$(1)_$(2).sdc CORNER=$(2) REPORT=$$@ \
	$$(call run_pnr,scripts/port_timing.tcl,$(MODEL_CHECKS)/flat_$(1)_$(2).log)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_check,$(mode),$(corner)))))

# The lane's models, each in a wrapper with its model constraints, against
# the lane's routed netlist on its own SPEF with the lane's hand-off SDC of
# the same mode and corner, once that SDC has passed its check. The lane's
# models are held to the top's tolerance. A model lumps the wire behind
# each pin at the pin, so under the SDC's driving cells no model reads
# exactly the layout's slack, and the lane's read up to 3.7 ps better on
# the 2.0 layout (run record Model against layout).
LANE_MODEL_CHECKS := $(MODEL_CHECKS)/$(LANE)
LANE_MODEL_TOLERANCE_PS := $(MODEL_TOLERANCE_PS)

model-vs-layout-lane: $(MODEL_RUNS:%=$(LANE_MODEL_CHECKS)/model_%.txt) $(MODEL_RUNS:%=$(LANE_MODEL_CHECKS)/flat_%.txt) \
		$(LANE_CHECKS)/sdc.pass
	$(PYTHON) scripts/compare_ports.py --groups lane --tolerance-ps $(LANE_MODEL_TOLERANCE_PS) --optimistic-only \
		--title "lane model against layout" --out $(LANE_MODEL_CHECKS)/comparison.txt \
		$(foreach run,$(MODEL_RUNS),--corner $(subst _,-,$(run)) $(LANE_MODEL_CHECKS)/model_$(run).txt \
		$(LANE_MODEL_CHECKS)/flat_$(run).txt)

$(LANE_MODEL_CHECKS)/wrapper.v: $(HANDOFF_LANE_PNR)/final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py $< $@ --top $(LANE)

define lane_model_check
$(LANE_MODEL_CHECKS)/model_$(1)_$(2).txt: $(call lane_model_liberty,$(1),$(2)) $(LANE_MODEL_CHECKS)/wrapper.v \
		$(call lane_model_sdc,$(1),$(2)) scripts/port_timing.tcl
	VIEW=model TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" MODEL_LIBERTY=$$< WRAPPER=$(LANE_MODEL_CHECKS)/wrapper.v \
	SDC_FILE=$(call lane_model_sdc,$(1),$(2)) CORNER=$(2) REPORT=$$@ \
	$$(call run_pnr,scripts/port_timing.tcl,$(LANE_MODEL_CHECKS)/model_$(1)_$(2).log)

$(LANE_MODEL_CHECKS)/flat_$(1)_$(2).txt: $(call lane_inputs,$(2)) $(call lane_handoff_sdc,$(1),$(2)) \
		scripts/port_timing.tcl
	@mkdir -p $$(@D)
	VIEW=block TOP=$(LANE) LIBERTY="$(LIBERTY_$(2))" TOP_NETLIST=$(HANDOFF_LANE_PNR)/final.v \
	TOP_SPEF=$(HANDOFF_LANE_PNR)/final_$(2).spef SDC_FILE=$(call lane_handoff_sdc,$(1),$(2)) CORNER=$(2) \
	REPORT=$$@ $$(call run_pnr,scripts/port_timing.tcl,$(LANE_MODEL_CHECKS)/flat_$(1)_$(2).log)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call lane_model_check,$(mode),$(corner)))))

# The hand-off checks on bad inputs
test-handoff:
	PYTHON=$(PYTHON) TIMER="$(PNR)" PLATFORM_DIR=$(PLATFORM_DIR) tests/handoff/check_scripts.sh
