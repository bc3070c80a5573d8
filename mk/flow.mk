include tools/tools.mk

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB = $(LIB_DIR)/fakeram_256x128.lib
FLOW_THREADS = 8
slow_libs = $(foreach vt,$(1),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# SETTINGS
setting = $(strip $(shell sed -n 's/^$(2) *= *//p' $(1)))
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs, and of the settings in STAMP_TEXT, and is
# rewritten only when they change, so a stage reruns on new content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
SYNTH_SETTINGS = TOP DESIGN SDC SDC_VARS VT DONT_USE SYNTH_DONT_USE CLOCK_GATE CLOCK_GATE_BITS CLOCK_GATE_EXCEPT KEEP_MODULES KEEP_NETS BLACKBOX
synth_text = $(foreach name,$(SYNTH_SETTINGS),$(name)=$(call setting,$(1),$(name)))

# $(1) level, $(2) stage, $(3) script, $(4) input from the stage before
define layout_stage
$$($(1)_BUILD)/$(2).sha: $(3) flow/common.tcl $$($(1)_SETTINGS) $$($(1)_SDC) $(4) FORCE
	$$(stamp)
$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/$(2).sha
	@mkdir -p $$($(1)_BUILD)/logs
	@echo "$(2): $(3)"
	@$$($(1)_ENV) $$(PNR) $(3) > $$($(1)_BUILD)/logs/$(2).log 2>&1 || { tail -20 $$($(1)_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# TILE
TILE_SETTINGS = flow/tile.mk
TILE_BUILD = build/tile
TILE_TOP = $(call setting,$(TILE_SETTINGS),TOP)
TILE_DESIGN = $(call setting,$(TILE_SETTINGS),DESIGN)
TILE_SDC = $(call setting,$(TILE_SETTINGS),SDC)
TILE_LIBS = $(call slow_libs,$(call setting,$(TILE_SETTINGS),VT))
TILE_NETLIST = $(TILE_BUILD)/synth/$(TILE_TOP).v
TILE_LEFS = $(foreach vt,$(call setting,$(TILE_SETTINGS),VT),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# A speed grade's period and port budgets reach the constraints as environment variables.
TILE_SDC_VARS = $(call setting,$(TILE_SETTINGS),SDC_VARS)
TILE_ENV = $(TILE_SDC_VARS) FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_BUILD=$(TILE_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(TILE_LIBS) $(SRAM_LIB)"

$(TILE_BUILD)/synth/inputs.sha: STAMP_TEXT = $(call synth_text,$(TILE_SETTINGS))
# A revised tile is built like revision A's synthesis when TILE_SYNTH_LIKE names its choices.
# TILE_SYNTH_BORDERS names the times at the kept modules' ports that revision A's run wrote.
TILE_SYNTH_LIKE =
TILE_SYNTH_BORDERS =
$(TILE_BUILD)/synth/inputs.sha: $(TILE_DESIGN) $(call design_files,$(TILE_DESIGN)) $(SYNTH_SCRIPT) $(TILE_SDC) \
    $(TILE_SYNTH_LIKE) $(TILE_SYNTH_BORDERS) FORCE
	$(stamp)

$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.sha
	@mkdir -p $(TILE_BUILD)/logs
	@echo "01_synth: $(TILE_TOP)"
	@$(TILE_SDC_VARS) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TILE_TOP) SYNTH_OUT=$(TILE_BUILD)/synth SYNTH_LIKE=$(TILE_SYNTH_LIKE) \
	SYNTH_BORDERS=$(TILE_SYNTH_BORDERS) \
	SYNTH_FILES="$(call design_files,$(TILE_DESIGN))" SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(TILE_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	SYNTH_KEEP="$(call setting,$(TILE_SETTINGS),KEEP_MODULES)" \
	SYNTH_DONT_USE="$(call setting,$(TILE_SETTINGS),DONT_USE) $(call setting,$(TILE_SETTINGS),SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(call setting,$(TILE_SETTINGS),CLOCK_GATE)" \
	SYNTH_CLOCK_GATE_BITS="$(call setting,$(TILE_SETTINGS),CLOCK_GATE_BITS)" \
	SYNTH_CLOCK_GATE_EXCEPT="$(call setting,$(TILE_SETTINGS),CLOCK_GATE_EXCEPT)" \
	SYNTH_KEEP_NETS="$(call setting,$(TILE_SETTINGS),KEEP_NETS)" \
	SYNTH_BLACKBOX="$(call setting,$(TILE_SETTINGS),BLACKBOX)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(TILE_BUILD)/logs/01_synth.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/01_synth.log; exit 1; }

$(eval $(call layout_stage,TILE,02_floorplan,flow/floorplan.tcl,$(TILE_NETLIST)))
$(eval $(call layout_stage,TILE,03_pdn,flow/pdn.tcl,$(TILE_BUILD)/02_floorplan.odb))
$(eval $(call layout_stage,TILE,04_scan,flow/scan_swap.tcl,$(TILE_BUILD)/03_pdn.odb))
$(eval $(call layout_stage,TILE,05_gplace,flow/global_place.tcl,$(TILE_BUILD)/04_scan.odb))
$(eval $(call layout_stage,TILE,06_spares,flow/spares.tcl,$(TILE_BUILD)/05_gplace.odb))
$(eval $(call layout_stage,TILE,07_stitch,flow/scan_stitch.tcl,$(TILE_BUILD)/06_spares.odb))
$(eval $(call layout_stage,TILE,08_place,flow/detail_place.tcl,$(TILE_BUILD)/07_stitch.odb))

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gplace tile-spares tile-stitch tile-place
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/02_floorplan.odb
tile-pdn: $(TILE_BUILD)/03_pdn.odb
tile-scan: $(TILE_BUILD)/04_scan.odb
tile-gplace: $(TILE_BUILD)/05_gplace.odb
tile-spares: $(TILE_BUILD)/06_spares.odb
tile-stitch: $(TILE_BUILD)/07_stitch.odb
tile-place: $(TILE_BUILD)/08_place.odb

# Checks of the placed tile
.PHONY: tile-paths tile-check tile-image tile-equiv tile-early
tile-paths: tile-place
	@$(TILE_ENV) $(PNR) flow/paths.tcl > $(TILE_BUILD)/logs/paths.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/paths.log; exit 1; }
	@cat $(TILE_BUILD)/reports/08_place_paths.txt

tile-check: tile-place
	python3 flow/check_floorplan.py --def $(TILE_BUILD)/08_place.def --settings $(TILE_SETTINGS) $(TILE_LEFS) \
	    --limits signoff/tile.limits.toml

# The check must fail on a tile with a flipped SRAM, a cell in a halo, a phy pin on the north
# edge, a pin on M7, M7 in its settings and a flop off the chain, and on a file that it can't read.
.PHONY: flow-selftest
flow-selftest:
	@mkdir -p $(TILE_BUILD)
	@! python3 flow/check_floorplan.py --def tests/cases/floorplan/bad_tile.def \
	    --settings tests/cases/floorplan/bad_tile.mk $(TILE_LEFS) --limits signoff/tile.limits.toml \
	    > $(TILE_BUILD)/selftest.txt
	@for item in "orientation u_rm_rx" "keep-outs" "pin sides" "top layer setting" "routing layers" "every flop on a chain"; do \
	    grep -q "^FAIL $$item" $(TILE_BUILD)/selftest.txt || { echo "flow-selftest: no failure on $$item"; exit 1; }; done
	@! python3 flow/check_floorplan.py --def tests/cases/floorplan/missing.def \
	    --settings tests/cases/floorplan/bad_tile.mk $(TILE_LEFS) --limits signoff/tile.limits.toml > /dev/null
	@echo "flow-selftest: the floorplan check fails where it must"

tile-image: tile-place
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TILE_BUILD)/08_place.def FLOW_IMAGE=doc/images/tile_placed.png \
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1
	@python3 flow/png_note.py doc/images/tile_placed.png "Drawn by make tile-image from the placed tile's DEF"

tile-equiv: tile-place
	EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV) $(TILE_TOP) $(TILE_BUILD)/equiv "$(TILE_LIBS) $(SRAM_LIB)" \
	    $(TILE_BUILD)/synth $(TILE_BUILD)/08_place.v

tile-early: tile-place
	signoff run signoff/tile.toml --early $(TILE_BUILD)/08_place.def --out $(TILE_BUILD)/early

# CLUSTER
CLUSTER_SETTINGS = flow/cluster.mk
CLUSTER_BUILD = build/cluster
CLUSTER_TOP = $(call setting,$(CLUSTER_SETTINGS),TOP)
CLUSTER_DESIGN = $(call setting,$(CLUSTER_SETTINGS),DESIGN)
CLUSTER_SDC = $(call setting,$(CLUSTER_SETTINGS),SDC)
CLUSTER_LIBS = $(call slow_libs,$(call setting,$(CLUSTER_SETTINGS),VT))
CLUSTER_NETLIST = $(CLUSTER_BUILD)/synth/$(CLUSTER_TOP).v
CLUSTER_SDC_VARS = $(call setting,$(CLUSTER_SETTINGS),SDC_VARS)

$(CLUSTER_BUILD)/synth/inputs.sha: STAMP_TEXT = $(call synth_text,$(CLUSTER_SETTINGS))
$(CLUSTER_BUILD)/synth/inputs.sha: $(CLUSTER_DESIGN) $(call design_files,$(CLUSTER_DESIGN)) $(SYNTH_SCRIPT) $(CLUSTER_SDC) FORCE
	$(stamp)

$(CLUSTER_NETLIST): $(CLUSTER_BUILD)/synth/inputs.sha
	@mkdir -p $(CLUSTER_BUILD)/logs
	@echo "01_synth: $(CLUSTER_TOP)"
	@$(CLUSTER_SDC_VARS) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(CLUSTER_TOP) SYNTH_OUT=$(CLUSTER_BUILD)/synth \
	SYNTH_FILES="$(call design_files,$(CLUSTER_DESIGN))" SYNTH_SDC=$(CLUSTER_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(CLUSTER_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
	SYNTH_KEEP="$(call setting,$(CLUSTER_SETTINGS),KEEP_MODULES)" \
	SYNTH_DONT_USE="$(call setting,$(CLUSTER_SETTINGS),DONT_USE) $(call setting,$(CLUSTER_SETTINGS),SYNTH_DONT_USE)" \
	SYNTH_KEEP_NETS="$(call setting,$(CLUSTER_SETTINGS),KEEP_NETS)" \
	SYNTH_BLACKBOX="$(call setting,$(CLUSTER_SETTINGS),BLACKBOX)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(CLUSTER_BUILD)/logs/01_synth.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/01_synth.log; exit 1; }

.PHONY: cluster-synth cluster-early
cluster-synth: $(CLUSTER_NETLIST)

cluster-early: cluster-synth
	signoff run signoff/cluster.toml --early $(CLUSTER_NETLIST) --out $(CLUSTER_BUILD)/early
