# Release 1.1 layouts: the patched lane as an ECO on the released lane's
# routed and filled database, and the top timed and merged with its views

ECO_LANE_SYNTH := $(ECO)/$(LANE)/synth/$(LANE).v
ECO_LANE_RTL := $(LANE_RTL:%=$(ECO_SRC)/%)
ECO_LANE_PNR := $(ECO)/$(LANE)/pnr
ECO_LANE_VIEWS := $(ECO)/$(LANE)/views
ECO_TOP_PNR := $(ECO)/$(TOP)/pnr
ECO_LANE_ABSTRACT := $(ECO_LANE_VIEWS)/$(LANE).lef
ECO_LANE_TIMING_VIEWS := $(foreach corner,slow typ fast,$(ECO_LANE_VIEWS)/$(LANE)_$(corner).lib)
ECO_LANE_SPEF := $(foreach corner,slow typ fast,$(ECO_LANE_PNR)/final_$(corner).spef)
ECO_TOP_SPEF := $(foreach corner,slow typ fast,$(ECO_TOP_PNR)/final_$(corner).spef)

.PHONY: eco-synth-lane eco-lane eco-views-lane eco-top eco-layouts

# Synthesis of the patched lane with the release script
eco-synth-lane: $(ECO_LANE_SYNTH)

$(ECO)/$(LANE)/synth/inputs.sha: $(ECO_SRC)/patched $(DONT_USE) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_PARAMETERS)" $(ECO_LANE_RTL) $(DONT_USE) \
		constraints/$(LANE).sdc tools/synth.tcl

$(ECO_LANE_SYNTH): $(ECO)/$(LANE)/synth/inputs.sha
	$(call synthesize,$(LANE),$(@D),constraints/$(LANE).sdc,$(ECO_LANE_RTL),,$(LANE_PARAMETERS),rst_n)

# Settings that reach the flow scripts, with the ECO's folders
eco_env = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(KIT)/sg13g2_sram DONT_USE=$(DONT_USE) \
	LEVEL_CFG=flow/$(2).cfg.tcl NETLIST=$(3) SDC_FILE=constraints/$(1).sdc \
	RESULTS_DIR=$(ECO)/$(1)/pnr REPORTS_DIR=$(ECO)/$(1)/pnr/reports \
	LANE_VIEWS=$(ECO_LANE_VIEWS) VIEWS_DIR=$(ECO)/$(1)/views THREADS=$(THREADS)

ECO_LANE_ENV = $(call eco_env,$(LANE),lane,$(ECO_LANE_SYNTH)) START_DB=$(LANE_PNR)/filled.odb \
	ECO_NETLIST=$(ECO_LANE_SYNTH) NETLIST_CHANGE_HOOK=$(NETLIST_CHANGE_HOOK) PYTHON=$(PYTHON)
ECO_TOP_ENV = $(call eco_env,$(TOP),top,$(TOP_SYNTH))

# Lane: netlist change on the released filled layout, then the release's own
# post-route repair and final stages
$(eval $(call stage,$(ECO_LANE_PNR),filled,flow/netlist_change.tcl,$(ECO_LANE_ENV),$(LANE_PNR)/filled.odb \
	$(ECO_LANE_SYNTH) scripts/eco_target.py $(NETLIST_CHANGE_HOOK) $(LANE_SETTINGS)))
$(eval $(call stage,$(ECO_LANE_PNR),eco,flow/eco.tcl,$(ECO_LANE_ENV),$(ECO_LANE_PNR)/filled.odb $(LANE_SETTINGS)))
$(eval $(call stage,$(ECO_LANE_PNR),final,flow/final.tcl,$(ECO_LANE_ENV),$(ECO_LANE_PNR)/eco.odb $(LANE_SETTINGS)))

$(ECO_LANE_PNR)/final.def $(ECO_LANE_PNR)/final.v $(ECO_LANE_SPEF): $(ECO_LANE_PNR)/final.odb

$(ECO_LANE_PNR)/gds.sha: $(ECO_LANE_PNR)/final.def FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< flow/gds.py $(KIT_LEFS) $(KIT_LAYOUTS)

$(ECO_LANE_PNR)/final.gds: $(ECO_LANE_PNR)/gds.sha
	$(call stream,$(ECO_LANE_PNR)/final.def,,,$@,$(ECO_LANE_PNR)/logs/gds.log)

$(ECO_LANE_PNR)/final.png: $(ECO_LANE_PNR)/final.def flow/picture.tcl
	$(call picture,$(ECO_LANE_ENV),$<,$@,$(ECO_LANE_PNR)/logs/final_picture.log)

