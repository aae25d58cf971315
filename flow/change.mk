# Release 1.3's change stage on the release 1.2.1 layout, which runs at commit 699fd82

# Release 1.3 changes the function in metal only, so the cells and their
# places come from the release 1.2.1 RTL, which base/files.f lists. Only
# the report queue differs from rtl/.
BASE_FILELIST := base/files.f
BASE_NETLIST := build/base/synth/$(TOP).v
BASE_GDS := build/flow/base.gds
CHANGE_DB := build/flow/change.odb
CHANGE_DEF := build/flow/change.def

.PHONY: change base-gds base-gds-fails picture-change

change: $(CHANGE_DEF)
base-gds: $(BASE_GDS)

$(STAMPS)/base_synth.sha: FORCE
	$(call stamp,$@,$(BASE_FILELIST) $(call list_files,$(BASE_FILELIST)) tools/synth.tcl $(SDC_FILES),$(SYNTH_VERSION))

$(BASE_NETLIST): $(STAMPS)/base_synth.sha
	@mkdir -p build/base/synth
	$(SYNTH) $(BASE_FILELIST) build/base/synth $(NUM_THREADS) > build/base/synth/synth.log 2>&1 \
	  || { tail -20 build/base/synth/synth.log; exit 1; }

# Release 1.2.1's layout, which must equal its released GDS to the byte
# before the change may start from it
BASE_SUM := base/$(TOP).sha256

$(BASE_GDS): $(ECO_DEF) scripts/def2gds.py scripts/same_sum.sh $(BASE_SUM)
	$(PYTHON_EXE) scripts/def2gds.py --def $(ECO_DEF) --out build/flow/base.new.gds > build/flow/base_gds.log 2>&1 \
	  || { tail -20 build/flow/base_gds.log; exit 1; }
	scripts/same_sum.sh build/flow/base.new.gds $(BASE_SUM) $(TOP).gds
	mv build/flow/base.new.gds $@

# The comparison must fail against a checksum that differs in its first
# digit, and on a missing file.
base-gds-fails: $(BASE_GDS)
	@mkdir -p build/flow/base_fails
	sed -e '/  $(TOP).gds$$/s/^./x/' $(BASE_SUM) > build/flow/base_fails/$(TOP).sha256
	! cmp -s $(BASE_SUM) build/flow/base_fails/$(TOP).sha256
	scripts/same_sum.sh $(BASE_GDS) build/flow/base_fails/$(TOP).sha256 $(TOP).gds > build/flow/base_fails/run.log; \
	  test $$? -eq 1
	grep '^same_sum: FAIL .* has SHA-256' build/flow/base_fails/run.log
	scripts/same_sum.sh build/flow/base_fails/none.gds $(BASE_SUM) $(TOP).gds > build/flow/base_fails/none.log; \
	  test $$? -eq 2

# Function change on the release 1.2.1 layout, in metal only
$(STAMPS)/change.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$(STAMPS)/eco.sha $(BASE_SUM) flow/change.tcl flow/change_route.tcl flow/change_check.tcl \
	  flow/layout.mk scripts/hold_route.py scripts/def_layers.py $(FLOW_SETTINGS) $(SDC_FILES) tools/layout_hooks.tcl,$(PNR_VERSION))

# The spares are connected on the released database, the touched nets are
# routed with every other wire held, and the changed layout is checked and
# timed. The layers that differ from release 1.2.1 are the masks it costs.
# Every net keeps to Metal2 to Metal4 but lost_record, which runs from group
# 15 to the FIFO's data pin and is routed alone afterwards up to Metal5,
# since around the SRAMs on Metal4 it is too long for the pin's slew limit.
CHANGE_WIDE_NETS := lost_record
CHANGE_WORK := build/flow/change

define change_route
	$(PYTHON_EXE) scripts/hold_route.py hold --input $(1) --nets $(2) $(if $(3),--drop $(3)) --output $(4).scratch.def
	CHANGE_SCRATCH=$(4).scratch.def CHANGE_ROUTED=$(4).routed.def CHANGE_TOP_LAYER=$(5) \
	  $(PNR) -log $(4).log flow/change_route.tcl > /dev/null || { tail -20 $(4).log; exit 1; }
	$(PYTHON_EXE) scripts/hold_route.py splice --input $(1) --routed $(4).routed.def --nets $(2) --output $(4).def
endef

$(CHANGE_DEF): $(STAMPS)/change.sha $(BASE_GDS)
	rm -f $@
	@mkdir -p $(CHANGE_WORK)
	$(PNR) -log build/flow/change.log flow/change.tcl > /dev/null || { tail -20 build/flow/change.log; exit 1; }
	printf '%s\n' $(CHANGE_WIDE_NETS) > $(CHANGE_WORK)/wide_nets.txt
	grep -vxF -f $(CHANGE_WORK)/wide_nets.txt build/flow/change_nets.txt > $(CHANGE_WORK)/narrow_nets.txt
	$(call change_route,build/flow/change_open.def,$(CHANGE_WORK)/narrow_nets.txt,$(CHANGE_WORK)/wide_nets.txt,$(CHANGE_WORK)/narrow,Metal4)
	$(call change_route,$(CHANGE_WORK)/narrow.def,$(CHANGE_WORK)/wide_nets.txt,,$(CHANGE_WORK)/wide,TopMetal1)
	$(PYTHON_EXE) scripts/def_layers.py $(ECO_DEF) $(CHANGE_WORK)/wide.def > build/flow/change_layers.txt
	@tail -2 build/flow/change_layers.txt
	cp $(CHANGE_WORK)/wide.def build/flow/change_spliced.def
	$(PNR) -log build/flow/change_check.log flow/change_check.tcl > /dev/null \
	  || { tail -20 build/flow/change_check.log; rm -f $@; exit 1; }
	cp build/flow/change_spliced.def $@
	@grep '^change:' build/flow/change.log build/flow/change_check.log

$(CHANGE_DB) build/flow/change.spef: $(CHANGE_DEF)

# Picture of the change: the touched nets between the report queue and spare group 15
picture-change: $(CHANGE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANGE_DEF) PICTURE_NETS=build/flow/change_nets.txt \
	  PICTURE=build/flow/change_full.png $(OPENROAD) -no_splash -exit scripts/change_picture.tcl \
	  > build/flow/change_picture.log 2>&1
	$(CONVERT) build/flow/change_full.png -resize 800x -colors 64 PNG8:doc/layout_change.png
