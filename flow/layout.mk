# Clock tree, routing and GDS on the scan database
CTS_DB := build/flow/cts.odb
FINAL_DB := build/flow/final.odb
FINAL_DEF := build/flow/final.def
ECO_DB := build/flow/eco.odb
ECO_DEF := build/flow/eco.def
GDS := build/flow/perdido_mdec.gds
PYTHON_EXE ?= python3
MODES := func shift capture
CORNERS := slow fast

.PHONY: scan-flush-final cts route eco gds timing-cts timing-route compare-extraction shift-separation shift-separation-fails \
  global-overflow-fails \
  check-hold-buffers check-hold-buffers-fails

cts: $(CTS_DB)
route: $(FINAL_DEF)
eco: $(ECO_DEF)
gds: $(GDS)

$(STAMPS)/cts.sha: $(STAMPS)/scan.sha FORCE
	$(call stamp,$@,$(STAMPS)/scan.sha flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$@,$(STAMPS)/cts.sha flow/route.tcl scripts/global_overflow.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))

# Stages
$(CTS_DB): $(STAMPS)/cts.sha $(SCAN_DB)
	CTS_INPUT=$(SCAN_DB) $(PNR) -log build/flow/cts.log flow/cts.tcl > /dev/null || { tail -20 build/flow/cts.log; exit 1; }
	@grep '^cts:' build/flow/cts.log

# The stage writes the DEF and the database before extraction.
$(FINAL_DEF): $(STAMPS)/route.sha $(CTS_DB)
	$(PNR) -log build/flow/route.log flow/route.tcl > /dev/null || { tail -20 build/flow/route.log; exit 1; }
	@grep '^route:' build/flow/route.log

# Timing stage on the routed database
# With the kit's via resistance and sign-off's corner scaling, the flow
# reads every one of the 100 worst functional setup endpoints of release
# 1.1 between 0.063 and 0.205 ns below sign-off, so extraction itself needs
# no margin. The stage keeps 0.05 ns, about twice the spread's standard
# deviation, for endpoints beyond those and for the repair's quicker
# pricing of nets away from the worst paths.
ECO_SETUP_MARGIN ?= 0.05

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$@,$(STAMPS)/route.sha flow/eco.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION) $(ECO_SETUP_MARGIN))

$(ECO_DEF): $(STAMPS)/eco.sha $(FINAL_DEF)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(PNR) -log build/flow/eco.log flow/eco.tcl > /dev/null \
	  || { tail -20 build/flow/eco.log; exit 1; }
	@grep '^eco: extracted\|^eco: .*violations' build/flow/eco.log

$(ECO_DB) build/flow/eco.spef: $(ECO_DEF)

# The route stage stops on any overflow of the global route. Its reader must
# find the overflow of release 1.2's global route, fail on a report whose
# entry lacks its figure, and pass where the router wrote no report.
global-overflow-fails:
	@mkdir -p build/flow
	tclsh scripts/global_overflow.tcl tests/fixtures/route_congestion_1_2.rpt > build/flow/overflow_1_2.log; test $$? -eq 1
	grep '^global_overflow: 10 tracks in 10 gcells$$' build/flow/overflow_1_2.log
	tclsh scripts/global_overflow.tcl tests/cases/route_congestion_cut.rpt > build/flow/overflow_cut.log; test $$? -eq 2
	grep '^FAIL global_overflow: .* has 2 gcells and 1 congestion figures$$' build/flow/overflow_cut.log
	tclsh scripts/global_overflow.tcl build/flow/no_such_report.rpt > build/flow/overflow_none.log
	grep '^global_overflow: 0 tracks in 0 gcells$$' build/flow/overflow_none.log

# Slack and router checks of the timing stage's result
# Each scene's setup and hold WNS after the last extraction must be at least
# zero, and the router and antenna counts zero, unless signoff/pending
# lists the item under routed-gate/ (for example routed-gate/hold/shift_fast).
# The gate exits 2 on a log that lacks a line or holds one it cannot read.
ECO_LOG := build/flow/eco.log
ROUTED_GATE_CASE := tests/cases/eco_setup_negative.log
ROUTED_GATE_WORK := build/flow/routed_gate

