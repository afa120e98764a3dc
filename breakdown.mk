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
