DESIGN := gfpt_demap
DESIGN_JSON ?= design.json
BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk
include tools/equiv.mk
include tools/latency_sim.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/settings.tcl flow/libs.tcl tools/flow.mk
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
LOG_DIR := $(BUILD)/logs
PYTHON_EXE ?= python3
TIMING_CORNERS := slow typical fast
CORNER_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),$(FINAL_DIR)/timing_$(mode)_$(corner).rpt))

.PHONY: all synth floorplan place cts route final gds views signoff pins picture versions FORCE
.PHONY: ci test bench-r11-fails bench-r12-fails shift-hold-trace model-check function early floorplan-check four-state latency tools-check scan-shift clock-report skew-schedule pin-table layout-check slvt-share route-check timing-check view-check drop-in-check
.DELETE_ON_ERROR:

all: final

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOORPLAN_DIR)/2_3_scan_swap.odb
place: $(PLACE_DIR)/3_3_detail_place.odb $(PLACE_DIR)/place.png

cts: $(CTS_DIR)/4_2_shift_balance.odb
route: $(ROUTE_DIR)/5_8_eco_shift_fast.odb
final: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(CORNER_TIMING_REPORTS) $(FINAL_DIR)/route.png $(FINAL_DIR)/floorplan.png views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
views: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib $(FINAL_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/$(DESIGN)_$(mode).sdc)
gds: $(FINAL_DIR)/$(DESIGN).gds

versions:
	@$(TOOL_VERSIONS)

# installed commands that the project needs
tools-check:
	@for tool in $(TOOL_COMMANDS) signoff openroad yosys verilator klayout git; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# content stamps
# a stage reruns when the hash of its inputs changes, never for a date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk)

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(LOG_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call synth_run,$(SYNTH_DIR)/files.f,constraints/func.sdc,$(SYNTH_DIR)) > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	@awk '/ cells$$/ && !total { total = $$1 } /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	  END { printf "synthesis: %d cells, %.1f%% SLVT\n", total, 100 * slvt / total }' $(SYNTH_DIR)/counts.txt

# pin order, committed and generated from the top's ports
$(BUILD)/pins.sha: FORCE
	$(call stamp,rtl/gfpt_demap.sv rtl/gfpt_pkg.sv flow/pins.py)

flow/pin_order.txt: $(BUILD)/pins.sha
	python3 flow/pins.py --top rtl/gfpt_demap.sv --package rtl/gfpt_pkg.sv --output $@

pins: flow/pin_order.txt

# pin table of the integration notes, generated from the pin order
# (python3 flow/integration_pins.py --update doc/integration.rst rewrites it)
pin-table:
	@mkdir -p $(BUILD)
	python3 flow/integration_pins.py --pins flow/pin_order.txt --check doc/integration.rst
	@# the check must fail on a copy whose table lists the slot data pins in reverse
	@sed 's/slot_data\[127:0\]/slot_data[0:127]/' doc/integration.rst > $(BUILD)/integration_bad.rst
	@if python3 flow/integration_pins.py --pins flow/pin_order.txt --check $(BUILD)/integration_bad.rst > $(BUILD)/pin_table_bad.log 2>&1; then \
	  echo "pin table check passed a table with the slot data pins reversed" >&2; exit 1; fi
	@grep "^[-+]west .*slot_data" $(BUILD)/pin_table_bad.log
	@echo "pin table check fails on a copy with the slot data pins reversed, as it must"

# floorplan, power grid, scan flops
$(FLOORPLAN_DIR)/2_1.sha: $(SYNTH_DIR)/$(DESIGN).v flow/pin_order.txt FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v flow/pin_order.txt flow/floorplan.tcl flow/floorplan.py constraints/func.sdc $(FLOW_COMMON))

$(FLOORPLAN_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DIR)/2_1.sha
	$(call layout_run,flow/floorplan.tcl) > $(LOG_DIR)/2_1_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1)
	@grep "^floorplan:" $(LOG_DIR)/2_1_floorplan.log

$(FLOORPLAN_DIR)/2_2.sha: $(FLOORPLAN_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(FLOORPLAN_DIR)/2_2_pdn.odb: $(FLOORPLAN_DIR)/2_2.sha
	$(call layout_run,flow/pdn.tcl) > $(LOG_DIR)/2_2_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/2_2_pdn.log; exit 1)

$(FLOORPLAN_DIR)/2_3.sha: $(FLOORPLAN_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOORPLAN_DIR)/2_3_scan_swap.odb: $(FLOORPLAN_DIR)/2_3.sha
	$(call layout_run,flow/scan_swap.tcl) > $(LOG_DIR)/2_3_scan_swap.log 2>&1 || (tail -20 $(LOG_DIR)/2_3_scan_swap.log; exit 1)
	@grep "^scan swap:" $(LOG_DIR)/2_3_scan_swap.log

# placement
$(PLACE_DIR)/3_1.sha: $(FLOORPLAN_DIR)/2_3_scan_swap.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/2_3_scan_swap.odb flow/global_place.tcl constraints/func.sdc $(FLOW_COMMON))

$(PLACE_DIR)/3_1_global_place.odb: $(PLACE_DIR)/3_1.sha
	$(call layout_run,flow/global_place.tcl) > $(LOG_DIR)/3_1_global_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_1_global_place.log; exit 1)

$(PLACE_DIR)/3_2.sha: $(PLACE_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(PLACE_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))

$(PLACE_DIR)/3_2_scan_stitch.odb: $(PLACE_DIR)/3_2.sha
	$(call layout_run,flow/scan_stitch.tcl) > $(LOG_DIR)/3_2_scan_stitch.log 2>&1 || (tail -20 $(LOG_DIR)/3_2_scan_stitch.log; exit 1)
	@grep -c "^scan stitch: chain" $(LOG_DIR)/3_2_scan_stitch.log

$(PLACE_DIR)/3_3.sha: $(PLACE_DIR)/3_2_scan_stitch.odb FORCE
	$(call stamp,$(PLACE_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl flow/spare_cells.tcl constraints/func.sdc $(FLOW_COMMON))

$(PLACE_DIR)/3_3_detail_place.odb: $(PLACE_DIR)/3_3.sha
	$(call layout_run,flow/detail_place.tcl) > $(LOG_DIR)/3_3_detail_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_3_detail_place.log; exit 1)
	@grep "^spare cells:" $(LOG_DIR)/3_3_detail_place.log
	@grep -A1 "^== report_wns\|^== report_tns" $(PLACE_DIR)/timing.rpt | grep -v "^=="

# picture of the placed layout
$(PLACE_DIR)/place.png: $(PLACE_DIR)/3_3_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/3_3_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/3_4_picture.log 2>&1 || (tail -5 $(LOG_DIR)/3_4_picture.log; exit 1)

