# synthesis, layout, simulation and equivalence tools, and their command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: top, file list, constraints, output folder, threads
synth_run = $(GATESYN) tools/synth.tcl $(DESIGN) $(1) $(2) $(3) $(THREADS)

# layout stage: one Tcl script, run from the repository root
layout_run = BUILD=$(BUILD) THREADS=$(THREADS) $(LAYPNR) -exit $(1)

# simulation and equivalence, for the stages that use them
sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS)
equiv_run = $(EQCHECK) --config $(1)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# commands that the flow and the checks call
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)
