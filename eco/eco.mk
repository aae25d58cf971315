# Release 1.1: the retire fix, from the frozen sources and the patches in eco/
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_PATCH_TOPS := mdec_eco_far mdec_eco_spawn mdec_eco_age mdec_eco_gate
ECO_PATCH_NETLISTS := $(foreach top,$(ECO_PATCH_TOPS),$(ECO)/patch/$(top).v)
RETIRE := build/retire
RETIRE_DB := $(RETIRE)/retire.odb
RETIRE_DEF := $(RETIRE)/retire.def
RELEASE_DEF := $(ECO)/eco.def
RELEASE_DB := $(ECO)/eco.odb
RELEASE_GDS := $(ECO)/$(TOP).gds

.PHONY: eco-sources eco-synth eco-patch retire retire-timing release-place release-scan release-eco release-gds \
  eco-equiv eco-equiv-fails

# Sources: the frozen RTL and tests with eco/*.patch applied, in a copy
eco-sources:
	@scripts/eco_sources.sh $(ECO_SRC)

$(STAMPS)/eco_synth.sha: eco-sources FORCE
	$(call stamp,$@,$(FILELIST) $(RTL_FILES) eco/rtl.patch tools/synth.tcl $(SDC_FILES),$(SYNTH_VERSION))

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO)/synth
	$(SYNTH) $(ECO_SRC)/rtl/files.f $(ECO)/synth $(NUM_THREADS) > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@cat $(ECO)/synth/unit_cells.txt

# Patch logic, one netlist for each module
eco-patch: $(ECO_PATCH_NETLISTS)
$(ECO)/patch/%.v: eco/retire_patch.v eco/patch.sdc tools/synth_patch.tcl
	@mkdir -p $(ECO)/patch
	$(SYNTH_PATCH) eco/retire_patch.v $* $@ > $(ECO)/patch/$*.log 2>&1 || { tail -20 $(ECO)/patch/$*.log; exit 1; }
	@grep -E '^(cells|area)' $(ECO)/patch/$*.log | tr '\n' ' '; echo

# Functional ECO on the release 1.0 database
$(STAMPS)/retire.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$(STAMPS)/eco.sha eco/retire.tcl eco/retire_patch.v eco/patch.sdc tools/synth_patch.tcl $(FLOW_SETTINGS),$(PNR_VERSION) $(SYNTH_VERSION))

retire: $(RETIRE_DEF)
$(RETIRE_DEF): $(STAMPS)/retire.sha $(ECO_DEF) $(ECO_PATCH_NETLISTS)
	@mkdir -p $(RETIRE)
	$(PNR) -log $(RETIRE)/retire.log eco/retire.tcl > /dev/null || { tail -20 $(RETIRE)/retire.log; exit 1; }
	@grep '^eco:' $(RETIRE)/retire.log
$(RETIRE_DB): $(RETIRE_DEF)

# The timing stage on the patched database, for the record of the attempt
retire-timing: $(RETIRE_DEF)
	FLOW_DIR=$(RETIRE) ECO_INPUT=$(RETIRE_DB) ECO_PORT_BUFFERS=0 \
	  $(PNR) -log $(RETIRE)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(RETIRE)/eco.log; exit 1; }
	@grep '^eco:' $(RETIRE)/eco.log

# Layout of release 1.1
# The patch on the routed 1.0 database (make retire) did not keep its timing
# (runs/2026-12-22-retire-eco.rst), so release 1.1 is laid out anew from the
# revised RTL's netlist by the same stages as release 1.0, in build/eco.
# It also places spare gates for later metal-only fixes (flow/spares.tcl).
R11 = FLOW_DIR=$(ECO) NETLIST=$(ECO_NETLIST) SPARE_CELLS=1

$(STAMPS)/r11_floorplan.sha: $(ECO_NETLIST) FORCE
	$(call stamp,$@,$(ECO_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS),$(PNR_VERSION))
$(STAMPS)/r11_place.sha: $(STAMPS)/r11_floorplan.sha FORCE
	$(call stamp,$@,$(STAMPS)/r11_floorplan.sha flow/place.tcl flow/spares.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR_VERSION))
$(STAMPS)/r11_scan.sha: $(STAMPS)/r11_place.sha FORCE
	$(call stamp,$@,$(STAMPS)/r11_place.sha flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR_VERSION))
$(STAMPS)/r11_cts.sha: $(STAMPS)/r11_scan.sha FORCE
	$(call stamp,$@,$(STAMPS)/r11_scan.sha flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))
$(STAMPS)/r11_route.sha: $(STAMPS)/r11_cts.sha FORCE
	$(call stamp,$@,$(STAMPS)/r11_cts.sha flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))