# clock tree, skew schedule and repair at both corners
$(CTS_DIR)/4_1.sha: $(PLACE_DIR)/3_3_detail_place.odb FORCE
	$(call stamp,$(PLACE_DIR)/3_3_detail_place.odb flow/cts.tcl flow/libs_corners.tcl constraints/func.sdc $(FLOW_COMMON))

$(CTS_DIR)/4_1_cts.odb: $(CTS_DIR)/4_1.sha
	$(call layout_run,flow/cts.tcl) > $(LOG_DIR)/4_1_cts.log 2>&1 || (tail -20 $(LOG_DIR)/4_1_cts.log; exit 1)
	@grep "^cts:" $(LOG_DIR)/4_1_cts.log
	@grep -A1 "^== report_wns\|^== report_tns\|^== report_worst_slack" $(CTS_DIR)/timing.rpt | grep -v "^==\|^--"

# scan clock held back at the muxes of the shorter trees
$(CTS_DIR)/4_2.sha: $(CTS_DIR)/4_1_cts.odb FORCE
	$(call stamp,$(CTS_DIR)/4_1_cts.odb flow/shift_balance.tcl flow/libs_corners.tcl constraints/shift.sdc $(FLOW_COMMON))

$(CTS_DIR)/4_2_shift_balance.odb: $(CTS_DIR)/4_2.sha
	$(call layout_run,flow/shift_balance.tcl) > $(LOG_DIR)/4_2_shift_balance.log 2>&1 || (tail -20 $(LOG_DIR)/4_2_shift_balance.log; exit 1)
	@grep "^shift balance:" $(LOG_DIR)/4_2_shift_balance.log

# global route, repair on routed estimates, antennas
$(ROUTE_DIR)/5_1.sha: $(CTS_DIR)/4_2_shift_balance.odb FORCE
	$(call stamp,$(CTS_DIR)/4_2_shift_balance.odb flow/global_route.tcl flow/libs_corners.tcl constraints/func.sdc $(FLOW_COMMON))

$(ROUTE_DIR)/5_1_global_route.odb: $(ROUTE_DIR)/5_1.sha
	$(call layout_run,flow/global_route.tcl) > $(LOG_DIR)/5_1_global_route.log 2>&1 || (tail -20 $(LOG_DIR)/5_1_global_route.log; exit 1)
	@grep -A1 "^== report_wns\|^== report_tns\|^== report_worst_slack" $(ROUTE_DIR)/global_route_timing.rpt | grep -v "^==\|^--"

# detailed route and fill
$(ROUTE_DIR)/5_2.sha: $(ROUTE_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON))

$(ROUTE_DIR)/5_2_route.odb: $(ROUTE_DIR)/5_2.sha
	$(call layout_run,flow/detail_route.tcl) > $(LOG_DIR)/5_2_detail_route.log 2>&1 || (tail -20 $(LOG_DIR)/5_2_detail_route.log; exit 1)

# hold and setup repair on extracted wires, as an ECO on the routed design
$(ROUTE_DIR)/5_3.sha: $(ROUTE_DIR)/5_2_route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/5_2_route.odb flow/eco.tcl flow/libs_corners.tcl constraints/func.sdc $(FLOW_COMMON))

$(ROUTE_DIR)/5_3_eco.odb: $(ROUTE_DIR)/5_3.sha
	ECO_MODE=func $(call layout_run,flow/eco.tcl) > $(LOG_DIR)/5_3_eco.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_eco.log; exit 1)
	@grep "^eco:" $(LOG_DIR)/5_3_eco.log

# hold repair of the shift mode on extracted wires, as a second ECO
$(ROUTE_DIR)/5_4.sha: $(ROUTE_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(ROUTE_DIR)/5_3_eco.odb flow/eco.tcl flow/libs_corners.tcl constraints/shift.sdc $(FLOW_COMMON))

$(ROUTE_DIR)/5_4_eco_shift.odb: $(ROUTE_DIR)/5_4.sha
	ECO_MODE=shift $(call layout_run,flow/eco.tcl) > $(LOG_DIR)/5_4_eco_shift.log 2>&1 || (tail -20 $(LOG_DIR)/5_4_eco_shift.log; exit 1)
	@grep "^eco:" $(LOG_DIR)/5_4_eco_shift.log

# ECO of one mode at one corner in each session, as a one-corner timing run reads the port budgets:
# the functional mode's setup and the clock mux selects' slew at SS, then hold in each mode and corner
# stage, source, mode, corner
define eco_corner_stage
$$(ROUTE_DIR)/$(1).sha: $$(ROUTE_DIR)/$(2).odb FORCE
	$$(call stamp,$$(ROUTE_DIR)/$(2).odb flow/eco_corner.tcl flow/corner_libs.tcl constraints/$(3).sdc $$(FLOW_COMMON))

$$(ROUTE_DIR)/$(1).odb: $$(ROUTE_DIR)/$(1).sha
	ECO_MODE=$(3) ECO_CORNER=$(4) ECO_SOURCE=$(2) ECO_TARGET=$(1) $$(call layout_run,flow/eco_corner.tcl) > $$(LOG_DIR)/$(1).log 2>&1 || (tail -20 $$(LOG_DIR)/$(1).log; exit 1)
	@grep "^eco:" $$(LOG_DIR)/$(1).log
endef
$(eval $(call eco_corner_stage,5_5_eco_func_slow,5_4_eco_shift,func,slow))
$(eval $(call eco_corner_stage,5_6_eco_func_fast,5_5_eco_func_slow,func,fast))
$(eval $(call eco_corner_stage,5_7_eco_shift_slow,5_6_eco_func_fast,shift,slow))
$(eval $(call eco_corner_stage,5_8_eco_shift_fast,5_7_eco_shift_slow,shift,fast))
ROUTED := $(ROUTE_DIR)/5_8_eco_shift_fast

# extracted timing and the hand-off views
$(FINAL_DIR)/6.sha: $(ROUTED).odb FORCE
	$(call stamp,$(ROUTED).odb flow/final.tcl constraints/func.sdc $(FLOW_COMMON))

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef &: $(FINAL_DIR)/6.sha
	FINAL_SOURCE=$(ROUTED).odb $(call layout_run,flow/final.tcl) > $(LOG_DIR)/6_final.log 2>&1 || (tail -20 $(LOG_DIR)/6_final.log; exit 1)
	@grep -A1 "^== report_wns\|^== report_tns\|^== report_worst_slack" $(FINAL_DIR)/timing.rpt | grep -v "^==\|^--"

