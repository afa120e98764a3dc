# The project's own checks beside sign-off

include tools/checks_tools.mk

CHECKS := $(BUILD)/checks

# Layouts under check. CHECK_STAGE=placed runs the same checks on the placed
# levels, where flat timing and the clock report have no parasitics and fail
# unless ALLOW_NO_PARASITICS=1.
CHECK_STAGE ?= final
LANE_CHECK_NETLIST ?= $(BUILD)/$(LANE)/pnr/$(CHECK_STAGE).v
TOP_CHECK_NETLIST ?= $(BUILD)/$(TOP)/pnr/$(CHECK_STAGE).v
LANE_CHECK_DEF ?= $(BUILD)/$(LANE)/pnr/$(CHECK_STAGE).def
TOP_CHECK_DEF ?= $(BUILD)/$(TOP)/pnr/$(CHECK_STAGE).def
LANE_CHECK_DATABASE ?= $(BUILD)/$(LANE)/pnr/$(CHECK_STAGE).odb
TOP_CHECK_DATABASE ?= $(BUILD)/$(TOP)/pnr/$(CHECK_STAGE).odb
LANE_CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(LANE)/pnr/final_@CORNER@.spef)
TOP_CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(TOP)/pnr/final_@CORNER@.spef)
LANE_CHECK_VIEW ?= $(BUILD)/$(LANE)/views/$(LANE)_@CORNER@.lib
LANE_CHECK_FLOORPLAN ?= $(BUILD)/$(LANE)/pnr/2_scan_swap.def
LANE_CHECK_ABSTRACT ?= $(LANE_ABSTRACT)
CHECK_TOP_RTL ?= $(TOP_RTL)
TOP_CHECK_FLOORPLAN ?= $(BUILD)/$(TOP)/pnr/2_scan_swap.def
at_corner = $(subst @CORNER@,$(1),$(2))
ALLOW_NO_PARASITICS ?= 0

# Kit views: Liberty by corner, cell and memory models for simulation
# Timing reads the layout platform's copy of the cell Liberty, as the flow
# and sign-off do. The kit's own copy is a later revision, about 1% slower.
LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
LIBERTY_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAMS:%=$(KIT)/sg13g2_sram/verilog/%.v) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)

.PHONY: checks scan-chains-lane scan-chains-top scan-shift-lane scan-shift-top control-x reset-start roundtrip bound-bench gate-hold pin-data \
	meetings \
	hold-buffers-lane hold-buffers-top flat-timing clock-report-lane clock-report-top \
	floorplan-final-lane floorplan-final-top global-route-lane global-route-top spares-lane spares-lane-placed spares-top \
	test-spares base-layers test-base-layers

checks: scan-shift-lane scan-shift-top control-x reset-start roundtrip bound-bench gate-hold pin-data meetings hold-buffers-lane \
	hold-buffers-top \
	flat-timing clock-report-lane clock-report-top floorplan-final-lane floorplan-final-top \
	global-route-lane global-route-top spares-lane spares-top

# Scan chains, traced in the netlists and then shifted through
scan-chains-lane: $(LANE_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/$(LANE)
	$(PYTHON) scripts/scan_chains.py --top $(LANE) --netlist $(LANE_CHECK_NETLIST) \
		$(LIBERTY_typ:%=--liberty %) --out $(CHECKS)/$(LANE)/chains.txt

scan-chains-top: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/$(TOP)
	$(PYTHON) scripts/scan_chains.py --top $(TOP) --netlist $(TOP_CHECK_NETLIST) --netlist $(LANE_CHECK_NETLIST) \
		$(LIBERTY_typ:%=--liberty %) --out $(CHECKS)/$(TOP)/chains.txt

scan-shift-lane: scan-chains-lane
	$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(LANE_CHECK_NETLIST) $(CELL_MODELS),\
		+chains=$(CHECKS)/$(LANE)/chains.txt,$(CHECKS)/$(LANE)/scan_shift.log)

scan-shift-top: scan-chains-top
	$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST) \
		$(CELL_MODELS),-DTOP_LEVEL +chains=$(CHECKS)/$(TOP)/chains.txt,$(CHECKS)/$(TOP)/scan_shift.log)

# Four-state run of the top RTL from reset
control-x:
	@mkdir -p $(CHECKS)
	$(call simulate,control_x_tb,tests/control_x/control_x_tb.sv $(CHECK_TOP_RTL) $(CELL_MODELS),,$(CHECKS)/control_x.log)

