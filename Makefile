# Perdido-MDEC build
include tools/tools.mk

NUM_THREADS ?= 8
FILELIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
SIGNOFF ?= signoff
CONVERT ?= convert
export PLATFORM_DIR

TOP := perdido_mdec

# Layout under check
CHECK_DIR ?= build/flow
CHECK_DEF = $(CHECK_DIR)/eco.def
CHECK_DB = $(CHECK_DIR)/eco.odb
CHECK_SPEF = $(CHECK_DIR)/eco.spef
CHECK_GDS = $(CHECK_DIR)/$(TOP).gds
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
NETLIST := build/synth/$(TOP).v
STAMPS := build/stamps
list_files = $(shell sed -e 's,//.*,,' -e 's,#.*,,' -e '/^[[:space:]]*+/d' -e '/^[[:space:]]*-/d' $(1))
RTL_FILES = $(call list_files,$(FILELIST))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/settings.tcl

.PHONY: picture-routed clear-power clear-power-fails signoff ci bench-trst-fails function unit unit-frame-hold-fails model-cases model-cases-fails xcheck xcheck-fails equiv equiv-fails synth floorplan place early check-floorplan check-floorplan-fails picture clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: build/flow/floorplan.odb
place: build/flow/place.def

# Content stamps
# A stamp changes only when the hash of its inputs does, so a stage runs
# again after a change of content and never after a mere change of date.
# Each make writes its own temporary file, so that makes running side by side
# in CI never read one another's half-written stamp.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).$$$$.new; \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); echo "$(1): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(FILELIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTH_VERSION))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS),$(PNR_VERSION))

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$@,$(STAMPS)/floorplan.sha flow/place.tcl flow/spares.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR_VERSION))

# Synthesis
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p build/synth
	$(SYNTH) $(FILELIST) build/synth $(NUM_THREADS) > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@cat build/synth/unit_cells.txt

# Layout stages
build/flow/floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p build/flow
	NETLIST=$(NETLIST) $(PNR) -log build/flow/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 build/flow/floorplan.log; exit 1; }
	@grep '^floorplan:' build/flow/floorplan.log

build/flow/place.def: $(STAMPS)/place.sha build/flow/floorplan.odb
	$(PNR) -log build/flow/place.log flow/place.tcl > /dev/null || { tail -20 build/flow/place.log; exit 1; }
	@grep '^place:' build/flow/place.log

# Sign-off checks that need only the sources
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(NUM_THREADS)

unit:
	$(UNIT)

# The frame decoder's assertion must fire when frame_ready stays low for three
# cycles while frames are found back to back, since the report register would
# then be overwritten before its record entered.
FRAME_HOLD_DIR := build/unit/frame_hold

unit-frame-hold-fails:
	@mkdir -p $(FRAME_HOLD_DIR)
	rm -f $(FRAME_HOLD_DIR)/frame_decode.log
	! UNIT_PLUSARGS=+ready_hold=3 UNIT_OUT=$(FRAME_HOLD_DIR) $(UNIT) frame_decode
	grep -m 1 'a found frame would replace one that waits' $(FRAME_HOLD_DIR)/frame_decode.log

# Hand-worked cases of the reference model, and a copy of the model that ages
# engines over 15 time bits, which the cases must catch
MODEL_FAULT := build/model_cases/mdec_model_15bit.sv

model-cases:
	$(MODEL_CASES)

model-cases-fails:
	@mkdir -p build/model_cases
	sed -e "s/longint'(full) - longint'(state.last_t) >/longint'(15'(full - state.last_t)) >/" \
	  tb/mdec_model.sv > $(MODEL_FAULT)
	! cmp -s tb/mdec_model.sv $(MODEL_FAULT)
	! $(MODEL_CASES) $(MODEL_FAULT) build/model_cases/fault.log
	grep -q '^MISMATCH' build/model_cases/fault.log
	! grep -q 'MODEL TEST PASS' build/model_cases/fault.log

# The bench must fail when the model leaves the lost flag at 0, since it
# compares bit 102 of every marker report.
LOST_FAULT := build/lost_fault/mdec_model_no_lost.sv