# extracted timing of each mode at each corner, one session each
$(FINAL_DIR)/timing_func_%.rpt $(FINAL_DIR)/timing_shift_%.rpt: TIMING_RUN = $(patsubst timing_%.rpt,%,$(@F))
$(FINAL_DIR)/timing_func_%.rpt: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN)_%.spef flow/corner_timing.tcl flow/corner_libs.tcl constraints/func.sdc
	TIMING_RUN=$(TIMING_RUN) $(call layout_run,flow/corner_timing.tcl) > $(LOG_DIR)/6_timing_$(TIMING_RUN).log 2>&1 || (tail -20 $(LOG_DIR)/6_timing_$(TIMING_RUN).log; exit 1)
	@grep -A1 "^== report_worst_slack" $@ | grep -v "^==\|^--" | sed 's/^/$(TIMING_RUN): /'
$(FINAL_DIR)/timing_shift_%.rpt: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN)_%.spef flow/corner_timing.tcl flow/corner_libs.tcl constraints/shift.sdc
	TIMING_RUN=$(TIMING_RUN) $(call layout_run,flow/corner_timing.tcl) > $(LOG_DIR)/6_timing_$(TIMING_RUN).log 2>&1 || (tail -20 $(LOG_DIR)/6_timing_$(TIMING_RUN).log; exit 1)
	@grep -A1 "^== report_worst_slack" $@ | grep -v "^==\|^--" | sed 's/^/$(TIMING_RUN): /'

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def flow/gds.py
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$@ -r flow/gds.py > $(LOG_DIR)/6_gds.log 2>&1 || (tail -20 $(LOG_DIR)/6_gds.log; exit 1)
	@grep "^gds:" $(LOG_DIR)/6_gds.log

# abstract; the final stage writes one of its own ahead of its SPEF, which this one replaces
$(FINAL_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/abstract.tcl flow/settings.tcl
	$(call layout_run,flow/abstract.tcl) > $(LOG_DIR)/6_abstract.log 2>&1 || (tail -20 $(LOG_DIR)/6_abstract.log; exit 1)
	@grep "^abstract:" $(LOG_DIR)/6_abstract.log

# the kit's extraction rules have a single corner, so each corner's file is the same extraction
$(FINAL_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).spef
	sed '1a // the extraction rules of the kit have one corner: the slow, typical and fast files hold the same extraction' $< > $@

# port timing models: the tool's model and the block's own timing over a grid, one session a corner,
# then every table of the model from that grid
MODEL_INPUTS := flow/timing_model.tcl flow/port_timing.tcl flow/corner_libs.tcl flow/settings.tcl constraints/func.sdc constraints/scan_chains.tcl
$(FINAL_DIR)/model/grid_%.txt $(FINAL_DIR)/model/$(DESIGN)_%.lib: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN)_%.spef $(MODEL_INPUTS)
	MODEL_CORNER=$* $(call layout_run,flow/timing_model.tcl) > $(LOG_DIR)/6_model_$*.log 2>&1 || (tail -20 $(LOG_DIR)/6_model_$*.log; exit 1)
	@grep "^timing model:" $(LOG_DIR)/6_model_$*.log

$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINAL_DIR)/model/grid_%.txt $(FINAL_DIR)/model/$(DESIGN)_%.lib flow/port_model.py constraints/func.sdc constraints/shift.sdc
	python3 flow/port_model.py --model $(FINAL_DIR)/model/$(DESIGN)_$*.lib --grid $(FINAL_DIR)/model/grid_$*.txt \
	  --constraints constraints/func.sdc --constraints constraints/shift.sdc --output $@ \
	  --note "every table is the routed block's own timing at this corner in the functional mode, derates included; the reset inputs' setup leaves out the clock latency, as their bound does"

# constraints of each mode as the final database reads them
$(FINAL_DIR)/$(DESIGN)_%.sdc: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/mode_sdc.tcl flow/libs_corners.tcl constraints/%.sdc constraints/scan_chains.tcl
	VIEW_MODE=$* $(call layout_run,flow/mode_sdc.tcl) > $(LOG_DIR)/6_sdc_$*.log 2>&1 || (tail -20 $(LOG_DIR)/6_sdc_$*.log; exit 1)
	@grep "^mode sdc:" $(LOG_DIR)/6_sdc_$*.log

$(FINAL_DIR)/route.png: $(FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/6_picture.log 2>&1 || (tail -5 $(LOG_DIR)/6_picture.log; exit 1)

# floorplan without wires, the cells coloured by unit
$(FINAL_DIR)/floorplan.png: $(FINAL_DIR)/$(DESIGN).def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FINAL_DIR)/$(DESIGN).def --output $@ > $(LOG_DIR)/6_floorplan_picture.log 2>&1 \
	  || (tail -5 $(LOG_DIR)/6_floorplan_picture.log; exit 1)

# checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

model-check:
	python3 model/check_tables.py
	@if python3 model/check_tables.py --self-test-bad > $(BUILD)/model_bad.log 2>&1; then \
	  echo "model check passed on a wrong polynomial" >&2; exit 1; \
	else echo "model check fails on a wrong polynomial, as it must"; fi

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# the resets run in four states, which fails on an unknown control output after reset
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
FOUR_STATE_DIR := $(BUILD)/four_state

# simulation models of the kit cells that the RTL instantiates (the clock gates)
CELL_MODELS := $(BUILD)/cells/cells.v

$(CELL_MODELS): scan/gen_scan_shift.py
	@mkdir -p $(@D)
	python3 scan/gen_scan_shift.py models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

four-state: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(FOUR_STATE_DIR)/files.f
	$(call sim_run,$(FOUR_STATE_DIR)/files.f,gfpt_demap_tb,9) +test=resets +seed=9 < /dev/null > $(FOUR_STATE_DIR)/resets.log 2>&1 || (tail -20 $(FOUR_STATE_DIR)/resets.log; exit 1)
	@grep -q "^BENCH PASS" $(FOUR_STATE_DIR)/resets.log && ! grep -q "BENCH FAIL" $(FOUR_STATE_DIR)/resets.log || (tail -20 $(FOUR_STATE_DIR)/resets.log; exit 1)
	@echo "four-state resets run: BENCH PASS"

