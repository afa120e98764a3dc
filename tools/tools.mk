# Tool commands and the rules that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Router, for flow/pnr.mk: $(call run_pnr,SCRIPT,LOG)
PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
run_pnr = $(PNR) -log $(2) $(1)

# Synthesis: $(call synthesize,DESIGN,FOLDER,SDC,RTL,BLACKBOXES,PARAMETERS,RESETS[,KEEP_HIERARCHY[,DRAWS]])
# DRAWS builds the netlist from so many seeds and keeps the best by gatesyn's estimate.
define synthesize
	rm -rf $(2)/stages $(2)/reports
	mkdir -p $(2)/reports
	DESIGN=$(1) SYNTH_DIR=$(2) SDC_FILE=$(3) RTL_FILES="$(4)" BLACKBOXES="$(5)" PARAMETERS="$(6)" \
	RESETS="$(7)" KEEP_HIERARCHY="$(8)" DRAWS="$(9)" THREADS=$(THREADS) STDCELL_LIB=$(STDCELL_LIB) MACRO_LIBS="$(SRAM_SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(SRAM_LEFS)" DONT_USE=$(DONT_USE) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(2)/synth.log || true
endef

comma := ,
yaml_list = $(subst $() $(),$(comma) ,$(strip $(1)))

# Equivalence of the lane's last flow netlist with its RTL
# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real
# folder with the reference, netlist and hints one level below. Scan outputs are taken off both sides.
EQCHECK_LANE_DIR = $(BUILD)/$(LANE)/eqcheck
EQUIVALENCE_LANE := $(EQCHECK_LANE_DIR)/pass

$(EQCHECK_LANE_DIR)/inputs.sha: $(LANE_PLACED_NETLIST) $(LANE_SYNTH) FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LANE_PARAMETERS)" $(LANE_RTL) $(LANE_PLACED_NETLIST) \
		tools/eqcheck_lane.yaml

$(EQCHECK_LANE_DIR)/pass: $(EQCHECK_LANE_DIR)/inputs.sha
	rm -rf $(EQCHECK_LANE_DIR)/ref $(EQCHECK_LANE_DIR)/net $(EQCHECK_LANE_DIR)/hints $@
	mkdir -p $(EQCHECK_LANE_DIR)/ref
	$(GATESYN) ref --top $(LANE) --lib $(STDCELL_LIB) $(SRAM_SLOW_LIBS:%=--lib %) \
		$(LANE_PARAMETERS:%=-G %) --remove-port scan_out \
		-o $(EQCHECK_LANE_DIR)/ref/$(LANE).v $(LANE_RTL) > $(EQCHECK_LANE_DIR)/ref.log 2>&1
	$(PYTHON) scripts/drop_outputs.py $(LANE_PLACED_NETLIST) $(EQCHECK_LANE_DIR)/net/$(LANE).v \
		--top $(LANE) --port scan_out
	cp -r $(BUILD)/$(LANE)/synth/stages $(EQCHECK_LANE_DIR)/hints
	sed -e 's|@LIBERTY@|$(call yaml_list,$(STDCELL_LIB) $(SRAM_SLOW_LIBS))|' -e 's|@THREADS@|$(THREADS)|' \
		tools/eqcheck_lane.yaml > $(EQCHECK_LANE_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_LANE_DIR)) && $(EQCHECK) --config job.yaml
	touch $@