bench-lost-fails:
	@mkdir -p build/lost_fault
	sed -e "s/cls, 1'b0, lost, 6'(engine_number)/cls, 1'b0, 1'b0, 6'(engine_number)/" tb/mdec_model.sv > $(LOST_FAULT)
	! cmp -s tb/mdec_model.sv $(LOST_FAULT)
	BENCH_MODEL=$(LOST_FAULT) BENCH_OUT=$(abspath build/lost_fault) $(BENCH) backpressure \
	  > build/lost_fault/run.log 2>&1; test $$? -eq 1
	grep '^backpressure FAIL' build/lost_fault/run.log

# The trst run must fail when the test register's reset leaves tms_last as it
# was: a test reset in mid-shift, with test_tms high through it, must be
# followed by a load, and the copy shifts instead.
TRST_FAULT := build/trst_fault

bench-trst-fails:
	rm -rf $(TRST_FAULT)/src
	@mkdir -p $(TRST_FAULT)/src
	cp -r rtl tb $(TRST_FAULT)/src/
	sed -i -e "s/^\( *\)tms_last <= 1'b0;/\1;/" $(TRST_FAULT)/src/rtl/mdec_test_ctrl.sv
	! cmp -s rtl/mdec_test_ctrl.sv $(TRST_FAULT)/src/rtl/mdec_test_ctrl.sv
	SRC_DIR=$(TRST_FAULT)/src BENCH_OUT=$(abspath $(TRST_FAULT)) $(BENCH) trst \
	  > $(TRST_FAULT)/run.log 2>&1; test $$? -eq 1
	grep '^trst FAIL.*after a test reset in mid-shift' $(TRST_FAULT)/run.log

# Everything CI runs, with a summary
ci:
	scripts/ci.sh

check-floorplan: $(CHECK_DIR)/place.def
	CHECK_DEF=$(CHECK_DIR)/place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a placed design with one macro turned over.
check-floorplan-fails: $(CHECK_DIR)/place.def
	sed -e '/u_bank[^ ]*0[^ ]*\.u_last\.u_macro RM_IHPSG13/s/) FS + HALO/) N + HALO/' \
	  $(CHECK_DIR)/place.def > $(CHECK_DIR)/place_flipped.def
	! cmp -s $(CHECK_DIR)/place.def $(CHECK_DIR)/place_flipped.def
	CHECK_DEF=$(CHECK_DIR)/place_flipped.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/check_flipped.log 2>&1; test $$? -eq 1
	grep '^FAIL last0 is R0, not MX' $(CHECK_DIR)/check_flipped.log

# Picture of the placed design
# Cells show only at a fine scale, so the picture is drawn large and shrunk.
picture: build/flow/place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/flow/place.def PICTURE=build/flow/place_full.png \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > build/flow/picture.log 2>&1
	$(CONVERT) build/flow/place_full.png -resize 1000x -colors 64 PNG8:doc/layout_placed.png

picture-routed: $(CHECK_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHECK_DEF) PICTURE=$(CHECK_DIR)/routed_full.png \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(CHECK_DIR)/picture_routed.log 2>&1
	$(CONVERT) $(CHECK_DIR)/routed_full.png -resize 1000x -colors 64 PNG8:doc/layout_routed.png

# Later layout stages
include flow/scan.mk flow/layout.mk

# Hand-off views
include flow/views.mk

# Proofs of the mutant survivors, and their bad inputs
include tests/mutants.mk

# Equivalence of the last layout netlist with the RTL
# flow/layout.mk sets LAST_DB to the database of the timing stage.

build/equiv/net.v: $(LAST_DB)
	@mkdir -p build/equiv
	NETLIST_DB=$(LAST_DB) NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > build/equiv/write.log 2>&1

equiv: build/equiv/net.v
	$(EQUIV_RUN) build/equiv/net.v build/equiv/work $(NUM_THREADS)

# The proof must find a difference in a netlist whose scan_phase[0] port
# buffer is an inverter. Outside shift that output is held low, so the bad
# netlist differs in every state; a gate deep in the logic can leave the
# proof undecided instead (exit 2), which is no pass of this check.
equiv-fails: build/equiv/net.v
	perl -0pe 's/sg13g2_buf_4 (\S+) \(\.X\(scan_phase\[0\]\),/sg13g2_inv_4 $$1 (.Y(scan_phase[0]),/' \
	  build/equiv/net.v > build/equiv/bad.v
	! cmp -s build/equiv/net.v build/equiv/bad.v
	$(EQUIV_RUN) build/equiv/bad.v build/equiv/work_bad $(NUM_THREADS); test $$? -eq 1