# the provision run's checks of release 1.2 (slots of client IDs 24 to 31 not counted, REVISION) must
# fail on a copy of the RTL with release 1.1's lane.sv and reg_engine.sv
R11_COMMIT := b8a633b727666b53d3af1c8f389a2dc0d3994dd9
R11_DIR := $(BUILD)/rtl11
bench-r11-fails: $(CELL_MODELS)
	rm -rf $(R11_DIR) && mkdir -p $(R11_DIR) && cp rtl/*.sv $(R11_DIR)/
	git show $(R11_COMMIT):rtl/lane.sv > $(R11_DIR)/lane.sv && git show $(R11_COMMIT):rtl/reg_engine.sv > $(R11_DIR)/reg_engine.sv
	printf '%s\n' $(CELL_MODELS) $(patsubst rtl/%,$(R11_DIR)/%,$(RTL_FILES)) $(BENCH_FILES) > $(R11_DIR)/files.f
	-timeout 300 $(call sim_run,$(R11_DIR)/files.f,gfpt_demap_tb,7) +test=provision +seed=7 < /dev/null > $(R11_DIR)/provision.log 2>&1
	@grep "^BENCH FAIL run=provision .* dropped-slot counter reads 8 after 8 slots of client IDs 24 to 31" $(R11_DIR)/provision.log \
	  && grep "^BENCH FAIL run=provision .* REVISION reads 0000" $(R11_DIR)/provision.log \
	  && grep -m1 -e "reads 2 after a read held" -e "returned 2, expected 1" $(R11_DIR)/provision.log \
	  && grep -q "^BENCH FAIL run=provision [0-9]* failures" $(R11_DIR)/provision.log \
	  || (tail -30 $(R11_DIR)/provision.log; echo "the provision run did not fail as it must on release 1.1's lane.sv and reg_engine.sv" >&2; exit 1)
	@echo "the provision run fails on release 1.1's lane.sv and reg_engine.sv, as it must"

# the runs of release 1.3 (restart with its remainders, enable) must fail on a copy of the RTL with release 1.2's
# egress_read.sv, lane.sv, lane_context.sv and lane_delineate.sv, each with the lines of its faults
R12_COMMIT := 8068588c035453e991a745efcf25d399fbc6b967
R12_DIR := $(BUILD)/rtl12
R12_FILES := egress_read lane lane_context lane_delineate
bench-r12-fails: $(CELL_MODELS)
	rm -rf $(R12_DIR) && mkdir -p $(R12_DIR) && cp rtl/*.sv $(R12_DIR)/
	for file in $(R12_FILES); do git show $(R12_COMMIT):rtl/$$file.sv > $(R12_DIR)/$$file.sv || exit 1; done
	printf '%s\n' $(CELL_MODELS) $(patsubst rtl/%,$(R12_DIR)/%,$(RTL_FILES)) $(BENCH_FILES) > $(R12_DIR)/files.f
	-timeout 300 $(call sim_run,$(R12_DIR)/files.f,gfpt_demap_tb,11) +test=restart +seed=11 < /dev/null > $(R12_DIR)/restart.log 2>&1
	-timeout 300 $(call sim_run,$(R12_DIR)/files.f,gfpt_demap_tb,12) +test=enable +seed=12 < /dev/null > $(R12_DIR)/enable.log 2>&1
	@# the frame behind a cut one, and a frame whose SOF waited in the buffer, are lost
	@grep "^BENCH FAIL run=restart client=11 first frame [0-9]* not passed on" $(R12_DIR)/restart.log \
	  && grep "^BENCH FAIL run=restart client=3 word .* received where .* was sent" $(R12_DIR)/restart.log \
	  && grep -q "^BENCH FAIL run=restart [0-9]* failures" $(R12_DIR)/restart.log \
	  || (tail -30 $(R12_DIR)/restart.log; echo "the restart run did not fail as it must on release 1.2's egress_read.sv" >&2; exit 1)
	@# stat_sync rises at an enable after a disable that met a word in the lane, on every client,
	@# and the first slot after an enable is decoded again from the initial context
	@grep "disables with a word in the lane: 6 of 6, enables with the planned slot at the access edge: 6 of 6" $(R12_DIR)/enable.log \
	  && test $$(grep -c "^BENCH FAIL run=enable client=[0-9]* stat_sync rose 1 times after the enable, with no slot" $(R12_DIR)/enable.log) -eq 6 \
	  && grep -m1 "^BENCH FAIL run=enable client=[0-9]* stat_sync low 10 cycles after the first slot accepted after the enable" $(R12_DIR)/enable.log \
	  && grep -m1 "^BENCH FAIL run=enable client=[0-9]* first frame [0-9]* not passed on" $(R12_DIR)/enable.log \
	  && grep -q "^BENCH FAIL run=enable [0-9]* failures" $(R12_DIR)/enable.log \
	  || (tail -30 $(R12_DIR)/enable.log; echo "the enable run did not fail as it must on release 1.2's lane.sv and lane_context.sv" >&2; exit 1)
	@# a superblock comes of every remainder that reaches 67 bytes with the next header's first bytes, and of no other
	@test $$(grep -c "^BENCH FAIL run=restart client=[0-9]* remainder of [0-9]* bytes, header at byte" $(R12_DIR)/restart.log) -eq 12 \
	  && ! grep -e "remainder of 64 bytes, header at byte 1[45]:" -e "remainder of 65 bytes, header at byte 15:" -e "no remainder:" $(R12_DIR)/restart.log \
	  && grep -m1 "^BENCH FAIL run=restart client=[0-9]* remainder of 64 bytes, header at byte 13:" $(R12_DIR)/restart.log \
	  || (tail -30 $(R12_DIR)/restart.log; echo "the restart run's remainders did not fail as they must on release 1.2's lane_delineate.sv" >&2; exit 1)
	@echo "the restart and enable runs fail on release 1.2's read side and lane files, as they must"

# superblock latency at the egress macros' write ports, a bench of its own outside sign-off's; it
# must fail on a copy of the RTL with one more register stage in the write path, and on its latency alone
LATENCY_DIR := $(BUILD)/latency
LATENCY_BENCH := tb/gfpt_line_pkg.sv tb/latency/gfpt_latency_pkg.sv tb/latency/gfpt_latency_tb.sv
LATENCY_PATCH := tests/cases/latency_write_stage.patch

latency: $(CELL_MODELS)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(LATENCY_BENCH) > $(LATENCY_DIR)/files.f
	timeout 300 $(call latency_sim_run,$(LATENCY_DIR)/files.f,gfpt_latency_tb,1) < /dev/null > $(LATENCY_DIR)/latency.log 2>&1 || (tail -40 $(LATENCY_DIR)/latency.log; exit 1)
	@sed -n '/^latency classes/,/^FIGURE/p' $(LATENCY_DIR)/latency.log
	@grep -q "^LATENCY PASS" $(LATENCY_DIR)/latency.log && ! grep -q "^FAIL " $(LATENCY_DIR)/latency.log || (tail -20 $(LATENCY_DIR)/latency.log; exit 1)
	@echo "latency run: LATENCY PASS"
	rm -rf $(LATENCY_DIR)/patched && mkdir -p $(LATENCY_DIR)/patched && cp -R rtl $(LATENCY_DIR)/patched/
	patch -p1 -s -d $(LATENCY_DIR)/patched < $(LATENCY_PATCH)
	printf '%s\n' $(CELL_MODELS) $(patsubst rtl/%,$(LATENCY_DIR)/patched/rtl/%,$(RTL_FILES)) $(LATENCY_BENCH) > $(LATENCY_DIR)/files_patched.f
	@if timeout 300 $(call latency_sim_run,$(LATENCY_DIR)/files_patched.f,gfpt_latency_tb,1) < /dev/null > $(LATENCY_DIR)/latency_patched.log 2>&1; then \
	  echo "latency simulation passed a copy with one more register stage in the write path" >&2; exit 1; fi
	@grep "^FAIL latency: sb_latency_cycles" $(LATENCY_DIR)/latency_patched.log && grep -q "^LATENCY FAIL" $(LATENCY_DIR)/latency_patched.log \
	  && ! grep "^FAIL " $(LATENCY_DIR)/latency_patched.log | grep -qv "^FAIL latency: " \
	  || (tail -30 $(LATENCY_DIR)/latency_patched.log; echo "latency simulation did not fail on latency alone on the copy with one more write stage" >&2; exit 1)
	@echo "latency simulation fails on the copy with one more register stage in the write path, as it must"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_3_detail_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# sign-off's layout checks on the routed design; an item that fails passes only where
# signoff/pending lists it, and the constraints are judged by the early run
layout-check: final
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -j $(THREADS) --out $(BUILD)/signoff/layout

# the flow's extracted slack of both modes at each corner, one session each, held to signoff/pending;
# sign-off's own slack check takes about 45 minutes here and runs with make signoff
timing_gate = awk '/^(worst|gate) slack (max|min)/ { print FILENAME ": " $$0; if ($$4 < 0) bad = 1 } END { exit bad }' $(2) \
  || grep -q "^$(DESIGN):slack " $(1) || (echo "negative slack that $(1) does not list" >&2; exit 1)

timing-check: final
	@for report in $(CORNER_TIMING_REPORTS); do \
	  test $$(grep -c "^worst slack" $$report) -eq 2 || { echo "no slack figures in $$report" >&2; exit 1; }; \
	  test $$(grep -c "^gate slack" $$report) -eq 2 || { echo "no clock gate slack in $$report" >&2; exit 1; }; done
	@$(call timing_gate,signoff/pending,$(CORNER_TIMING_REPORTS))
	@# the gate must fail on a report with a negative slack and an empty pending list
	@sed 's/^worst slack min .*/worst slack min -1.0/' $(firstword $(CORNER_TIMING_REPORTS)) > $(BUILD)/timing_bad.rpt
	@if awk '/^worst slack (max|min)/ { if ($$4 < 0) bad = 1 } END { exit bad }' $(BUILD)/timing_bad.rpt; then \
	  echo "timing check passed a negative slack" >&2; exit 1; fi
	@echo "timing check fails on a negative slack, as it must"
	@sed 's/^gate slack min [-0-9.]*/gate slack min -1.0/' $(firstword $(CORNER_TIMING_REPORTS)) > $(BUILD)/timing_bad_gate.rpt
	@if ( $(call timing_gate,/dev/null,$(BUILD)/timing_bad_gate.rpt) ) > /dev/null 2>&1; then \
	  echo "timing check passed a negative slack at a clock gate" >&2; exit 1; fi
	@echo "timing check fails on a negative slack at a clock gate, as it must"

