# Layout of the lane and the top, from the netlist to the routed GDS and the lane views

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

LANE_PNR := $(BUILD)/$(LANE)/pnr
LANE_VIEWS := $(BUILD)/$(LANE)/views
TOP_PNR := $(BUILD)/$(TOP)/pnr
LANE_ABSTRACT := $(LANE_VIEWS)/$(LANE).lef
LANE_TIMING_VIEWS := $(foreach corner,slow typ fast,$(LANE_VIEWS)/$(LANE)_$(corner).lib)

# Hold margin of the post-route repair, in place of the level's, for trial
# runs. Its stamp doesn't see it, so such a run goes into a scratch BUILD.
ECO_HOLD_MARGIN ?=

# Settings that reach the flow scripts
# $(call flow_env,LEVEL,SETTINGS,NETLIST)
flow_env = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(KIT)/sg13g2_sram DONT_USE=$(DONT_USE) \
	LEVEL_CFG=flow/$(2).cfg.tcl NETLIST=$(3) SDC_FILE=constraints/$(1).sdc \
	RESULTS_DIR=$(BUILD)/$(1)/pnr REPORTS_DIR=$(BUILD)/$(1)/pnr/reports \
	LANE_VIEWS=$(LANE_VIEWS) VIEWS_DIR=$(BUILD)/$(1)/views THREADS=$(THREADS)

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

KLAYOUT ?= klayout
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
KIT_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)

# Routed DEF to GDS, with the layouts of the cells merged in
# $(call stream,DEF,EXTRA_LEFS,EXTRA_LAYOUTS,GDS,LOG)
stream = $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(1) -rd lefs="$(KIT_LEFS) $(2)" \
	-rd layouts="$(KIT_LAYOUTS) $(3)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd out=$(4) > $(5) 2>&1 \
	|| { tail -5 $(5); exit 1; }

# Pictures of a level from its DEF
# $(call picture,ENVIRONMENT,DEF,PNG,LOG)
picture = $(1) DEF_FILE=$(2) PICTURE=$(3) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit flow/picture.tcl > $(4) 2>&1

.PHONY: place-lane views-lane picture-lane check-floorplan-lane place-top picture-top check-floorplan-top \
	cts-lane route-lane final-lane gds-lane cts-top route-top final-top gds-top test-floorplan

# Lane
LANE_SETTINGS := flow/lane.cfg.tcl $(DONT_USE) constraints/$(LANE).sdc

$(eval $(call stage,$(LANE_PNR),1_floorplan,flow/lane_floorplan.tcl,$(LANE_ENV),$(LANE_SYNTH) $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),2_scan_swap,flow/scan_swap.tcl,$(LANE_ENV),$(LANE_PNR)/1_floorplan.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),3_grid,flow/lane_grid.tcl,$(LANE_ENV),$(LANE_PNR)/2_scan_swap.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),4_global_place,flow/place.tcl,$(LANE_ENV),$(LANE_PNR)/3_grid.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),4_spares,flow/spares.tcl,$(LANE_ENV),$(LANE_PNR)/4_global_place.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),5_scan_stitch,flow/scan_stitch.tcl,$(LANE_ENV),$(LANE_PNR)/4_spares.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),placed,flow/repair.tcl,$(LANE_ENV),$(LANE_PNR)/5_scan_stitch.odb $(LANE_SETTINGS)))

$(LANE_PNR)/placed.def $(LANE_PNR)/placed.v $(LANE_PNR)/2_scan_swap.def: $(LANE_PNR)/placed.odb

place-lane: $(LANE_PNR)/placed.odb picture-lane

# Clock tree, routing, fill, repair and the final views
$(eval $(call stage,$(LANE_PNR),cts,flow/lane_cts.tcl,$(LANE_ENV),$(LANE_PNR)/placed.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),routed,flow/route.tcl,$(LANE_ENV),$(LANE_PNR)/cts.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),filled,flow/fill.tcl,$(LANE_ENV),$(LANE_PNR)/routed.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),eco,flow/eco.tcl,$(LANE_ENV) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),$(LANE_PNR)/filled.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(LANE_PNR),final,flow/final.tcl,$(LANE_ENV),$(LANE_PNR)/eco.odb $(LANE_SETTINGS)))

