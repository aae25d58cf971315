# Scan stage: phase groups, chains and repair on the placed design
SCAN_DB := build/flow/scan.odb
SCAN_CUT = $(CHECK_DIR)/scan_cut.v

.PHONY: scan check-scan check-scan-final check-scan-fails scan-flush scan-flush-fails

scan: $(SCAN_DB)

$(STAMPS)/scan.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$@,$(STAMPS)/place.sha flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(PNR_VERSION))

# The stage writes its DEF, netlist and chain list before the database.
$(SCAN_DB): $(STAMPS)/scan.sha build/flow/place.def
	$(PNR) -log build/flow/scan.log flow/scan.tcl > /dev/null || { tail -20 build/flow/scan.log; exit 1; }
	@grep '^scan:' build/flow/scan.log

# Chain checks
check-scan: $(CHECK_DIR)/scan.odb
	CHECK_DEF=$(CHECK_DIR)/scan.def $(OPENROAD) -no_splash -exit scripts/check_scan.tcl

# The same on the routed layout, with its hold and repair buffers on the chains
check-scan-final: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -exit scripts/check_scan.tcl

# A netlist with the scan input of one flop cut, halfway down the file
$(SCAN_CUT): $(CHECK_DIR)/scan.odb
	awk '/\.SCD\(/ && ++count == 5000 { sub(/\.SCD\([^)]*\)/, ".SCD()") } { print }' $(CHECK_DIR)/scan.v > $@
	! cmp -s $(CHECK_DIR)/scan.v $@

# The check must fail on the cut netlist.
check-scan-fails: $(SCAN_CUT)
	CHECK_NETLIST=$(SCAN_CUT) $(OPENROAD) -no_splash -exit scripts/check_scan.tcl \
	  > $(CHECK_DIR)/check_scan_cut.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(CHECK_DIR)/check_scan_cut.log

# Shift simulation through every chain
scan-flush: $(CHECK_DIR)/scan.odb
	$(SCAN_SHIFT) --netlist $(CHECK_DIR)/scan.v --chains $(CHECK_DIR)/scan_chains.txt --out build/scan_flush

# The simulation must fail on the cut netlist.
scan-flush-fails: $(SCAN_CUT)
	@mkdir -p build/scan_flush_cut
	$(SCAN_SHIFT) --netlist $(SCAN_CUT) --chains $(CHECK_DIR)/scan_chains.txt --out build/scan_flush_cut \
	  > build/scan_flush_cut/run.log 2>&1; test $$? -eq 1
	grep '^CHAIN\|^SCAN FAIL' build/scan_flush_cut/run.log