# Lane reset held from time zero, with no falling edge, on registers that start at 0 as in a
# two-state run. Starting from X would hide a gate that stays shut in reset, because an unknown
# enable gives the registers behind it a clock edge.
LANE_CHECK_RTL ?= $(LANE_RTL)

reset-start:
	@mkdir -p $(CHECKS)
	$(call simulate,lane_reset_start_tb,tests/reset_start/lane_reset_start_tb.sv $(LANE_CHECK_RTL) $(CELL_MODELS),\
		$(SIM_ZERO_START),$(CHECKS)/reset_start.log)
	@tail -n 1 $(CHECKS)/reset_start.log | grep -qx "RESET START PASS" || { echo "reset-start: no RESET START PASS"; exit 1; }

# Scalar round trip of lane 0 on the RTL
roundtrip:
	@mkdir -p $(CHECKS)
	$(call simulate,roundtrip_tb,tests/roundtrip/roundtrip_tb.sv $(CHECK_TOP_RTL) $(CELL_MODELS),\
		$(if $(filter MACS_PER_LANE=4,$(LANE_PARAMETERS)),-DFOUR_MACS),$(CHECKS)/roundtrip.log)

# Sign-off's bench runs on the RTL, with the assertions bound into each lane's scalar port, output
# unit, weight store and vector unit.
# Sign-off refuses a bind into the design and simulates its mutants flat, so these runs are ours.
BOUND_CHECKS := tb/output_unit_bind.sv tb/control_copy_bind.sv tb/weight_read_bind.sv tb/scalar_port_bind.sv
BOUND_LANES := u_lane0 u_lane1 u_lane2 u_lane3
bench_entry = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(item.replace(" ", ",") for item in json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1) $(2))
BENCH_FILES := $(call bench_entry,designs/$(TOP).json,files)
BENCH_RUNS := $(call bench_entry,designs/$(TOP).json,plusargs)
bench_run = $(word $(1),$(BENCH_RUNS))

# Every lane must meet the weight-store and scalar port checks with something to check, over the runs together.
bound-bench: $(addprefix bound-bench-,$(shell seq $(words $(BENCH_RUNS))))
	@for lane in $(BOUND_LANES); do \
		reads=$$(cat $(CHECKS)/bench/run*.log | awk -v scope="$(TOP)_tb.dut.$$lane.u_weight_store.u_sram.u_weight_read_check" \
			'/^weight read check:/ && $$NF == scope {n += $$4} END {print n + 0}'); \
		loads=$$(cat $(CHECKS)/bench/run*.log | awk -v scope="$(TOP)_tb.dut.$$lane.u_vector_unit.u_weight_load_check" \
			'/^weight load check:/ && $$NF == scope {n += $$4} END {print n + 0}'); \
		requests=$$(cat $(CHECKS)/bench/run*.log | awk -v scope="$(TOP)_tb.dut.$$lane.u_scalar_port_check" \
			'/^scalar port check:/ && $$NF == scope {n += $$4} END {print n + 0}'); \
		echo "$$lane: $$reads weight-store reads, $$loads start weights and $$requests scalar requests checked"; \
		[ "$$reads" -gt 0 ] && [ "$$loads" -gt 0 ] || { echo "$$lane: weight-store checks met nothing to check"; exit 1; }; \
		[ "$$requests" -gt 0 ] || { echo "$$lane: scalar port check met no request"; exit 1; }; \
	done

