# Layout of the lane and the top, from the netlist to the placed database

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

LANE_PNR := $(BUILD)/$(LANE)/pnr
LANE_VIEWS := $(BUILD)/$(LANE)/views
TOP_PNR := $(BUILD)/$(TOP)/pnr
LANE_ABSTRACT := $(LANE_VIEWS)/$(LANE).lef
LANE_TIMING_VIEWS := $(foreach corner,slow typ fast,$(LANE_VIEWS)/$(LANE)_$(corner).lib)

# Settings that reach the flow scripts
# $(call flow_env,LEVEL,SETTINGS,NETLIST)
flow_env = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(KIT)/sg13g2_sram DONT_USE=$(DONT_USE) \
	LEVEL_CFG=flow/$(2).cfg.tcl NETLIST=$(3) SDC_FILE=constraints/$(1).sdc \
	RESULTS_DIR=$(BUILD)/$(1)/pnr REPORTS_DIR=$(BUILD)/$(1)/pnr/reports \
	LANE_VIEWS=$(LANE_VIEWS) VIEWS_DIR=$(BUILD)/$(1)/views

LANE_ENV = $(call flow_env,$(LANE),lane,$(LANE_SYNTH))
TOP_ENV = $(call flow_env,$(TOP),top,$(TOP_SYNTH))

# One stage: a content stamp of its inputs, then the script, which saves STAGE.odb
# $(call stage,FOLDER,STAGE,SCRIPT,ENVIRONMENT,INPUTS)
define stage
$(1)/$(2).sha: $(5) FORCE
	@scripts/stamp.sh $$@ "$$(TOOL_VERSIONS)" $(5) $(3) flow/common.tcl

$(1)/$(2).odb: $(1)/$(2).sha
	@mkdir -p $(1)/logs
	$(4) $$(call run_pnr,$(3),$(1)/logs/$(2).log)
endef

.PHONY: place-lane views-lane picture-lane check-floorplan-lane place-top picture-top check-floorplan-top

# Lane
LANE_SETTINGS := flow/lane.cfg.tcl $(DONT_USE) constraints/$(LANE).sdc

$(eval $(call stage,$(LANE_PNR),1_floorplan,flow/lane_floorplan.tcl,$(LANE_ENV),$(LANE_SYNTH) $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),2_scan_swap,flow/scan_swap.tcl,$(LANE_ENV),$(LANE_PNR)/1_floorplan.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),3_grid,flow/lane_grid.tcl,$(LANE_ENV),$(LANE_PNR)/2_scan_swap.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),4_global_place,flow/place.tcl,$(LANE_ENV),$(LANE_PNR)/3_grid.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),5_scan_stitch,flow/scan_stitch.tcl,$(LANE_ENV),$(LANE_PNR)/4_global_place.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),placed,flow/repair.tcl,$(LANE_ENV),$(LANE_PNR)/5_scan_stitch.odb $(LANE_SETTINGS)))

$(LANE_PNR)/placed.def $(LANE_PNR)/placed.v $(LANE_PNR)/2_scan_swap.def: $(LANE_PNR)/placed.odb

place-lane: $(LANE_PNR)/placed.odb picture-lane

views-lane: $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)

$(LANE_VIEWS)/abstract.sha: $(LANE_PNR)/placed.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $< flow/abstract.tcl flow/common.tcl $(LANE_SETTINGS)

$(LANE_ABSTRACT): $(LANE_VIEWS)/abstract.sha
	$(LANE_ENV) $(call run_pnr,flow/abstract.tcl,$(LANE_PNR)/logs/abstract.log)

# Each corner's view is written in a session of its own.
$(LANE_VIEWS)/timing.sha: $(LANE_PNR)/placed.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS)" $< flow/timing_view.tcl flow/common.tcl $(LANE_SETTINGS)

$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_VIEWS)/timing.sha
	$(LANE_ENV) CORNER=$* $(call run_pnr,flow/timing_view.tcl,$(LANE_PNR)/logs/view_$*.log)

picture-lane: $(LANE_PNR)/placed.png

$(LANE_PNR)/placed.png: $(LANE_PNR)/placed.def flow/picture.tcl
	$(LANE_ENV) DEF_FILE=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LANE_PNR)/logs/picture.log 2>&1

check-floorplan-lane: $(LANE_PNR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level lane --settings flow/lane.cfg.tcl \
		--limits signoff/$(LANE).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--floorplan $(LANE_PNR)/2_scan_swap.def --placed $(LANE_PNR)/placed.def

# Top
TOP_SETTINGS := flow/top.cfg.tcl $(DONT_USE) constraints/$(TOP).sdc $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)

$(eval $(call stage,$(TOP_PNR),1_floorplan,flow/top_floorplan.tcl,$(TOP_ENV),$(TOP_SYNTH) $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),2_scan_swap,flow/scan_swap.tcl,$(TOP_ENV),$(TOP_PNR)/1_floorplan.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),3_grid,flow/top_grid.tcl,$(TOP_ENV),$(TOP_PNR)/2_scan_swap.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),4_global_place,flow/place.tcl,$(TOP_ENV),$(TOP_PNR)/3_grid.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),5_scan_stitch,flow/scan_stitch.tcl,$(TOP_ENV),$(TOP_PNR)/4_global_place.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),placed,flow/repair.tcl,$(TOP_ENV),$(TOP_PNR)/5_scan_stitch.odb $(TOP_SETTINGS)))

$(TOP_PNR)/placed.def $(TOP_PNR)/placed.v $(TOP_PNR)/2_scan_swap.def: $(TOP_PNR)/placed.odb

place-top: $(TOP_PNR)/placed.odb picture-top

picture-top: $(TOP_PNR)/placed.png

$(TOP_PNR)/placed.png: $(TOP_PNR)/placed.def flow/picture.tcl
	$(TOP_ENV) DEF_FILE=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1

check-floorplan-top: $(TOP_PNR)/placed.def
	LANE_VIEWS=$(LANE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level top --settings flow/top.cfg.tcl \
		--limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--abstract $(LANE_ABSTRACT) --floorplan $(TOP_PNR)/2_scan_swap.def --placed $(TOP_PNR)/placed.def