# the router's own violation report of the last routing pass, held to signoff/pending; sign-off's
# routing check takes too long for CI at this size and runs with make signoff
ROUTER_REPORT := $(ROUTED)_drc.rpt
route_gate = count=$$(grep -c "^violation type" $(1)); echo "router violations: $$count"; \
  test $$count -eq 0 || grep -q "^$(DESIGN):routing " $(2) || (echo "router violations that $(2) does not list" >&2; exit 1)

# open or unrouted signal nets of a DEF, held to signoff/pending
# the check exits 1 for those nets alone, so no pending entry excuses a DEF that it cannot read
open_gate = status=0; python3 flow/open_nets.py $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a \
    asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_128x64,--lef $(KIT_LEF)/$(lef).lef) \
    $(1) > $(2) 2>&1 || status=$$?; \
  grep "^open nets: " $(2); grep -q "^open nets: [0-9]* nets checked" $(2) || { tail -5 $(2); exit 1; }; \
  test $$status -eq 0 || grep "^open net \|^unrouted net " $(2) | head -20; \
  test $$status -eq 0 || { test $$status -eq 1 && grep -q "^$(DESIGN):routing " $(3); } \
  || { echo "open or unrouted nets that $(3) does not list" >&2; exit 1; }

route-check: final
	@test -f $(ROUTER_REPORT) || (echo "no router report $(ROUTER_REPORT)" >&2; exit 1)
	@$(call route_gate,$(ROUTER_REPORT),signoff/pending)
	@# the gate must fail on a report with a violation against an empty pending list
	@if ( $(call route_gate,tests/cases/router_report_bad.rpt,/dev/null) ) > /dev/null 2>&1; then \
	  echo "route check passed a violation with an empty pending list" >&2; exit 1; fi
	@echo "route check fails on a violation that the pending list leaves out, as it must"
	@mkdir -p $(LOG_DIR)
	@$(call open_gate,$(FINAL_DIR)/$(DESIGN).def,$(LOG_DIR)/open_nets.log,signoff/pending)
	@# the open net check must fail on a copy with one net's wiring taken out, and on a copy with one wire segment of a net taken out
	python3 tests/cases/broken_routes.py unrouted --net 'slot_data[0]' $(FINAL_DIR)/$(DESIGN).def $(BUILD)/open_nets_unrouted.def
	@if ( $(call open_gate,$(BUILD)/open_nets_unrouted.def,$(LOG_DIR)/open_nets_unrouted.log,/dev/null) ) > /dev/null 2>&1; then \
	  echo "open net check passed a net with no wiring" >&2; exit 1; fi
	@grep "^unrouted net slot_data\[0\]: " $(LOG_DIR)/open_nets_unrouted.log && grep "^open nets: [0-9]* nets checked" $(LOG_DIR)/open_nets_unrouted.log \
	  || (tail -5 $(LOG_DIR)/open_nets_unrouted.log; exit 1)
	@echo "open net check fails on a net with no wiring, as it must"
	python3 tests/cases/broken_routes.py open --net 'slot_data[0]' $(FINAL_DIR)/$(DESIGN).def $(BUILD)/open_nets_open.def
	@if ( $(call open_gate,$(BUILD)/open_nets_open.def,$(LOG_DIR)/open_nets_open.log,/dev/null) ) > /dev/null 2>&1; then \
	  echo "open net check passed a net with a wire segment taken out" >&2; exit 1; fi
	@grep "^open net slot_data\[0\]: " $(LOG_DIR)/open_nets_open.log && grep "^open nets: [0-9]* nets checked" $(LOG_DIR)/open_nets_open.log \
	  || (tail -5 $(LOG_DIR)/open_nets_open.log; exit 1)
	@echo "open net check fails on a net with a wire segment taken out, as it must"
	@rm -f $(BUILD)/open_nets_unrouted.def $(BUILD)/open_nets_open.def

# the LEF against the DEF, and each model's arcs against the block's own timing at its corner
VIEW_CHECK_DIR := $(FINAL_DIR)/check
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
VIEW_CHECK = python3 flow/check_views.py --def $(FINAL_DIR)/$(DESIGN).def \
  --kit-lef $(KIT_LEF)/asap7_tech_1x_201209.lef --kit-lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  --constraints constraints/func.sdc --constraints constraints/shift.sdc
VIEW_CHECK_CORNERS = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(FINAL_DIR)/$(DESIGN)_$(corner).lib \
  $(VIEW_CHECK_DIR)/layout_$(corner).txt $(VIEW_CHECK_DIR)/model_$(corner).txt)

$(VIEW_CHECK_DIR)/layout_%.txt: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN)_%.spef flow/view_timing.tcl flow/port_timing.tcl flow/corner_libs.tcl constraints/func.sdc constraints/scan_chains.tcl
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER=$* VIEW_SOURCE=layout $(call layout_run,flow/view_timing.tcl) > $(LOG_DIR)/view_layout_$*.log 2>&1 || (tail -20 $(LOG_DIR)/view_layout_$*.log; exit 1)

$(VIEW_CHECK_DIR)/model_%.txt: $(FINAL_DIR)/$(DESIGN)_%.lib $(FINAL_DIR)/$(DESIGN).v flow/view_timing.tcl flow/port_timing.tcl constraints/func.sdc constraints/scan_chains.tcl
	VIEW_CORNER=$* VIEW_SOURCE=model $(call layout_run,flow/view_timing.tcl) > $(LOG_DIR)/view_model_$*.log 2>&1 || (tail -20 $(LOG_DIR)/view_model_$*.log; exit 1)

view-check: views $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/layout_$(corner).txt $(VIEW_CHECK_DIR)/model_$(corner).txt)
	$(VIEW_CHECK) --lef $(FINAL_DIR)/$(DESIGN).lef $(VIEW_CHECK_CORNERS)
	@# the check must fail on a copy of the LEF with one pin moved by 2 um
	python3 tests/cases/bad_views.py lef --pin core_clk --move 2.0 $(FINAL_DIR)/$(DESIGN).lef $(VIEW_CHECK_DIR)/moved_pin.lef
	@if $(VIEW_CHECK) --lef $(VIEW_CHECK_DIR)/moved_pin.lef $(VIEW_CHECK_CORNERS) > $(LOG_DIR)/view_check_moved_pin.log 2>&1; then \
	  echo "view check passed a moved pin" >&2; exit 1; fi
	@grep "pin core_clk" $(LOG_DIR)/view_check_moved_pin.log && tail -1 $(LOG_DIR)/view_check_moved_pin.log
	@echo "view check fails on a moved pin, as it must"
	@# and on a copy of the slow model with the setup of one input 5 ps longer
	python3 tests/cases/bad_views.py liberty --pin 'slot_data[0]' --arc setup_rising --add 5 $(FINAL_DIR)/$(DESIGN)_slow.lib $(VIEW_CHECK_DIR)/changed_arc_slow.lib
	VIEW_CORNER=slow VIEW_SOURCE=model VIEW_LIBERTY=$(VIEW_CHECK_DIR)/changed_arc_slow.lib VIEW_TABLE=$(VIEW_CHECK_DIR)/model_changed_arc_slow.txt \
	  $(call layout_run,flow/view_timing.tcl) > $(LOG_DIR)/view_model_changed_arc.log 2>&1 || (tail -20 $(LOG_DIR)/view_model_changed_arc.log; exit 1)
	@if $(VIEW_CHECK) --lef $(FINAL_DIR)/$(DESIGN).lef --corner slow $(VIEW_CHECK_DIR)/changed_arc_slow.lib \
	  $(VIEW_CHECK_DIR)/layout_slow.txt $(VIEW_CHECK_DIR)/model_changed_arc_slow.txt > $(LOG_DIR)/view_check_changed_arc.log 2>&1; then \
	  echo "view check passed a changed arc" >&2; exit 1; fi
	@grep "setup of slot_data\[0\]" $(LOG_DIR)/view_check_changed_arc.log && tail -1 $(LOG_DIR)/view_check_changed_arc.log
	@echo "view check fails on a changed arc, as it must"

# the LEF against the committed pin table of release 1.0, so that the chip can take this release in its place
DROP_IN_TABLE := flow/release_1_0_pins.txt

drop-in-check: $(FINAL_DIR)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECK_DIR) $(LOG_DIR)
	python3 flow/drop_in_pins.py --check $(DROP_IN_TABLE) --lef $(FINAL_DIR)/$(DESIGN).lef
	@# the check must fail on a copy of the LEF with one pin moved by 2 um, and on that pin alone
	python3 tests/cases/bad_views.py lef --pin core_clk --move 2.0 $(FINAL_DIR)/$(DESIGN).lef $(VIEW_CHECK_DIR)/drop_in_moved_pin.lef
	@if python3 flow/drop_in_pins.py --check $(DROP_IN_TABLE) --lef $(VIEW_CHECK_DIR)/drop_in_moved_pin.lef > $(LOG_DIR)/drop_in_moved_pin.log 2>&1; then \
	  echo "drop-in check passed a moved pin" >&2; exit 1; fi
	@grep "^pin core_clk moved" $(LOG_DIR)/drop_in_moved_pin.log && grep "^drop-in check: 1 difference " $(LOG_DIR)/drop_in_moved_pin.log \
	  || (cat $(LOG_DIR)/drop_in_moved_pin.log; exit 1)
	@echo "drop-in check fails on a moved pin, as it must"