.PHONY: routed-gate routed-gate-fails early early-fails

routed-gate: $(ECO_DEF)
	tclsh scripts/routed_gate.tcl $(ECO_LOG) signoff/pending

# The gate must fail on layout_slow at -0.100 ns of setup, on the same log
# without the shift_fast line and on one with router violations left.
routed-gate-fails:
	@mkdir -p $(ROUTED_GATE_WORK)
	tclsh scripts/routed_gate.tcl $(ROUTED_GATE_CASE) signoff/pending > $(ROUTED_GATE_WORK)/setup.log; test $$? -eq 1
	grep '^FAIL layout_slow setup wns -0.100 ' $(ROUTED_GATE_WORK)/setup.log
	grep -v '^eco: extracted shift_fast ' $(ROUTED_GATE_CASE) > $(ROUTED_GATE_WORK)/missing.log
	! cmp -s $(ROUTED_GATE_CASE) $(ROUTED_GATE_WORK)/missing.log
	tclsh scripts/routed_gate.tcl $(ROUTED_GATE_WORK)/missing.log signoff/pending > $(ROUTED_GATE_WORK)/missing.out; test $$? -eq 2
	grep '^FAIL no extracted line for shift_fast$$' $(ROUTED_GATE_WORK)/missing.out
	sed -e 's/^eco: 0 router violations,/eco: 2 router violations,/' -e '/^eco: extracted layout_slow /s/wns -0.100 tns [-0-9.]*,/wns 0.012 tns 0.000,/' \
	  $(ROUTED_GATE_CASE) > $(ROUTED_GATE_WORK)/router.log
	! cmp -s $(ROUTED_GATE_CASE) $(ROUTED_GATE_WORK)/router.log
	tclsh scripts/routed_gate.tcl $(ROUTED_GATE_WORK)/router.log signoff/pending > $(ROUTED_GATE_WORK)/router.out; test $$? -eq 1
	grep '^FAIL 2 router violations$$' $(ROUTED_GATE_WORK)/router.out
	! grep '^FAIL layout_slow' $(ROUTED_GATE_WORK)/router.out

# Constraint checks on the stitched, routed design
# Sign-off's early run judges whether each exception matches a path and
# each input drives something only once the chains are stitched.
early: $(CHECK_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CHECK_DEF) --out build/signoff/early -j $(NUM_THREADS)

# The early run must fail on constraints with a maximum delay between two
# ports that no path joins. The copy of the configuration differs from
# signoff/ only in the folder of its SDC files.
EARLY_FAULT := build/signoff/early_fault

early-fails: $(CHECK_DEF)
	rm -rf $(EARLY_FAULT)
	@mkdir -p $(EARLY_FAULT)
	cp -r constraints $(EARLY_FAULT)/constraints
	printf '\n# Bound on a path that the design does not have\nset_max_delay 5.0 -from [get_ports test_tdi] -to [get_ports {rpt_data[0]}]\n' \
	  >> $(EARLY_FAULT)/constraints/test_port.sdc
	sed -e 's,"constraints/,"$(EARLY_FAULT)/constraints/,' signoff/$(TOP).common.toml > $(EARLY_FAULT)/$(TOP).common.toml
	sed -e 's,"signoff/$(TOP).common.toml","$(EARLY_FAULT)/$(TOP).common.toml",' $(SIGNOFF_CONFIG) > $(EARLY_FAULT)/$(TOP).toml
	! cmp -s signoff/$(TOP).common.toml $(EARLY_FAULT)/$(TOP).common.toml
	! cmp -s $(SIGNOFF_CONFIG) $(EARLY_FAULT)/$(TOP).toml
	$(SIGNOFF) run $(EARLY_FAULT)/$(TOP).toml --early $(CHECK_DEF) --out $(EARLY_FAULT)/run -j $(NUM_THREADS) \
	  > $(EARLY_FAULT)/run.log 2>&1; test $$? -eq 1
	grep '^FAIL  exceptions ' $(EARLY_FAULT)/run.log
	grep 'exceptions match no path in any mode: set_max_delay at .*/early_fault/constraints/test_port.sdc:[0-9]*$$' $(EARLY_FAULT)/run.log