bound-bench-%:
	@mkdir -p $(CHECKS)/bench
	$(call simulate,$(TOP)_tb,$(TOP_RTL) $(CELL_MODELS) $(BOUND_CHECKS) $(BENCH_FILES),\
		$(subst $(comma), ,$(call bench_run,$*)),$(CHECKS)/bench/run$*.log)
	@for lane in $(BOUND_LANES); do \
		grep -qx "bound $(TOP)_tb.dut.$$lane.u_output_unit.u_credit_check" $(CHECKS)/bench/run$*.log || \
		{ echo "$(call bench_run,$*): no credit check in $$lane"; exit 1; }; \
		grep -qx "bound $(TOP)_tb.dut.$$lane.u_weight_store.u_sram.u_weight_read_check" $(CHECKS)/bench/run$*.log || \
		{ echo "$(call bench_run,$*): no weight read check in $$lane"; exit 1; }; \
		grep -qx "bound $(TOP)_tb.dut.$$lane.u_vector_unit.u_weight_load_check" $(CHECKS)/bench/run$*.log || \
		{ echo "$(call bench_run,$*): no weight load check in $$lane"; exit 1; }; \
		grep -qx "bound $(TOP)_tb.dut.$$lane.u_scalar_port_check" $(CHECKS)/bench/run$*.log || \
		{ echo "$(call bench_run,$*): no scalar port check in $$lane"; exit 1; }; \
	done
	@grep -qx "bound $(TOP)_tb.dut.u_control_copy_check" $(CHECKS)/bench/run$*.log || \
		{ echo "$(call bench_run,$*): no control copy check"; exit 1; }
	@grep -v "^control copy check:\|^weight read check:\|^weight load check:\|^gate hold check:\|^scalar port check:" $(CHECKS)/bench/run$*.log | \
		tail -n 1 | grep -qx "BENCH PASS" || \
		{ echo "$(call bench_run,$*): no BENCH PASS"; exit 1; }
	@echo "$(call bench_run,$*): BENCH PASS with the bound checks, $$(grep -o "[0-9]* gate starts checked" $(CHECKS)/bench/run$*.log), $$(awk '/^weight read check:/ {n += $$4} END {print n + 0}' $(CHECKS)/bench/run$*.log) weight-store reads checked"

# The clock-gate enables of release 3.1 as hold checks on the 3.0 RTL, which has no such gates.
# The 3.1 RTL holds them by construction, so only the older copy can show an enable missing a term.
GATE_HOLD_COMMIT := 2593d92
GATE_HOLD_COPY := $(BUILD)/gate_hold/$(GATE_HOLD_COMMIT)

$(GATE_HOLD_COPY)/designs/$(TOP).json:
	rm -rf $(GATE_HOLD_COPY)
	mkdir -p $(GATE_HOLD_COPY)
	git archive $(GATE_HOLD_COMMIT) rtl designs | tar -x -C $(GATE_HOLD_COPY)

# The copy's file list is read when this recipe starts, after the copy is made.
gate-hold: $(GATE_HOLD_COPY)/designs/$(TOP).json
	$(MAKE) bound-bench CHECKS=$(GATE_HOLD_COPY)/checks BOUND_CHECKS="$(BOUND_CHECKS) tb/gate_hold_bind.sv" \
		TOP_RTL="$(addprefix $(GATE_HOLD_COPY)/,$(call design_files,$(GATE_HOLD_COPY)/designs/$(TOP).json))"
	cat $(GATE_HOLD_COPY)/checks/bench/run*.log | awk -v scopes=25 -f scripts/gate_hold_summary.awk

# Shadow lanes whose data pins are unknown while their valid is low must match the lanes in every bench run.
# The simulator refuses a bind below a bound instance, so these runs take no other bound checks.
# PIN_DATA_OPTIONS=+pin_data=random gives random values in place of X.
PIN_DATA_OPTIONS ?=

pin-data: $(addprefix pin-data-,$(shell seq $(words $(BENCH_RUNS))))
	@for lane in 0 1 2 3; do \
		compared=$$(cat $(CHECKS)/pin_data/run*.log | awk -v scope="$(TOP)_tb.dut.u_pin_data_shadow.shadow[$$lane]" \
			'/^pin data check:/ && $$NF == scope {n += $$4} END {print n + 0}'); \
		echo "lane $$lane: $$compared cycles compared with its data pins unknown while invalid"; \
		[ "$$compared" -gt 0 ] || { echo "lane $$lane: pin data check met nothing to check"; exit 1; }; \
	done

pin-data-%:
	@mkdir -p $(CHECKS)/pin_data
	$(call simulate,$(TOP)_tb,$(TOP_RTL) $(CELL_MODELS) tb/pin_data_bind.sv $(BENCH_FILES),\
		$(subst $(comma), ,$(call bench_run,$*)) $(PIN_DATA_OPTIONS),$(CHECKS)/pin_data/run$*.log)
	@grep -qx "bound $(TOP)_tb.dut.u_pin_data_shadow" $(CHECKS)/pin_data/run$*.log || \
		{ echo "$(call bench_run,$*): no pin data check"; exit 1; }
	@grep -v "^pin data check:" $(CHECKS)/pin_data/run$*.log | tail -n 1 | grep -qx "BENCH PASS" || \
		{ echo "$(call bench_run,$*): no BENCH PASS"; exit 1; }

# Same-cycle register meetings, asserted inside the register file
meetings:
	@mkdir -p $(CHECKS)
	$(call simulate,wragby_gsc_tb,$(BENCH_FILES) tests/meetings/reg_file_meetings.sv $(TOP_RTL) $(CELL_MODELS),\
		+test=regmap,$(CHECKS)/meetings.log)