floorplan-check: place
	openroad -python -exit flow/check_floorplan.py $(PLACE_DIR)/3_3_detail_place.def $(PLACE_DIR)/scan_chains.txt > $(LOG_DIR)/floorplan_check.log 2>&1 || (cat $(LOG_DIR)/floorplan_check.log; exit 1)
	@tail -3 $(LOG_DIR)/floorplan_check.log
	@# the check must fail on a copy with one macro turned by 90 degrees
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(fakeregfile_\w+ \+ \w+ \( -?\d+ -?\d+ \) )\w+", r"\1W", text, count=1); \
	  open(sys.argv[2], "w").write(text)' $(PLACE_DIR)/3_3_detail_place.def $(BUILD)/floorplan_bad.def
	@if openroad -python -exit flow/check_floorplan.py $(BUILD)/floorplan_bad.def $(PLACE_DIR)/scan_chains.txt > $(LOG_DIR)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a macro turned by 90 degrees" >&2; exit 1; fi
	@grep "turned to" $(LOG_DIR)/floorplan_check_bad.log
	@# and on a chain list whose first chain ends on a synchronizer stage
	python3 -c 'import re, sys; lines = open(sys.argv[1]).read().splitlines(); \
	  rows = [n for n, line in enumerate(lines) if not line.startswith("#")]; \
	  last = max(n for n in rows if lines[n].split()[0] == "0"); \
	  stage = next(n for n in rows if lines[n].split()[1] == "core_clk" and "sync.stage" in lines[n]); \
	  a, b = lines[last].split(), lines[stage].split(); a[3], b[3] = b[3], a[3]; \
	  lines[last], lines[stage] = " ".join(a), " ".join(b); \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(PLACE_DIR)/scan_chains.txt $(BUILD)/scan_chains_bad.txt
	@if openroad -python -exit flow/check_floorplan.py $(PLACE_DIR)/3_3_detail_place.def $(BUILD)/scan_chains_bad.txt > $(LOG_DIR)/floorplan_check_bad_chain.log 2>&1; then \
	  echo "floorplan check passed a chain that ends on a synchronizer stage" >&2; exit 1; fi
	@grep "ends on the synchronizer stage" $(LOG_DIR)/floorplan_check_bad_chain.log

# clock report
# skew schedule, hold buffer share, insertion delay, skew and clock slew of a layout
DATABASE ?= $(FINAL_DIR)/$(DESIGN).odb
CLOCK_REPORT ?= $(dir $(DATABASE))clock_report.txt
CLOCK_DIR := $(BUILD)/clock
SKEW_SCHEDULE ?= $(CLOCK_DIR)/skew_schedule.rst

clock-report:
	@mkdir -p $(LOG_DIR) $(CLOCK_DIR)
	DATABASE=$(DATABASE) CLOCK_REPORT=$(CLOCK_REPORT) SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(call layout_run,flow/clock_report.tcl) > $(LOG_DIR)/clock_report.log 2>&1 \
	  || (grep "^clock report: \|^Error" $(LOG_DIR)/clock_report.log; exit 1)
	@grep "^clock report: [0-9]" $(LOG_DIR)/clock_report.log
	@# the report must fail on a plan that the layout misses and on one beyond 100 ps
	@if DATABASE=$(DATABASE) CLOCK_REPORT=$(CLOCK_DIR)/clock_report_bad.txt SKEW_SCHEDULE=$(CLOCK_DIR)/skew_schedule_bad_plan.rst SCHEDULE_PLANNED="slow -20 fast -120" \
	  $(call layout_run,flow/clock_report.tcl) > $(LOG_DIR)/clock_report_bad.log 2>&1; then \
	  echo "clock report passed a wrong plan" >&2; exit 1; fi
	@grep -q "off its plan at slow" $(CLOCK_DIR)/clock_report_bad.txt && grep -q "beyond 100 ps" $(CLOCK_DIR)/clock_report_bad.txt \
	  || (tail -5 $(LOG_DIR)/clock_report_bad.log; exit 1)
	@echo "clock report fails on a wrong plan, as it must"

# shift hold trace
# the endpoints that the shift balance stage's hold repair buffered, read again without its buffers
TRACE_DIR := $(BUILD)/trace
shift-hold-trace: cts
	@mkdir -p $(TRACE_DIR) $(LOG_DIR)
	python3 runs/shift_hold_trace.py names --before $(CTS_DIR)/4_1_cts.def --after $(CTS_DIR)/4_2_shift_balance.def --output $(TRACE_DIR)/names.txt
	TRACE_NAMES=$(TRACE_DIR)/names.txt TRACE_OUT=$(TRACE_DIR)/table.txt $(call layout_run,runs/shift_hold_trace.tcl) > $(LOG_DIR)/shift_hold_trace.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/shift_hold_trace.log; exit 1)
	python3 runs/shift_hold_trace.py summary $(TRACE_DIR)/table.txt | tee $(TRACE_DIR)/summary.txt

# skew schedule table
# the committed table must be the one that the clock report writes from the final layout
SCHEDULE_TABLE := doc/skew_schedule.rst
schedule_check = diff -u $(1) $(2) > $(3) || (cat $(3); echo "skew schedule: $(1) differs from the table of $(DATABASE)" >&2; exit 1)

skew-schedule: clock-report
	@$(call schedule_check,$(SCHEDULE_TABLE),$(SKEW_SCHEDULE),$(CLOCK_DIR)/skew_schedule.diff)
	@echo "skew schedule: $(SCHEDULE_TABLE) is the table of $(DATABASE)"
	@# the check must fail on a copy of the committed table with one realized offset changed
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(?m)^((?:\S+ +){3}(?:-?[0-9.]+ +){2})(-?[0-9]+\.[0-9])", \
	    lambda match: match.group(1) + "%.1f" % (float(match.group(2)) - 1.0), text, count=1); \
	  count == 1 or sys.exit("no realized offset in " + sys.argv[1]); open(sys.argv[2], "w").write(text)' \
	  $(SCHEDULE_TABLE) $(CLOCK_DIR)/skew_schedule_bad.rst
	@if ( $(call schedule_check,$(CLOCK_DIR)/skew_schedule_bad.rst,$(SKEW_SCHEDULE),$(CLOCK_DIR)/skew_schedule_bad.diff) ) > /dev/null 2>&1; then \
	  echo "skew schedule check passed a table with a changed figure" >&2; exit 1; fi
	@test $$(grep -c "^-[^-]" $(CLOCK_DIR)/skew_schedule_bad.diff) -eq 1 && grep "^[-+][^-+]" $(CLOCK_DIR)/skew_schedule_bad.diff \
	  || (cat $(CLOCK_DIR)/skew_schedule_bad.diff; exit 1)
	@echo "skew schedule check fails on a copy with one changed figure, as it must"

# scan shift simulation of the laid-out netlist
include tools/scan_sim.mk

NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
SCAN_DIR := $(BUILD)/scan
SCAN_FILES = $(SCAN_DIR)/cells.v macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv $(1) $(SCAN_DIR)/scan_shift_tb.sv

