# Synthesis, layout, simulation and equivalence tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: gatesyn runs tools/synth.tcl with FILELIST OUT_DIR THREADS
SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# Layout stages: laypnr runs each flow/*.tcl as a plain script
PNR = $(LAYPNR) -threads $(NUM_THREADS) -no_splash -exit
PNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# Simulation and equivalence
SIM = $(POPPY) sim
EQUIV = $(EQCHECK) --config
EQUIV_RUN = tools/equiv.sh

# Top-level testbench in the simulator, four states, every run but wrap
.PHONY: bench-sim
bench-sim:
	bash tools/poppy_bench.sh workload banks marker spawn config backpressure rst trst reuse manchester
