# points of the new synthesized netlist that differ from the base, register by register
# The checker names one differing point a round, so each round patches the base netlist with all
# that was found so far and asks again, until the two are equal. It runs in the resolved build
# folder with its inputs one level down, as make equiv does.

ECO_WORK = $(shell realpath -m $(ECO_DIR))/points
ECO_ROUNDS ?= 8
ECO_POINT_MESSAGE = points that differ, with registers paired by name or behaviour

eco_points_job = python3 tools/equiv.py --design $(DESIGN_JSON) --netlist $(BASE_FINAL)/$(DESIGN).v --work $(ECO_WORK) \
  --golden-netlist $(SYNTH_DIR)/$(DESIGN).v --paired --name base --libs $(EQUIV_LIBS) --remove-port scan_out \
  --constants scan_en scan_mode --fold-gate-copies $(EQUIV_GATE_COPIES) --ignore-cells $(EQUIV_IGNORED) \
  --budget 600 --memory $(EQUIV_MEMORY) --threads $(THREADS)

# a round that ends in neither a difference nor a pass, or names a point that is no register's
# next state, or one that its patch did not mend, stops the derivation
define eco_derive
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/in
	$(eco_points_job) > $(ECO_WORK)/prepare.log 2>&1 || (tail -20 $(ECO_WORK)/prepare.log; exit 1)
	@cp $(ECO_WORK)/in/base.v $(ECO_WORK)/in/patched.v
	@sed 's#in/base.v#in/patched.v#; s#base.json#patched.json#; s#base.detail.log#patched.detail.log#' $(ECO_WORK)/base.yaml > $(ECO_WORK)/patched.yaml
	@: > $(ECO_WORK)/points.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  (cd $(ECO_WORK) && $(call equiv_run,patched.yaml) > round_$$round.log 2>&1); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "eco points: round $$round, the patched base equals the new netlist"; grep -h "Verdict" $(ECO_WORK)/round_$$round.log; exit 0; fi; \
	  if [ $$status -ne 1 ]; then \
	    tail -20 $(ECO_WORK)/round_$$round.log; echo "eco points: round $$round ended with exit $$status, not with a difference" >&2; exit 1; fi; \
	  found=$$(sed -n 's/.*$(ECO_POINT_MESSAGE) ([0-9]*): //p' $(ECO_WORK)/round_$$round.log); \
	  test -n "$$found" || { tail -20 $(ECO_WORK)/round_$$round.log; echo "eco points: round $$round names no point" >&2; exit 1; }; \
	  for point in $$(echo "$$found" | tr -d ','); do \
	    case "$$point" in *:data) ;; *) echo "eco points: $$point is not the next state of a register" >&2; exit 1;; esac; \
	    register=$${point%:data}; \
	    if grep -qxF "$$register" $(ECO_WORK)/points.txt; then echo "eco points: $$register differs after its patch" >&2; exit 1; fi; \
	    echo "$$register" >> $(ECO_WORK)/points.txt; echo "eco points: round $$round, $$register"; \
	  done; \
	  $(call eco_patch_run,$(ECO_WORK)/points.txt,$(ECO_WORK)/patch.txt,$(ECO_WORK)/in/base.v $(ECO_WORK)/in/patched.v) \
	    > $(ECO_WORK)/patch_$$round.log 2>&1 || { tail -20 $(ECO_WORK)/patch_$$round.log; exit 1; }; \
	done; \
	echo "eco points: no pass after $(ECO_ROUNDS) rounds" >&2; exit 1
endef
