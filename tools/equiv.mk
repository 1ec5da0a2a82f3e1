# equivalence of the last netlist of the flow with the RTL

NETLIST ?= $(BUILD)/final/$(DESIGN).v
EQUIV_BUDGET ?= 1800
EQUIV_MEMORY ?= 8

# the checker refuses a path through a link and inputs in its own folder,
# so it runs in the resolved build folder with its inputs one level down
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_STAGES = $(shell realpath -m $(BUILD))/synth/stages

EQUIV_MACROS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_*.lib*))) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_*.lib*) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# copies of the clock gates that detailed placement makes, folded back into their gates
EQUIV_GATE_COPIES = gate_copy_

# physical cells without logic
EQUIV_IGNORED = $(foreach vt,L SL,TAPCELL_ASAP7_75t_$(vt) TAPCELL_WITH_FILLER_ASAP7_75t_$(vt) \
  FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
  $(foreach size,1 2 2b 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# the broken copy has one AND ahead of a tile output register made an OR
EQUIV_BROKEN_REGISTER = u_read.tile_data

equiv_job = python3 tools/equiv.py --design $(DESIGN_JSON) --netlist $(NETLIST) --work $(EQUIV_DIR) \
  --libs $(EQUIV_LIBS) --hints $(EQUIV_STAGES) --remove-port scan_out --constants scan_en scan_mode \
  --fold-gate-copies $(EQUIV_GATE_COPIES) --synthesized $(SYNTH_DIR)/$(DESIGN).v \
  --ignore-cells $(EQUIV_IGNORED) --budget $(EQUIV_BUDGET) --memory $(EQUIV_MEMORY) --threads $(THREADS)

# the broken copy passes only on a found difference (exit 1), never on no answer
define equiv_broken
	$(equiv_job) --name broken --break-register $(EQUIV_BROKEN_REGISTER)
	@cd $(EQUIV_DIR) && $(call equiv_run,broken.yaml) > broken.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" broken.log || tail -20 broken.log; \
	  test $$status -eq 1 || (echo "equiv: the broken copy ended with exit $$status, not with a difference" >&2; exit 1)
endef

.PHONY: equiv equiv-reference equiv-broken

equiv-reference:
	@test -f $(NETLIST) || (echo "equiv: no netlist $(NETLIST)" >&2; exit 1)
	@test -d $(EQUIV_STAGES) || (echo "equiv: no synthesis stages in $(EQUIV_STAGES)" >&2; exit 1)
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*.log $(EQUIV_DIR)/*.yaml $(EQUIV_DIR)/*.json
	@mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)

equiv: equiv-reference
	$(equiv_job) --name net
	@cd $(EQUIV_DIR) && $(call equiv_run,net.yaml) > net.log 2>&1; status=$$?; \
	  grep -h "Verdict" net.log || tail -20 net.log; \
	  test $$status -eq 0 || (echo "equiv: $(NETLIST) is not proven equal to the RTL (exit $$status)" >&2; exit 1)

# the broken copy takes about eight minutes, so it runs with the sign-off scripts and not in CI
equiv-broken: equiv-reference
	$(equiv_broken)