$(STAMPS)/r11_eco.sha: $(STAMPS)/r11_route.sha FORCE
	$(call stamp,$@,$(STAMPS)/r11_route.sha flow/eco.tcl eco/eco.mk $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))

$(ECO)/floorplan.odb: $(STAMPS)/r11_floorplan.sha
	@mkdir -p $(ECO)
	$(R11) $(PNR) -log $(ECO)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(ECO)/floorplan.log; exit 1; }
$(ECO)/place.def: $(STAMPS)/r11_place.sha $(ECO)/floorplan.odb
	$(R11) $(PNR) -log $(ECO)/place.log flow/place.tcl > /dev/null || { tail -20 $(ECO)/place.log; exit 1; }
	@grep '^place:' $(ECO)/place.log
$(ECO)/scan.odb: $(STAMPS)/r11_scan.sha $(ECO)/place.def
	$(R11) $(PNR) -log $(ECO)/scan.log flow/scan.tcl > /dev/null || { tail -20 $(ECO)/scan.log; exit 1; }
	@grep '^scan: chain' $(ECO)/scan.log
$(ECO)/scan_chains.txt $(ECO)/scan.def $(ECO)/scan.v: $(ECO)/scan.odb
$(ECO)/cts.odb: $(STAMPS)/r11_cts.sha $(ECO)/scan.odb
	$(R11) CTS_INPUT=$(ECO)/scan.odb $(PNR) -log $(ECO)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(ECO)/cts.log; exit 1; }
$(ECO)/final.def: $(STAMPS)/r11_route.sha $(ECO)/cts.odb
	$(R11) $(PNR) -log $(ECO)/route.log flow/route.tcl > /dev/null || { tail -20 $(ECO)/route.log; exit 1; }
	@grep '^route: .*violations\|^route: extracted layout' $(ECO)/route.log

release-place: $(ECO)/place.def
release-scan: $(ECO)/scan.odb
# Sign-off's extraction took 0.35 ns from release 1.1's worst path, from the
# map bank to the classifier, against the flow's (runs/2026-12-22-retire-eco.rst),
# so its timing stage keeps 0.5 ns of setup in hand.
release-eco: $(RELEASE_DEF)
$(RELEASE_DEF): $(STAMPS)/r11_eco.sha $(ECO)/final.def
	$(R11) ECO_SETUP_MARGIN=0.5 $(PNR) -log $(ECO)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(ECO)/eco.log; exit 1; }
	@grep '^eco: extracted\|^eco: .*violations' $(ECO)/eco.log
$(RELEASE_DB): $(RELEASE_DEF)

release-gds: $(RELEASE_GDS)
$(RELEASE_GDS): $(RELEASE_DEF) scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --def $(RELEASE_DEF) --out $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }
	@tail -3 $(ECO)/gds.log

$(ECO)/final.v: $(RELEASE_DB)
	NETLIST_DB=$(RELEASE_DB) NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(ECO)/final_netlist.log 2>&1

# Equivalence of release 1.1's routed netlist with the revised RTL
$(ECO)/equiv/net.v: $(RELEASE_DB)
	@mkdir -p $(ECO)/equiv
	NETLIST_DB=$(RELEASE_DB) NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(ECO)/equiv/write.log 2>&1

eco-equiv: $(ECO)/equiv/net.v $(ECO_NETLIST) eco-sources
	EQUIV_FILELIST=$(ECO_SRC)/rtl/files.f EQUIV_HINTS=$(ECO)/synth/stages \
	  $(EQUIV_RUN) $(ECO)/equiv/net.v $(ECO)/equiv/work $(NUM_THREADS)

# The proof must find a difference in that netlist with the scan_phase[0]
# port buffer made an inverter, as for release 1.0. A netlist with one
# engine's new in_use gate taken back out left the search
# undecided after 11 minutes, which is no pass of this check.
eco-equiv-fails: $(ECO)/equiv/net.v $(ECO_NETLIST) eco-sources
	perl -0pe 's/sg13g2_buf_4 (\S+) \(\.X\(scan_phase\[0\]\),/sg13g2_inv_4 $$1 (.Y(scan_phase[0]),/' \
	  $(ECO)/equiv/net.v > $(ECO)/equiv/bad.v
	! cmp -s $(ECO)/equiv/net.v $(ECO)/equiv/bad.v
	EQUIV_FILELIST=$(ECO_SRC)/rtl/files.f EQUIV_HINTS=$(ECO)/synth/stages \
	  $(EQUIV_RUN) $(ECO)/equiv/bad.v $(ECO)/equiv/work_bad $(NUM_THREADS); test $$? -eq 1