# GDS of the final layout
$(GDS): $(ECO_DEF) scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $(ECO_DEF) --out $@ > build/flow/gds.log 2>&1 || { tail -20 build/flow/gds.log; exit 1; }
	@tail -3 build/flow/gds.log

# The kit's extra design rules (its sg13g2_maximal deck), which the sign-off's
# DRC leaves out at a release of over 10,000 cells. They hold the metal slit
# rules (Slt.c: no metal over 30 um wide without a slit).
# drc-extra runs them on the whole GDS, which takes over an hour (the deck
# runs most rules on one thread, and with four threads KLayout crashed once);
# drc-extra-grid on the supply grid alone, where every wide metal that the
# block draws lies, in about two minutes (CI and make signoff).
# drc-extra-fails: a Metal5 join as tall as release 1.4's (35.58 um) must
# break Slt.c.M5, one as tall as the join now (29.5 um) must pass, and a
# missing GDS must stop the check with exit 2.
DRC_EXTRA_THREADS ?= 1
DRC_EXTRA_DIR := build/drc_extra
.PHONY: drc-extra drc-extra-grid drc-extra-fails

drc-extra: $(CHECK_GDS)
	@mkdir -p $(DRC_EXTRA_DIR)
	$(PYTHON_EXE) scripts/drc_extra.py --gds $(CHECK_GDS) --top $(TOP) --out $(DRC_EXTRA_DIR)/full \
	  --threads $(DRC_EXTRA_THREADS) > $(DRC_EXTRA_DIR)/full.log 2>&1 || { grep -v '^drc_extra: /' $(DRC_EXTRA_DIR)/full.log; exit 1; }
	@grep -v '^drc_extra: /' $(DRC_EXTRA_DIR)/full.log

drc-extra-grid: $(CHECK_DEF)
	@mkdir -p $(DRC_EXTRA_DIR)
	$(PYTHON_EXE) scripts/supply_grid_gds.py --def $(CHECK_DEF) --out $(DRC_EXTRA_DIR)/grid.gds
	$(PYTHON_EXE) scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/grid.gds --top $(TOP) --out $(DRC_EXTRA_DIR)/grid \
	  --threads $(DRC_EXTRA_THREADS) > $(DRC_EXTRA_DIR)/grid.log 2>&1 || { grep -v '^drc_extra: /' $(DRC_EXTRA_DIR)/grid.log; exit 1; }
	@grep -v '^drc_extra: /' $(DRC_EXTRA_DIR)/grid.log

drc-extra-fails:
	@mkdir -p $(DRC_EXTRA_DIR)/cases
	$(PYTHON_EXE) tests/cases/metal5_plate.py --strip 0 35.58 --out $(DRC_EXTRA_DIR)/cases/wide.gds
	python3 scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/cases/wide.gds --top metal5_plate \
	  --out $(DRC_EXTRA_DIR)/cases/wide > $(DRC_EXTRA_DIR)/cases/wide.log 2>&1; test $$? -eq 1
	grep '^drc_extra: rule Slt.c.M5: 1 markers' $(DRC_EXTRA_DIR)/cases/wide.log
	grep '^drc_extra: FAIL 1 markers in 1 rules' $(DRC_EXTRA_DIR)/cases/wide.log
	$(PYTHON_EXE) tests/cases/metal5_plate.py --strip 0 29.5 --out $(DRC_EXTRA_DIR)/cases/join.gds
	python3 scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/cases/join.gds --top metal5_plate \
	  --out $(DRC_EXTRA_DIR)/cases/join > $(DRC_EXTRA_DIR)/cases/join.log 2>&1
	grep '^drc_extra: PASS no marker' $(DRC_EXTRA_DIR)/cases/join.log
	python3 scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/cases/missing.gds --top metal5_plate \
	  --out $(DRC_EXTRA_DIR)/cases/missing > $(DRC_EXTRA_DIR)/cases/missing.log 2>&1; test $$? -eq 2
	grep '^drc_extra: ERROR no GDS at' $(DRC_EXTRA_DIR)/cases/missing.log

# Flow against sign-off extraction, per setup endpoint at the slow corner
# Without COMPARE_SPEF the routed database is extracted again with the
# flow's settings. COMPARE_SIGNOFF_SPEF adds a column timed on sign-off's
# own parasitics.
COMPARE_DB ?= $(ECO_DB)
COMPARE_SIGNOFF ?= build/signoff/$(TOP)/timing/func/slow_1p08V_125C/sta.tsv
COMPARE_SPEF ?=
COMPARE_SIGNOFF_SPEF ?=

compare-extraction:
	@mkdir -p build/flow
	COMPARE_DB=$(COMPARE_DB) COMPARE_SIGNOFF=$(COMPARE_SIGNOFF) $(if $(COMPARE_SPEF),COMPARE_SPEF=$(COMPARE_SPEF)) \
	  $(if $(COMPARE_SIGNOFF_SPEF),COMPARE_SIGNOFF_SPEF=$(COMPARE_SIGNOFF_SPEF)) \
	  $(PNR) -log build/flow/compare_extraction.log scripts/compare_extraction.tcl > /dev/null \
	  || { tail -20 build/flow/compare_extraction.log; exit 1; }
	@sed -n '/^compare: flow/,$$p' build/flow/compare_extraction.log

# Slack of each mode at each corner, one session each
timing-cts: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/flow/timing/cts_$(mode)_$(corner).rpt))
timing-route: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/flow/timing/route_$(mode)_$(corner).rpt))

build/flow/timing/cts_%.rpt: $(CTS_DB) scripts/mode_timing.tcl
	@mkdir -p build/flow/timing
	TIMING_DB=$(CTS_DB) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_REPORT=$@ $(PNR) scripts/mode_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep '^timing:' $@.log

build/flow/timing/route_%.rpt: $(FINAL_DEF) scripts/mode_timing.tcl
	@mkdir -p build/flow/timing
	TIMING_DB=$(FINAL_DB) TIMING_SPEF=build/flow/final.spef TIMING_MODE=$(word 1,$(subst _, ,$*)) \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_REPORT=$@ $(PNR) scripts/mode_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep '^timing:' $@.log

# Checks on the final layout
# CHECK_DIR names the layout under check, build/flow by default.
shift-separation: $(CHECK_DEF)
	for corner in $(CORNERS); do \
	  SEPARATION_CORNER=$$corner SEPARATION_DEF=$(CHECK_DEF) SEPARATION_SPEF=$(CHECK_SPEF) \
	    $(OPENROAD) -no_splash -exit scripts/shift_separation.tcl || exit 1; \
	done

# The check must fail when group 1 is forced 6 ns late against its neighbours.
shift-separation-fails: $(CHECK_DEF)
	printf 'source constraints/shift.sdc\nset_clock_latency -source 9.0 [get_clocks shift_ph1]\n' \
	  > $(CHECK_DIR)/shift_offset.sdc
	SEPARATION_CORNER=slow SEPARATION_SDC=$(CHECK_DIR)/shift_offset.sdc SEPARATION_DEF=$(CHECK_DEF) SEPARATION_SPEF=$(CHECK_SPEF) \
	  $(OPENROAD) -no_splash -exit scripts/shift_separation.tcl > $(CHECK_DIR)/shift_offset.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(CHECK_DIR)/shift_offset.log

check-hold-buffers: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -exit scripts/check_hold_buffers.tcl

# The check must fail on a design whose one-drive buffers are all delay cells.
check-hold-buffers-fails: $(CHECK_DEF)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/ sg13g2_buf_1 + / sg13g2_dlygate4sd3_1 + /' $(CHECK_DEF) \
	  > $(CHECK_DIR)/eco_delayed.def
	! cmp -s $(CHECK_DEF) $(CHECK_DIR)/eco_delayed.def
	CHECK_DEF=$(CHECK_DIR)/eco_delayed.def $(OPENROAD) -no_splash -exit scripts/check_hold_buffers.tcl \
	  > $(CHECK_DIR)/check_delayed.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(CHECK_DIR)/check_delayed.log

# The routed database is written with the DEF, so equivalence and the final
# netlist start from the ECO's.
$(FINAL_DB): $(FINAL_DEF)
LAST_DB := $(ECO_DB)

# Scan shift simulation on the routed netlist
build/flow/final.v: $(ECO_DB)
	NETLIST_DB=$(ECO_DB) NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > build/flow/final_netlist.log 2>&1

# SCAN_NETLIST, SCAN_CHAINS and SCAN_OUT point the runs at another layout.
SCAN_NETLIST ?= $(CHECK_DIR)/final.v
SCAN_CHAINS ?= $(CHECK_DIR)/scan_chains.txt
SCAN_OUT ?= build/scan_flush_final

.PHONY: scan-flush-final-fails scan-flush-group-mux

# The shift simulation also writes the activity that the shift IR check reads.
SHIFT_VCD := $(SCAN_OUT)/scan_flush.vcd

scan-flush-final: $(SHIFT_VCD)
$(SHIFT_VCD): $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT) --vcd $@

# The simulation must fail on a copy with the scan input of one flop cut.
scan-flush-final-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)/cut
	awk '/\.SCD\(/ && ++count == 5000 { sub(/\.SCD\([^)]*\)/, ".SCD()") } { print }' \
	  $(SCAN_NETLIST) > $(SCAN_OUT)/cut/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_OUT)/cut/netlist.v
	$(SCAN_SHIFT) --netlist $(SCAN_OUT)/cut/netlist.v --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/cut \
	  > $(SCAN_OUT)/cut/run.log 2>&1; test $$? -eq 1
	grep '^CHAIN\|^SCAN FAIL' $(SCAN_OUT)/cut/run.log

# The simulation must fail on a copy whose group 2 clock mux takes a constant
# 1 for its phase, and only on that group's chains. Outside shift the mux
# passes clk, so the function and the RTL testbench cannot see the fault.
scan-flush-group-mux: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)/group_mux
	tclsh scripts/plant_group_mux.tcl 2 $(SCAN_NETLIST) $(SCAN_OUT)/group_mux/netlist.v
	$(SCAN_SHIFT) --netlist $(SCAN_OUT)/group_mux/netlist.v --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/group_mux \
	  > $(SCAN_OUT)/group_mux/run.log 2>&1; test $$? -eq 1
	grep '^CHAIN\|^SCAN FAIL' $(SCAN_OUT)/group_mux/run.log
	test "$$(grep -o '^CHAIN [0-9]*' $(SCAN_OUT)/group_mux/run.log | tr '\n' ' ')" = "CHAIN 8 CHAIN 9 CHAIN 10 CHAIN 11 "

# Static IR drop in shift, with activity from the shift simulation of the routed netlist
.PHONY: shift-ir shift-ir-fails

shift-ir: $(CHECK_DEF) $(SHIFT_VCD)
	@mkdir -p build/shift_ir
	SHIFT_IR_DEF=$(CHECK_DEF) SHIFT_IR_SPEF=$(CHECK_SPEF) SHIFT_IR_VCD=$(SHIFT_VCD) \
	  SHIFT_IR_SOURCES=$(CHECK_DIR)/power_sources.toml \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_splash -exit scripts/shift_ir.tcl > build/shift_ir/run.log 2>&1 \
	  || { grep '^FAIL\|^shift_ir:\|ERROR' build/shift_ir/run.log; exit 1; }
	@grep '^shift_ir:' build/shift_ir/run.log

# The check must fail when every tap is moved 100 um north, off the die and its straps.
shift-ir-fails: $(CHECK_DEF) $(SHIFT_VCD)
	@mkdir -p build/shift_ir/off_grid
	perl -pe 's/("TopMetal1", [-0-9.]+, )([-0-9.]+)/$$1 . sprintf("%.2f", $$2 + 100)/ge' \
	  $(CHECK_DIR)/power_sources.toml > build/shift_ir/off_grid/sources.toml
	! cmp -s $(CHECK_DIR)/power_sources.toml build/shift_ir/off_grid/sources.toml
	SHIFT_IR_DEF=$(CHECK_DEF) SHIFT_IR_SPEF=$(CHECK_SPEF) SHIFT_IR_VCD=$(SHIFT_VCD) \
	  SHIFT_IR_SOURCES=build/shift_ir/off_grid/sources.toml SHIFT_IR_OUT=build/shift_ir/off_grid \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_splash -exit scripts/shift_ir.tcl \
	  > build/shift_ir/off_grid/run.log 2>&1; test $$? -eq 2
	grep '^FAIL VDD tap at .* is on no TopMetal1 wire of VDD' build/shift_ir/off_grid/run.log

# Cell view of the IR checks (scripts/supply_rails_lef.tcl)
# Writing it must stop on a cell whose supply pin has no rail rectangle.
.PHONY: supply-rails-fails
supply-rails-fails:
	@mkdir -p build/supply_rails
	printf 'source scripts/supply_rails_lef.tcl\nwrite_supply_rails_lef tests/cases/supply_rails_no_rail.lef build/supply_rails/bad.lef 3.78\n' \
	  > build/supply_rails/bad.tcl
	! tclsh build/supply_rails/bad.tcl > build/supply_rails/bad.log 2>&1
	grep 'supply rails: test_stub_cell pin VSS has 0 rail rectangles, not 1' build/supply_rails/bad.log
	test ! -e build/supply_rails/bad.lef

# Static IR drop in capture, at 50% toggle on every pulse
# CAPTURE_MHZ is the capture clock rate at which the check holds both rails
# to the limit: 10% above the clock, so that the grid has room for a tester
# that runs capture a little fast.
CAPTURE_MHZ ?= 140

.PHONY: capture-ir capture-ir-fails

capture-ir: $(CHECK_DEF)
	@mkdir -p build/capture_ir
	CAPTURE_IR_DEF=$(CHECK_DEF) CAPTURE_IR_SPEF=$(CHECK_SPEF) CAPTURE_IR_MHZ=$(CAPTURE_MHZ) \
	  CAPTURE_IR_SOURCES=$(CHECK_DIR)/power_sources.toml \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_splash -exit scripts/capture_ir.tcl > build/capture_ir/run.log 2>&1 \
	  || { grep '^FAIL\|^capture_ir:\|ERROR' build/capture_ir/run.log; exit 1; }
	@grep '^capture_ir:' build/capture_ir/run.log

# The check must fail when every tap is moved 100 um north, off the die and
# its straps, and when each rail is fed at its west tap alone, which must
# also give a slower rate that holds.
capture-ir-fails: $(CHECK_DEF)
	@mkdir -p build/capture_ir/off_grid build/capture_ir/west_tap
	perl -pe 's/("TopMetal1", [-0-9.]+, )([-0-9.]+)/$$1 . sprintf("%.2f", $$2 + 100)/ge' \
	  $(CHECK_DIR)/power_sources.toml > build/capture_ir/off_grid/sources.toml
	! cmp -s $(CHECK_DIR)/power_sources.toml build/capture_ir/off_grid/sources.toml
	CAPTURE_IR_DEF=$(CHECK_DEF) CAPTURE_IR_SPEF=$(CHECK_SPEF) \
	  CAPTURE_IR_SOURCES=build/capture_ir/off_grid/sources.toml CAPTURE_IR_OUT=build/capture_ir/off_grid \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_splash -exit scripts/capture_ir.tcl \
	  > build/capture_ir/off_grid/run.log 2>&1; test $$? -eq 2
	grep '^FAIL VDD tap at .* is on no TopMetal1 wire of VDD' build/capture_ir/off_grid/run.log
	perl -pe 's/= \[(\[[^]]*\]).*$$/= [$$1]/' $(CHECK_DIR)/power_sources.toml > build/capture_ir/west_tap/sources.toml
	test $$(grep -o TopMetal1 build/capture_ir/west_tap/sources.toml | wc -l) -eq 2
	CAPTURE_IR_DEF=$(CHECK_DEF) CAPTURE_IR_SPEF=$(CHECK_SPEF) CAPTURE_IR_MHZ=$(CAPTURE_MHZ) \
	  CAPTURE_IR_SOURCES=build/capture_ir/west_tap/sources.toml CAPTURE_IR_OUT=build/capture_ir/west_tap \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_splash -exit scripts/capture_ir.tcl \
	  > build/capture_ir/west_tap/run.log 2>&1; test $$? -eq 1
	grep '^FAIL capture IR drop over' build/capture_ir/west_tap/run.log
	grep '^capture_ir: rule: capture clk at most' build/capture_ir/west_tap/run.log
