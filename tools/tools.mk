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

# Four-state check of the control outputs after reset, with the kit's cell
# and SRAM models (KIT_MODELS, from the Makefile)
XCHECK = $(SIM) -f $(FILELIST) tb/xcheck/mdec_xcheck_tb.sv $(addprefix -v ,$(KIT_MODELS)) +define+FUNCTIONAL \
  --top mdec_xcheck_tb --seed 1 --threads 2

# Unit tests, and the scan shift simulation of a gate netlist from X with the
# kit's cell models
UNIT = bash tools/poppy_unit.sh
SCAN_SHIFT = bash tools/poppy_scan_flush.sh --threads 2

# Hand-worked cases of the reference model, with MODEL and LOG as arguments
MODEL_CASES = bash tools/poppy_model_cases.sh

EQUIV = $(EQCHECK) --config
EQUIV_RUN = tools/equiv.sh

# Top-level testbench in the simulator, four states, every run or those named
BENCH = bash tools/poppy_bench.sh
.PHONY: bench-sim
bench-sim:
	$(BENCH)