# Hold buffers against cell area, by the names that hold repair gives them
hold-buffers-lane: $(LANE_CHECK_DEF)
	$(PYTHON) scripts/hold_buffers.py --level $(LANE) --def $< $(CHECK_LEFS:%=--lef %) \
		$(LIBERTY_typ:%=--liberty %)

hold-buffers-top: $(TOP_CHECK_DEF) $(LANE_CHECK_ABSTRACT)
	$(PYTHON) scripts/hold_buffers.py --level $(TOP) --def $< $(CHECK_LEFS:%=--lef %) --lef $(LANE_CHECK_ABSTRACT) \
		$(LIBERTY_typ:%=--liberty %)

# Flat timing of the top with its lanes, a session for each mode and corner
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
SDC_func := constraints/$(TOP).sdc
SDC_shift := constraints/$(TOP)_shift.sdc
run_mode = $(word 1,$(subst -, ,$*))
run_corner = $(word 2,$(subst -, ,$*))

flat-timing: $(FLAT_RUNS:%=flat-timing-%)

flat-timing-%: $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/flat
	TOP=$(TOP) LANE_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3" TOP_NETLIST=$(TOP_CHECK_NETLIST) \
	LANE_NETLIST=$(LANE_CHECK_NETLIST) TOP_SPEF=$(call at_corner,$(run_corner),$(TOP_CHECK_SPEF)) \
	LANE_SPEF=$(call at_corner,$(run_corner),$(LANE_CHECK_SPEF)) LIBERTY="$(LIBERTY_$(run_corner))" \
	SDC_FILE=$(SDC_$(run_mode)) MODE=$(run_mode) CORNER=$(run_corner) REPORT=$(CHECKS)/flat/$*.rpt \
	ALLOW_NO_PARASITICS=$(ALLOW_NO_PARASITICS) \
	$(call run_pnr,scripts/flat_timing.tcl,$(CHECKS)/flat/$*.log)

# Clock skew and insertion delay of each level, slow and fast
CLOCK_CORNERS := slow fast

clock-report-lane: $(CLOCK_CORNERS:%=clock-report-lane-%)
clock-report-top: $(CLOCK_CORNERS:%=clock-report-top-%)

clock-report-lane-%: $(LANE_CHECK_DATABASE)
	@mkdir -p $(CHECKS)/$(LANE)
	LEVEL=$(LANE) DATABASE=$(LANE_CHECK_DATABASE) LIBERTY="$(LIBERTY_$*)" SDC_FILE=constraints/$(LANE).sdc \
	SPEF=$(call at_corner,$*,$(LANE_CHECK_SPEF)) CORNER=$* ALLOW_NO_PARASITICS=$(ALLOW_NO_PARASITICS) \
	$(call run_pnr,scripts/clock_report.tcl,$(CHECKS)/$(LANE)/clock_$*.log)

clock-report-top-%: $(TOP_CHECK_DATABASE)
	@mkdir -p $(CHECKS)/$(TOP)
	LEVEL=$(TOP) DATABASE=$(TOP_CHECK_DATABASE) LIBERTY="$(LIBERTY_$*) $(call at_corner,$*,$(LANE_CHECK_VIEW))" \
	SDC_FILE=constraints/$(TOP).sdc SPEF=$(call at_corner,$*,$(TOP_CHECK_SPEF)) CORNER=$* \
	ALLOW_NO_PARASITICS=$(ALLOW_NO_PARASITICS) \
	$(call run_pnr,scripts/clock_report.tcl,$(CHECKS)/$(TOP)/clock_$*.log)

