# Wragby-GSC build, from RTL to the hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
LANE := gsc_lane
TOP := wragby_gsc
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_HOME ?= /opt/signoff
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_SLOW_LIBS := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)

# Approved cells
CELLS_DIR := $(BUILD)/cells
APPROVED := $(CELLS_DIR)/approved.txt
DONT_USE := $(CELLS_DIR)/dont_use.txt
CELL_TABLE := $(CELLS_DIR)/cells.txt

# Sources, as the design descriptions list them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/$(LANE).json)
TOP_RTL := $(call design_files,designs/$(TOP).json)
LANE_PARAMETERS ?=

# Netlists and layouts
LANE_SYNTH := $(BUILD)/$(LANE)/synth/$(LANE).v
TOP_SYNTH := $(BUILD)/$(TOP)/synth/$(TOP).v
LANE_PLACED_NETLIST := $(BUILD)/$(LANE)/pnr/placed.v
LANE_PLACED_DEF := $(BUILD)/$(LANE)/pnr/placed.def
LANE_FINAL_DEF := $(BUILD)/$(LANE)/pnr/final.def
TOP_FINAL_DEF := $(BUILD)/$(TOP)/pnr/final.def

.PHONY: all cells synth-lane synth-top census-lane-synth census-top-synth census-lane-place \
	census-lane-final census-top-final equivalence-lane early-lane early-top bench ci \
	signoff signoff-lane signoff-top check-tools clean FORCE

all: ci

include tools/tools.mk
include flow/pnr.mk
include checks.mk
include flow/handoff.mk
include releases.mk
include breakdown.mk
include eco/drill.mk
include eco/saturation.mk
include tools/eco_tools.mk

# Cell list
cells: $(APPROVED)

$(CELLS_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ "" $(STDCELL_LIB) scripts/cell_list.py

$(APPROVED) $(DONT_USE) $(CELL_TABLE) &: $(CELLS_DIR)/inputs.sha
	$(PYTHON) scripts/cell_list.py $(STDCELL_LIB) --out $(CELLS_DIR)

# Synthesis
# The lane is synthesized alone. The top takes the lane as a black box, as the layout does.
synth-lane: $(LANE_SYNTH)

# The lane takes the best of four draws too: at 6.944 ns its one draw came out
# 2,446 um2 larger than the best of four, which its area goal can't carry.
LANE_SYNTH_DRAWS ?= 4

$(BUILD)/$(LANE)/synth/inputs.sha: $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_PARAMETERS)$(if $(filter-out 1,$(LANE_SYNTH_DRAWS)), draws $(LANE_SYNTH_DRAWS))" \
		$(LANE_RTL) $(DONT_USE) constraints/$(LANE).sdc tools/synth.tcl

$(LANE_SYNTH): $(BUILD)/$(LANE)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),constraints/$(LANE).sdc,$(LANE_RTL),,$(LANE_PARAMETERS),rst_n,,$(LANE_SYNTH_DRAWS))

synth-top: $(TOP_SYNTH)

# The top's netlist hangs on the order in which synthesis meets its gates,
# by about 1% of its area either way. In 2.1 one draw rebuilt unchanged
# logic 3,800 um2 larger than 2.0, so the top keeps the best of four.
TOP_SYNTH_DRAWS := 4

$(BUILD)/$(TOP)/synth/inputs.sha: $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) draws $(TOP_SYNTH_DRAWS)" $(TOP_RTL) $(DONT_USE) constraints/$(TOP).sdc \
		tools/synth.tcl

$(TOP_SYNTH): $(BUILD)/$(TOP)/synth/inputs.sha
	$(call synthesize,$(TOP),$(@D),constraints/$(TOP).sdc,$(TOP_RTL),$(LANE),,rst_n reg_rst_n,,$(TOP_SYNTH_DRAWS))

# Census against the approved list
census = $(PYTHON) scripts/census.py $(1) --cells $(CELL_TABLE) $(SRAMS:%=--macro %) $(2) --out $(3)

census-lane-synth: $(LANE_SYNTH) $(CELL_TABLE)
	$(call census,$(LANE_SYNTH),,$(BUILD)/$(LANE)/synth/census.txt)

census-top-synth: $(TOP_SYNTH) $(CELL_TABLE)
	$(call census,$(TOP_SYNTH),--macro $(LANE),$(BUILD)/$(TOP)/synth/census.txt)

census-lane-place: $(LANE_PLACED_DEF) $(CELL_TABLE)
	$(call census,$(LANE_PLACED_DEF),,$(BUILD)/$(LANE)/pnr/census_placed.txt)

census-lane-final: $(LANE_FINAL_DEF) $(CELL_TABLE)
	$(call census,$(LANE_FINAL_DEF),,$(BUILD)/$(LANE)/pnr/census_final.txt)
	$(call census,$(BUILD)/signoff/$(LANE)/layout/final.v,,$(BUILD)/$(LANE)/pnr/census_netlist.txt)

census-top-final: $(TOP_FINAL_DEF) $(CELL_TABLE)
	$(call census,$(TOP_FINAL_DEF),--macro $(LANE),$(BUILD)/$(TOP)/pnr/census_final.txt)
	$(call census,$(BUILD)/signoff/$(TOP)/layout/final.v,--macro $(LANE),$(BUILD)/$(TOP)/pnr/census_netlist.txt)

# Equivalence of the lane's placed netlist with the RTL
equivalence-lane: $(EQUIVALENCE_LANE)

# Sign-off
early-lane: $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/$(LANE).toml --early $(LANE_PLACED_DEF)

early-top: $(TOP_SYNTH)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH)

bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

signoff-lane: gds-lane views-lane
	$(SIGNOFF) run signoff/$(LANE).toml $(SIGNOFF_FLAGS)

signoff-top: signoff-lane gds-top
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

signoff: signoff-lane census-lane-final signoff-top census-top-final checks drill saturation

# Continuous integration, in the order of its cost
ci: check-tools cells
	$(MAKE) test-handoff test-floorplan test-base-layers
	$(MAKE) synth-lane synth-top census-lane-synth census-top-synth
	$(MAKE) bench saturation-bench saturation-test-release bound-bench meetings
	$(MAKE) place-lane spares-lane-placed check-floorplan-lane census-lane-place
	$(MAKE) early-lane early-top
	$(MAKE) equivalence-lane

clean:
	rm -rf $(BUILD)/cells $(BUILD)/$(LANE) $(BUILD)/$(TOP) $(BUILD)/signoff

FORCE:
