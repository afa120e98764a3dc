# Area and power by unit and by group

BREAKDOWN := $(BUILD)/breakdown

.PHONY: breakdown-synth breakdown-synth-lane breakdown-synth-top breakdown-power

# Synthesis with every module kept, on the release script and constraints
breakdown-synth: breakdown-synth-lane breakdown-synth-top

breakdown-synth-lane: $(BREAKDOWN)/$(LANE)/units.txt
breakdown-synth-top: $(BREAKDOWN)/$(TOP)/units.txt

$(BREAKDOWN)/$(LANE)/inputs.sha: $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_PARAMETERS)" $(LANE_RTL) $(DONT_USE) \
		constraints/$(LANE).sdc tools/synth.tcl

$(BREAKDOWN)/$(LANE)/$(LANE).v: $(BREAKDOWN)/$(LANE)/inputs.sha
	$(call synthesize,$(LANE),$(@D),constraints/$(LANE).sdc,$(LANE_RTL),,$(LANE_PARAMETERS),rst_n,1)

$(BREAKDOWN)/$(TOP)/inputs.sha: $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $(TOP_RTL) $(DONT_USE) constraints/$(TOP).sdc tools/synth.tcl

$(BREAKDOWN)/$(TOP)/$(TOP).v: $(BREAKDOWN)/$(TOP)/inputs.sha
	$(call synthesize,$(TOP),$(@D),constraints/$(TOP).sdc,$(TOP_RTL),$(LANE),,rst_n reg_rst_n,1)

# Units of each level, SRAM wrappers apart, with the multipliers inside their units
unit_breakdown = $(PYTHON) scripts/unit_breakdown.py $(BREAKDOWN)/$(1)/reports/cells.txt \
	--netlist $(BREAKDOWN)/$(1)/$(1).v --top $(1) --cells $(CELL_TABLE) $(SRAMS:%=--macro %) \
	--apart 'sram_*' --detail complex_multiply --detail split_multiply $(2) --out $(BREAKDOWN)/$(1)/units.txt

$(BREAKDOWN)/$(LANE)/units.txt: $(BREAKDOWN)/$(LANE)/$(LANE).v scripts/unit_breakdown.py $(CELL_TABLE)
	$(call unit_breakdown,$(LANE))

$(BREAKDOWN)/$(TOP)/units.txt: $(BREAKDOWN)/$(TOP)/$(TOP).v scripts/unit_breakdown.py $(CELL_TABLE)
	$(call unit_breakdown,$(TOP),--blackbox $(LANE))

# Area and workload power by group after layout, from the sign-off runs of both levels
# Point these at another build to measure it, such as a release build.
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff/$(LANE)
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
POWER_LANE_DEF ?= $(LANE_FINAL_DEF)
POWER_TOP_DEF ?= $(TOP_FINAL_DEF)
POWER_LANE_VIEWS ?= $(LANE_VIEWS)
POWER_OUT ?= $(BREAKDOWN)/power.txt
LANES := 4

breakdown-power: $(CELL_TABLE)
	$(PYTHON) scripts/power_breakdown.py \
		--level $(LANE),$(POWER_LANE_SIGNOFF)/power/instances.tsv,$(POWER_LANE_DEF),$(POWER_LANE_SIGNOFF)/report.json,$(LANES) \
		--level $(TOP),$(POWER_TOP_SIGNOFF)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_SIGNOFF)/report.json,1 \
		--cells $(CELL_TABLE) --lef $(STDCELL_LEF) $(SRAM_LEFS:%=--lef %) --lef $(POWER_LANE_VIEWS)/$(LANE).lef \
		--liberty $(STDCELL_LIB) $(SRAM_SLOW_LIBS:%=--liberty %) --liberty $(POWER_LANE_VIEWS)/$(LANE)_typ.lib \
		$(SRAMS:%=--macro %) --block $(LANE) --out $(POWER_OUT)

# Largest register groups of the release synthesis
.PHONY: breakdown-registers

breakdown-registers: $(LANE_SYNTH) $(TOP_SYNTH)
	@mkdir -p $(BREAKDOWN)/$(LANE) $(BREAKDOWN)/$(TOP)
	$(foreach level,$(LANE) $(TOP),$(PYTHON) scripts/register_groups.py \
		$(BUILD)/$(level)/synth/reports/registers.tsv > $(BREAKDOWN)/$(level)/register_groups.txt &&) true
	cat $(BREAKDOWN)/$(LANE)/register_groups.txt $(BREAKDOWN)/$(TOP)/register_groups.txt

# Clock and data rates of every register bank on the workload, from the same sign-off runs
.PHONY: breakdown-activity

breakdown-activity:
	@mkdir -p $(BREAKDOWN)
	$(PYTHON) scripts/register_activity.py $(POWER_LANE_SIGNOFF)/activity/activity.tcl \
		$(POWER_LANE_SIGNOFF)/power/instances.tsv --out $(BREAKDOWN)/$(LANE)_banks.txt > /dev/null
	$(PYTHON) scripts/register_activity.py $(POWER_TOP_SIGNOFF)/activity/activity.tcl \
		$(POWER_TOP_SIGNOFF)/power/instances.tsv --out $(BREAKDOWN)/$(TOP)_banks.txt > /dev/null
	@echo "register banks: $(BREAKDOWN)/$(LANE)_banks.txt $(BREAKDOWN)/$(TOP)_banks.txt"