# Utilization and lane channels of the routed levels
floorplan-final-lane: $(LANE_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --level lane --settings flow/lane.cfg.tcl \
		--limits signoff/$(LANE).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--floorplan $(LANE_CHECK_FLOORPLAN) --placed $(LANE_CHECK_DEF)

floorplan-final-top: $(TOP_CHECK_DEF) $(LANE_ABSTRACT)
	LANE_VIEWS=$(LANE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level top --settings flow/top.cfg.tcl \
		--limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR) --srams $(KIT)/sg13g2_sram/lef \
		--abstract $(LANE_ABSTRACT) --floorplan $(TOP_CHECK_FLOORPLAN) --placed $(TOP_CHECK_DEF)

# Global-route overflow of each level's routing stage: the first global
# route must have no gcell edge over capacity.
global-route-lane: $(BUILD)/$(LANE)/pnr/routed.odb
	@mkdir -p $(CHECKS)/$(LANE)
	$(PYTHON) scripts/route_overflow.py $(BUILD)/$(LANE)/pnr/logs/routed.log --level $(LANE) \
		--out $(CHECKS)/$(LANE)/global_route.txt

global-route-top: $(BUILD)/$(TOP)/pnr/routed.odb
	@mkdir -p $(CHECKS)/$(TOP)
	$(PYTHON) scripts/route_overflow.py $(BUILD)/$(TOP)/pnr/logs/routed.log --level $(TOP) \
		--out $(CHECKS)/$(TOP)/global_route.txt

# Spare islands: mix and count against the settings and the placement
# stage's report, tie fanout, reach, state and the hand-off table
SPARE_REACH_UM := 150
spare_report = $(BUILD)/$(1)/pnr/reports/spares.txt
spares = $(PYTHON) scripts/spares.py $(1) $(2:%=--lef %) --reach $(SPARE_REACH_UM) --state \
	--config flow/$(4).cfg.tcl --placement-report $(call spare_report,$(3)) \
	--table $(CHECKS)/$(3)/spares$(5).csv --out $(CHECKS)/$(3)/spares$(5).txt

spares-lane: $(LANE_CHECK_DEF)
	@mkdir -p $(CHECKS)/$(LANE)
	$(call spares,$(LANE_CHECK_DEF),$(STDCELL_LEF) $(SRAM_LEFS),$(LANE),lane)

# The same on the lane's placed layout, where it costs seconds, so that CI
# sees the reach of the sited islands
spares-lane-placed: $(LANE_PLACED_DEF)
	@mkdir -p $(CHECKS)/$(LANE)
	$(call spares,$(LANE_PLACED_DEF),$(STDCELL_LEF) $(SRAM_LEFS),$(LANE),lane,_placed)

spares-top: $(TOP_CHECK_DEF) $(LANE_ABSTRACT)
	@mkdir -p $(CHECKS)/$(TOP)
	$(call spares,$(TOP_CHECK_DEF),$(STDCELL_LEF) $(LANE_ABSTRACT),$(TOP),top)

# The spare check and the scan chain check on bad copies of the lane
test-spares: $(LANE_CHECK_DEF) $(LANE_CHECK_NETLIST)
	PYTHON=$(PYTHON) tests/spares/bad_copies.sh $(LANE_CHECK_DEF) $(LANE_CHECK_NETLIST) $(CHECKS)/test_spares \
		"$(STDCELL_LEF) $(SRAM_LEFS)" "$(LIBERTY_typ)" flow/lane.cfg.tcl $(call spare_report,$(LANE))
# Base layers of a metal-only ECO against its base release layout: every GDS
# layer that is not metal or via must XOR empty, the DEF's instances must
# keep their masters, places and orientations, and its pins their places and
# layers. Metal, via and net changes are listed. Given the ECO stage's report
# as TOUCHED_NETS, a net that it does not name must keep its wires and
# connections. Both copies of the layer map are read, and must agree.
# make base-layers BASE_DEF=... BASE_GDS=... ECO_DEF=... ECO_GDS=... [TOUCHED_NETS=...]
BASE_LAYERS_REPORT ?= $(CHECKS)/base_layers.txt
TOUCHED_NETS ?=
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

base-layers:
	$(foreach name,BASE_DEF BASE_GDS ECO_DEF ECO_GDS,$(if $($(name)),,$(error base-layers needs $(name))))
	@mkdir -p $(dir $(BASE_LAYERS_REPORT))
	rm -f $(BASE_LAYERS_REPORT)
	$(PYTHON) scripts/base_layers.py --base-def $(BASE_DEF) --base-gds $(BASE_GDS) \
		--eco-def $(ECO_DEF) --eco-gds $(ECO_GDS) --map $(PLATFORM_DIR)/sg13g2.map --map $(KIT_LAYER_MAP) \
		--layer-names $(PLATFORM_DIR)/sg13g2.lyp $(if $(TOUCHED_NETS),--touched-nets $(TOUCHED_NETS)) \
		--threads $(THREADS) --out $(BASE_LAYERS_REPORT)

# The base-layer check on a small layout of kit cells and on copies with one change each
test-base-layers:
	PYTHON=$(PYTHON) KLAYOUT=$(KLAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) \
		tests/base_layers/run_tests.sh