# Where the netlist change put its new cells
$(ECO_LANE_PNR)/changes.png: $(ECO_LANE_PNR)/final.def flow/eco_picture.py
	$(KLAYOUT) -zz -r flow/eco_picture.py -rd def_file=$< -rd lefs="$(KIT_LEFS)" \
		-rd changes=$(ECO_LANE_PNR)/reports/change.txt -rd out=$@ > $(ECO_LANE_PNR)/logs/changes_picture.log 2>&1 \
		|| { tail -5 $(ECO_LANE_PNR)/logs/changes_picture.log; exit 1; }

eco-lane: $(ECO_LANE_PNR)/final.gds $(ECO_LANE_PNR)/final.png $(ECO_LANE_PNR)/changes.png

# Lane views for the top
eco-views-lane: $(ECO_LANE_ABSTRACT) $(ECO_LANE_TIMING_VIEWS)

$(ECO_LANE_VIEWS)/abstract.sha: $(ECO_LANE_PNR)/final.odb $(ECO_LANE_SPEF) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) final" $(ECO_LANE_PNR)/final.odb $(ECO_LANE_SPEF) \
		flow/abstract.tcl flow/common.tcl $(LANE_SETTINGS)

$(ECO_LANE_ABSTRACT): $(ECO_LANE_VIEWS)/abstract.sha
	$(ECO_LANE_ENV) VIEW_STAGE=final $(call run_pnr,flow/abstract.tcl,$(ECO_LANE_PNR)/logs/abstract.log)

$(ECO_LANE_VIEWS)/timing.sha: $(ECO_LANE_PNR)/final.odb $(ECO_LANE_SPEF) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) final" $(ECO_LANE_PNR)/final.odb $(ECO_LANE_SPEF) \
		flow/timing_view.tcl flow/common.tcl $(LANE_SETTINGS)

$(ECO_LANE_VIEWS)/$(LANE)_%.lib: $(ECO_LANE_VIEWS)/timing.sha
	$(ECO_LANE_ENV) VIEW_STAGE=final CORNER=$* \
		$(call run_pnr,flow/timing_view.tcl,$(ECO_LANE_PNR)/logs/view_$*.log)

# Top: the released filled database, repaired only if the new lane views
# need it, then extracted and merged with the new lane's GDS
ECO_TOP_SETTINGS := flow/top.cfg.tcl $(DONT_USE) constraints/$(TOP).sdc $(ECO_LANE_ABSTRACT) \
	$(ECO_LANE_TIMING_VIEWS)

$(ECO_TOP_PNR)/filled.odb: $(TOP_PNR)/filled.odb
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call stage,$(ECO_TOP_PNR),eco,flow/eco.tcl,$(ECO_TOP_ENV),$(ECO_TOP_PNR)/filled.odb $(ECO_TOP_SETTINGS)))
$(eval $(call stage,$(ECO_TOP_PNR),final,flow/final.tcl,$(ECO_TOP_ENV),$(ECO_TOP_PNR)/eco.odb $(ECO_TOP_SETTINGS)))

$(ECO_TOP_PNR)/final.def $(ECO_TOP_PNR)/final.v $(ECO_TOP_SPEF): $(ECO_TOP_PNR)/final.odb

$(ECO_TOP_PNR)/gds.sha: $(ECO_TOP_PNR)/final.def $(ECO_LANE_PNR)/final.gds FORCE
	@scripts/stamp.sh $@ "$$($(KLAYOUT) -v)" $< $(ECO_LANE_PNR)/final.gds $(ECO_LANE_ABSTRACT) flow/gds.py \
		flow/activ_fill.py $(ACTIV_FILLER) $(KIT_LEFS) $(KIT_LAYOUTS)

$(ECO_TOP_PNR)/final.gds: $(ECO_TOP_PNR)/gds.sha
	$(call stream,$(ECO_TOP_PNR)/final.def,$(ECO_LANE_ABSTRACT),$(ECO_LANE_PNR)/final.gds,$(ECO_TOP_PNR)/merged.gds,$(ECO_TOP_PNR)/logs/gds.log)
	$(KLAYOUT) -zz -r flow/activ_fill.py -rd filler=$(ACTIV_FILLER) -rd out=$@ \
		-rd summary=$(ECO_TOP_PNR)/reports/activ_fill.txt $(ECO_TOP_PNR)/merged.gds \
		> $(ECO_TOP_PNR)/logs/activ_fill.log 2>&1 || { tail -5 $(ECO_TOP_PNR)/logs/activ_fill.log; exit 1; }

$(ECO_TOP_PNR)/final.png: $(ECO_TOP_PNR)/final.def flow/picture.tcl
	$(call picture,$(ECO_TOP_ENV),$<,$@,$(ECO_TOP_PNR)/logs/final_picture.log)

eco-top: $(ECO_TOP_PNR)/final.gds $(ECO_TOP_PNR)/final.png

eco-layouts: eco-lane eco-views-lane eco-top