# Four-state check of the control outputs after reset, and its failing case
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

xcheck:
	@mkdir -p build/xcheck
	$(XCHECK) > build/xcheck/run.log 2>&1 || { tail -5 build/xcheck/run.log; exit 1; }
	@grep 'XCHECK PASS' build/xcheck/run.log

xcheck-fails:
	@mkdir -p build/xcheck
	! $(XCHECK) +no_reset > build/xcheck/no_reset.log 2>&1
	grep -q 'XCHECK FAIL' build/xcheck/no_reset.log

# Whole sign-off of the level from a clean checkout, and the project's own
# checks of the targets that the command does not measure
# The project's checks run whatever the verdict, and either can fail the target.
# SIGNOFF_FLAGS passes --record or --release to the command.
SIGNOFF_FLAGS ?=
signoff: $(NETLIST) $(CHECK_GDS) views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) -j $(NUM_THREADS) || status=$$?; \
	$(MAKE) check-floorplan check-scan check-scan-final check-hold-buffers shift-separation shift-ir capture-ir \
	  scan-flush-final xcheck check-views drc-extra-grid || status=1; \
	$(MAKE) -j 2 clear-power WORKLOAD_POWER=build/signoff/$(TOP)/report.json || status=1; \
	exit $$status

# Power and drop of the map's own windows against the workload's
# The map clear after reset and the sweep's rewrite of every entry after a
# time jump each get a power and IR run over their window of the workload
# run. The three runs are independent, so make -j runs them side by side.
POWER_WINDOWS := clear rewrite
WORKLOAD_POWER ?= build/signoff/workload_power/report.json
POWER_THREADS ?= 4
.PHONY: power-workload $(addprefix power-,$(POWER_WINDOWS))

power-workload: $(CHECK_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir --out build/signoff/workload_power -j $(POWER_THREADS)

$(addprefix power-,$(POWER_WINDOWS)): power-%: $(CHECK_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D power_from=$*_from_ns -D power_to=$*_to_ns \
	  --out build/signoff/$*_power -j $(POWER_THREADS)

clear-power: $(if $(filter build/signoff/workload_power/%,$(WORKLOAD_POWER)),power-workload) \
  $(addprefix power-,$(POWER_WINDOWS))
	$(PYTHON_EXE) scripts/compare_power.py $(WORKLOAD_POWER) \
	  $(foreach window,$(POWER_WINDOWS),$(window)=build/signoff/$(window)_power/report.json)

# The comparison must fail with the workload's report in the clear's place.
clear-power-fails:
	! $(PYTHON_EXE) scripts/compare_power.py build/signoff/clear_power/report.json \
	  clear=$(WORKLOAD_POWER)

# Workload power by unit, group, clock gate, register and SRAM, read from the
# sign-off's own power run and the netlist that its layout check wrote
BREAKDOWN_RUN ?= build/signoff/$(TOP)
BREAKDOWN_CUT := build/breakdown/cut
.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py $(BREAKDOWN_RUN) $(BREAKDOWN_RUN)/layout/final.v

# The breakdown must fail on an instance table cut off in mid-line.
power-breakdown-fails:
	mkdir -p $(BREAKDOWN_CUT)/power $(BREAKDOWN_CUT)/activity
	cp $(BREAKDOWN_RUN)/report.json $(BREAKDOWN_CUT)/
	cp $(BREAKDOWN_RUN)/power/power.tcl $(BREAKDOWN_CUT)/power/
	ln -sf $(abspath $(BREAKDOWN_RUN))/activity/activity.tcl $(BREAKDOWN_CUT)/activity/
	head -c 10000000 $(BREAKDOWN_RUN)/power/instances.tsv > $(BREAKDOWN_CUT)/power/instances.tsv
	! $(PYTHON_EXE) scripts/power_breakdown.py $(BREAKDOWN_CUT) $(BREAKDOWN_RUN)/layout/final.v

clean:
	rm -rf build/synth build/flow build/stamps

# Clock of each spare flop in the routed netlist, as the integration notes give it
.PHONY: spare-clocks
spare-clocks: build/flow/final.v
	$(PYTHON_EXE) scripts/spare_clocks.py build/flow/final.v
