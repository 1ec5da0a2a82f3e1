DESIGN := gfpt_demap
DESIGN_JSON ?= design.json
BUILD ?= build
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

include tools/flow.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/settings.tcl flow/libs.tcl tools/flow.mk
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
LOG_DIR := $(BUILD)/logs

.PHONY: all synth floorplan place cts route signoff pins picture versions FORCE
.PHONY: ci test model-check function early floorplan-check four-state
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOORPLAN_DIR)/2_3_scan_swap.odb
place: $(PLACE_DIR)/3_3_detail_place.odb $(PLACE_DIR)/place.png

cts route signoff:
	@echo "make $@: the $@ stage is not part of the flow yet; the flow ends at detailed placement ($(PLACE_DIR)/3_3_detail_place.def)" >&2
	@exit 1

versions:
	@$(TOOL_VERSIONS)

# content stamps
# a stage reruns when the hash of its inputs changes, never for a date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk)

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
	$(call stamp,$(PLACE_DIR)/3_2_scan_stitch.odb flow/detail_place.tcl constraints/func.sdc $(FLOW_COMMON))

$(PLACE_DIR)/3_3_detail_place.odb: $(PLACE_DIR)/3_3.sha
	$(call layout_run,flow/detail_place.tcl) > $(LOG_DIR)/3_3_detail_place.log 2>&1 || (tail -20 $(LOG_DIR)/3_3_detail_place.log; exit 1)
	@grep -A1 "^== report_wns\|^== report_tns" $(PLACE_DIR)/timing.rpt | grep -v "^=="

# picture of the placed layout
$(PLACE_DIR)/place.png: $(PLACE_DIR)/3_3_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/3_3_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/3_4_picture.log 2>&1 || (tail -5 $(LOG_DIR)/3_4_picture.log; exit 1)

# checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

model-check:
	python3 model/check_tables.py
	@if python3 model/check_tables.py --self-test-bad > $(BUILD)/model_bad.log 2>&1; then \
	  echo "model check passed on a wrong polynomial" >&2; exit 1; \
	else echo "model check fails on a wrong polynomial, as it must"; fi

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# the resets run in four states, which fails on an unknown control output after reset
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
FOUR_STATE_DIR := $(BUILD)/four_state

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $(FOUR_STATE_DIR)/files.f
	$(call sim_run,$(FOUR_STATE_DIR)/files.f,gfpt_demap_tb,9) +test=resets +seed=9 < /dev/null > $(FOUR_STATE_DIR)/resets.log 2>&1 || (tail -20 $(FOUR_STATE_DIR)/resets.log; exit 1)
	@grep -q "^BENCH PASS" $(FOUR_STATE_DIR)/resets.log && ! grep -q "BENCH FAIL" $(FOUR_STATE_DIR)/resets.log || (tail -20 $(FOUR_STATE_DIR)/resets.log; exit 1)
	@echo "four-state resets run: BENCH PASS"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_3_detail_place.def --out $(BUILD)/signoff/early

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

# the continuous-integration run, which is also the test command
ci test:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for step in model-check function four-state place early floorplan-check; do \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