LANE_SPEF := $(foreach corner,slow typ fast,$(LANE_PNR)/final_$(corner).spef)
$(LANE_PNR)/final.def $(LANE_PNR)/final.v $(LANE_SPEF): $(LANE_PNR)/final.odb

cts-lane: $(LANE_PNR)/cts.odb
route-lane: $(LANE_PNR)/routed.odb
final-lane: $(LANE_PNR)/final.odb $(LANE_PNR)/final.png
gds-lane: $(LANE_PNR)/final.gds

$(LANE_PNR)/gds.sha: $(LANE_PNR)/final.def FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< flow/gds.py $(KIT_LEFS) $(KIT_LAYOUTS)

$(LANE_PNR)/final.gds: $(LANE_PNR)/gds.sha
	$(call stream,$(LANE_PNR)/final.def,,,$@,$(LANE_PNR)/logs/gds.log)

$(LANE_PNR)/final.png: $(LANE_PNR)/final.def flow/picture.tcl
	$(call picture,$(LANE_ENV),$<,$@,$(LANE_PNR)/logs/final_picture.log)

# Views for the top, from the routed lane. LANE_VIEW_STAGE=placed gives
# early views from the placed lane, for trial runs of the top only.
LANE_VIEW_STAGE ?= final
LANE_VIEW_INPUTS := $(LANE_PNR)/$(LANE_VIEW_STAGE).odb $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE_SPEF))

views-lane: $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)

$(LANE_VIEWS)/abstract.sha: $(LANE_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_VIEW_STAGE)" $(LANE_VIEW_INPUTS) flow/abstract.tcl \
		flow/common.tcl $(LANE_SETTINGS)

$(LANE_ABSTRACT): $(LANE_VIEWS)/abstract.sha
	$(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) $(call run_pnr,flow/abstract.tcl,$(LANE_PNR)/logs/abstract.log)

# Each corner's view is written in a session of its own.
$(LANE_VIEWS)/timing.sha: $(LANE_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_VIEW_STAGE)" $(LANE_VIEW_INPUTS) flow/timing_view.tcl \
		flow/common.tcl $(LANE_SETTINGS)

$(LANE_VIEWS)/$(LANE)_%.lib: $(LANE_VIEWS)/timing.sha
	$(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) CORNER=$* \
		$(call run_pnr,flow/timing_view.tcl,$(LANE_PNR)/logs/view_$*.log)

picture-lane: $(LANE_PNR)/placed.png

$(LANE_PNR)/placed.png: $(LANE_PNR)/placed.def flow/picture.tcl
	$(call picture,$(LANE_ENV),$<,$@,$(LANE_PNR)/logs/picture.log)

check-floorplan-lane: $(LANE_PNR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level lane --settings flow/lane.cfg.tcl \
		--limits signoff/$(LANE).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--floorplan $(LANE_PNR)/2_scan_swap.def --placed $(LANE_PNR)/placed.def

# Outline of both levels from the lane netlist, at the RTL freeze
.PHONY: derive-outline

derive-outline: $(LANE_SYNTH)
	@mkdir -p $(BUILD)/outline
	$(LANE_ENV) OUTLINE=$(BUILD)/outline/outline.txt \
		$(call run_pnr,flow/derive_outline.tcl,$(BUILD)/outline/derive_outline.log)

# Top
TOP_SETTINGS := flow/top.cfg.tcl $(DONT_USE) constraints/$(TOP).sdc $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)

$(eval $(call stage,$(TOP_PNR),1_floorplan,flow/top_floorplan.tcl,$(TOP_ENV),$(TOP_SYNTH) $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),2_scan_swap,flow/scan_swap.tcl,$(TOP_ENV),$(TOP_PNR)/1_floorplan.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),3_grid,flow/top_grid.tcl,$(TOP_ENV),$(TOP_PNR)/2_scan_swap.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),4_global_place,flow/place.tcl,$(TOP_ENV),$(TOP_PNR)/3_grid.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),4_spares,flow/spares.tcl,$(TOP_ENV),$(TOP_PNR)/4_global_place.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),5_scan_stitch,flow/scan_stitch.tcl,$(TOP_ENV),$(TOP_PNR)/4_spares.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),placed,flow/repair.tcl,$(TOP_ENV),$(TOP_PNR)/5_scan_stitch.odb $(TOP_SETTINGS)))