scan-shift: $(NETLIST) $(SCAN_CHAINS) scan/gen_scan_shift.py scan/scan_shift_tb.sv.in
	@mkdir -p $(SCAN_DIR)
	python3 scan/gen_scan_shift.py models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $(SCAN_DIR)/cells.v
	python3 scan/gen_scan_shift.py testbench --chains $(SCAN_CHAINS) --netlist $(NETLIST) --output $(SCAN_DIR)/scan_shift_tb.sv
	printf '%s\n' $(call SCAN_FILES,$(NETLIST)) > $(SCAN_DIR)/files.f
	timeout 900 $(call scan_sim_run,$(SCAN_DIR)/files.f,scan_shift_tb) < /dev/null > $(SCAN_DIR)/shift.log 2>&1 || (tail -30 $(SCAN_DIR)/shift.log; exit 1)
	@grep "^chain" $(SCAN_DIR)/shift.log
	@chains=$$(awk '!/^#/ { print $$1 }' $(SCAN_CHAINS) | sort -u | wc -l); \
	  test $$(grep -c "^chain .* PASS$$" $(SCAN_DIR)/shift.log) -eq $$chains && ! grep -q "FAIL" $(SCAN_DIR)/shift.log \
	  && grep "^SCAN PASS" $(SCAN_DIR)/shift.log || (echo "scan shift: not every one of $$chains chains passed" >&2; exit 1)
	@# the simulation must fail on a copy with chains 4 and 5 crossed and chain 20 cut, and on those chains alone
	python3 scan/gen_scan_shift.py mutate --chains $(SCAN_CHAINS) --netlist $(NETLIST) --cross 4 5 20 --output $(SCAN_DIR)/bad.v
	printf '%s\n' $(call SCAN_FILES,$(SCAN_DIR)/bad.v) > $(SCAN_DIR)/files_bad.f
	@if timeout 900 $(call scan_sim_run,$(SCAN_DIR)/files_bad.f,scan_shift_tb) < /dev/null > $(SCAN_DIR)/shift_bad.log 2>&1; then \
	  echo "scan shift passed a netlist with crossed and cut chains" >&2; exit 1; fi
	@test "$$(awk '/^chain .* FAIL/ { printf "%s ", $$2 }' $(SCAN_DIR)/shift_bad.log)" = "4 5 20 " && grep -q "^SCAN FAIL: 3 of" $(SCAN_DIR)/shift_bad.log \
	  || (tail -30 $(SCAN_DIR)/shift_bad.log; echo "scan shift did not fail on chains 4, 5 and 20 alone" >&2; exit 1)
	@echo "scan shift fails on chains 4, 5 and 20 of the broken copy, as it must"
	@# and on a copy with the test enable of one pool entry's clock gate tied low
	python3 scan/gen_scan_shift.py untest --netlist $(NETLIST) --output $(SCAN_DIR)/untested.v
	printf '%s\n' $(call SCAN_FILES,$(SCAN_DIR)/untested.v) > $(SCAN_DIR)/files_untested.f
	@if timeout 900 $(call scan_sim_run,$(SCAN_DIR)/files_untested.f,scan_shift_tb) < /dev/null > $(SCAN_DIR)/shift_untested.log 2>&1; then \
	  echo "scan shift passed a netlist with a clock gate's test enable tied low" >&2; exit 1; fi
	@grep "^chain .* FAIL" $(SCAN_DIR)/shift_untested.log && grep "^SCAN FAIL" $(SCAN_DIR)/shift_untested.log \
	  || (tail -30 $(SCAN_DIR)/shift_untested.log; echo "scan shift did not fail on a chain through the untested gate" >&2; exit 1)
	@echo "scan shift fails on the copy with one clock gate's test enable tied low, as it must"

# netlist of the placed design, for a scan shift run before routing
$(SCAN_DIR)/placed.v: $(PLACE_DIR)/3_3_detail_place.odb scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR) $(LOG_DIR)
	PLACED_DB=$(PLACE_DIR)/3_3_detail_place.odb PLACED_NETLIST=$@ $(call layout_run,scan/write_netlist.tcl) > $(LOG_DIR)/scan_netlist.log 2>&1 || (tail -20 $(LOG_DIR)/scan_netlist.log; exit 1)

# SLVT share of the last netlist; the check must fail against a limit of 1%
slvt-share: $(NETLIST)
	python3 flow/slvt_share.py $(NETLIST)
	@if python3 flow/slvt_share.py $(NETLIST) --limit 1 > $(LOG_DIR)/slvt_share_bad.log 2>&1; then \
	  echo "slvt share passed a limit of 1%" >&2; exit 1; fi
	@echo "slvt share fails against a limit of 1%, as it must"

# the whole sign-off from a clean build to GDS, with the project's own scripts
SIGNOFF_JOBS ?= 2
signoff: final
	$(MAKE) --no-print-directory four-state latency scan-shift skew-schedule pin-table view-check drop-in-check equiv equiv-broken floorplan-check slvt-share
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(DESIGN)

# the continuous-integration run, which is also the test command
# steps beside the flow, on the placed design and on the finished layout
CI_BESIDE := model-check pin-table function four-state latency bench-r11-fails bench-r12-fails
CI_PLACED := early floorplan-check
CI_ROUTED := scan-shift skew-schedule slvt-share equiv route-check timing-check layout-check view-check drop-in-check
CI_THREADS := 4
CI_LOG_DIR := $(LOG_DIR)/ci

# the checks take the design as the flow left it, with every content stamp held (make -o),
# because makes that walk the stamps at the same time race on them
# a step that makes another step of its list takes that step's place, or both would run it at once
ci test:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); exec 3>&1; \
	echo "ci: the flow at $(THREADS) threads, each check at $(CI_THREADS), logs in $(CI_LOG_DIR)"; \
	run() { local step=$$1 start=$$(date +%s) status result=passed; shift; \
	  "$$@" > $(CI_LOG_DIR)/$$step.log 2>&1; status=$$?; \
	  echo $$status > $(CI_LOG_DIR)/$$step.status; test $$status -eq 0 || result=failed; \
	  echo "ci: $$step $$result after $$(($$(date +%s) - start)) s" >&3; }; \
	check() { run $$1 $(MAKE) --no-print-directory $$1 THREADS=$(CI_THREADS) $$2; }; \
	held() { for stamp in $(BUILD)/*.sha $(BUILD)/*/*.sha; do test -f $$stamp && echo "-o $$stamp"; done; }; \
	flow() { $(MAKE) --no-print-directory place THREADS=$(THREADS) || return 1; \
	  for placed in $(CI_PLACED); do check $$placed "$$(held)" & done; \
	  $(MAKE) --no-print-directory final THREADS=$(THREADS); }; \
	for beside in $(CI_BESIDE); do check $$beside & done; \
	run final flow; \
	if [ "$$(cat $(CI_LOG_DIR)/final.status)" = 0 ]; then \
	  for routed in $(CI_ROUTED); do check $$routed "$$(held)" & done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_BESIDE) final $(CI_PLACED) $(CI_ROUTED); do \
	  if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2> /dev/null)" = 0 ]; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); echo "step failed: $$step"; \
	  if [ -f $(CI_LOG_DIR)/$$step.log ]; then tail -20 $(CI_LOG_DIR)/$$step.log; else echo "not run, because the flow failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