$(TOP_PNR)/placed.def $(TOP_PNR)/placed.v $(TOP_PNR)/2_scan_swap.def: $(TOP_PNR)/placed.odb

place-top: $(TOP_PNR)/placed.odb picture-top

# Clock tree, diodes at the lane edges, routing, fill, repair and the final views
$(eval $(call stage,$(TOP_PNR),cts,flow/top_cts.tcl,$(TOP_ENV),$(TOP_PNR)/placed.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),edges,flow/top_lane_edges.tcl,$(TOP_ENV),$(TOP_PNR)/cts.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),routed,flow/route.tcl,$(TOP_ENV),$(TOP_PNR)/edges.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),filled,flow/fill.tcl,$(TOP_ENV),$(TOP_PNR)/routed.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),eco,flow/eco.tcl,$(TOP_ENV) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),$(TOP_PNR)/filled.odb $(TOP_SETTINGS)))
$(eval $(call stage,$(TOP_PNR),final,flow/final.tcl,$(TOP_ENV),$(TOP_PNR)/eco.odb $(TOP_SETTINGS)))

TOP_SPEF := $(foreach corner,slow typ fast,$(TOP_PNR)/final_$(corner).spef)
$(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_SPEF): $(TOP_PNR)/final.odb

cts-top: $(TOP_PNR)/cts.odb
route-top: $(TOP_PNR)/routed.odb
final-top: $(TOP_PNR)/final.odb $(TOP_PNR)/final.png
gds-top: $(TOP_PNR)/final.gds

# The lanes' own GDS goes into the top's, and the kit's Activ and GatPoly
# filler then fills the area that no cell covers.
ACTIV_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_ActGatP.lym

$(TOP_PNR)/gds.sha: $(TOP_PNR)/final.def $(LANE_PNR)/final.gds FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< $(LANE_PNR)/final.gds $(LANE_ABSTRACT) flow/gds.py \
		flow/activ_fill.py $(ACTIV_FILLER) $(KIT_LEFS) $(KIT_LAYOUTS)

$(TOP_PNR)/final.gds: $(TOP_PNR)/gds.sha
	$(call stream,$(TOP_PNR)/final.def,$(LANE_ABSTRACT),$(LANE_PNR)/final.gds,$(TOP_PNR)/merged.gds,$(TOP_PNR)/logs/gds.log)
	$(KLAYOUT) -zz -r flow/activ_fill.py -rd filler=$(ACTIV_FILLER) -rd out=$@ \
		-rd summary=$(TOP_PNR)/reports/activ_fill.txt $(TOP_PNR)/merged.gds \
		> $(TOP_PNR)/logs/activ_fill.log 2>&1 || { tail -5 $(TOP_PNR)/logs/activ_fill.log; exit 1; }

$(TOP_PNR)/final.png: $(TOP_PNR)/final.def flow/picture.tcl
	$(call picture,$(TOP_ENV),$<,$@,$(TOP_PNR)/logs/final_picture.log)

picture-top: $(TOP_PNR)/placed.png

$(TOP_PNR)/placed.png: $(TOP_PNR)/placed.def flow/picture.tcl
	$(call picture,$(TOP_ENV),$<,$@,$(TOP_PNR)/logs/picture.log)

check-floorplan-top: $(TOP_PNR)/placed.def
	LANE_VIEWS=$(LANE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level top --settings flow/top.cfg.tcl \
		--limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--abstract $(LANE_ABSTRACT) --floorplan $(TOP_PNR)/2_scan_swap.def --placed $(TOP_PNR)/placed.def

# The pin plan check on a small hand-made layout and bad copies of it
test-floorplan:
	PYTHON=$(PYTHON) tests/floorplan/check_pins.sh
