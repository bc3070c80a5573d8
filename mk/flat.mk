# FLAT TIMING INPUTS
# The cluster is timed with each tile's own netlist and parasitics in place of the tile's timing
# view. The target reads the final views as they stand and builds neither level, so it runs after
# cluster-gds and tile-views and fails while a view is missing.
FLAT_BUILD = build/flat
FLAT_THREADS = 4
FLAT_TILE_VIEWS = $(TILE_BUILD)/final
FLAT_CLUSTER_FINAL = $(CLUSTER_BUILD)/final
FLAT_INSTANCES = $(call setting,$(CLUSTER_SETTINGS),TILES_WEST) $(call setting,$(CLUSTER_SETTINGS),TILES_EAST)
FLAT_MODES = func=$(CLUSTER_SDC) shift=$(call setting,$(CLUSTER_SETTINGS),SHIFT_SDC)
FLAT_PATHS = 3
# Mode in which the clock arrival at the port registers is judged
FLAT_PORT_MODES = func
# Share of loaded nets, in percent, that may lack parasitics
FLAT_UNANNOTATED_LIMIT = 0.1

# LIBRARIES
# Both levels' threshold flavours, with the SRAM's typical view at both corners
FLAT_VT = $(sort $(call setting,$(TILE_SETTINGS),VT) $(call setting,$(CLUSTER_SETTINGS),VT))
FLAT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLAT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
FLAT_SLOW_LIBS = $(call slow_libs,$(FLAT_VT)) $(SRAM_LIB)
FLAT_FAST_LIBS = $(subst _SS_,_FF_,$(call slow_libs,$(FLAT_VT))) $(SRAM_LIB)

flat_timing = $(CHECKS)/flat_timing.py --timer "$(PNR)" --script flow/flat_timing.tcl \
    $(addprefix --lef ,$(FLAT_LEFS)) $(addprefix --slow-lib ,$(FLAT_SLOW_LIBS)) \
    $(addprefix --fast-lib ,$(FLAT_FAST_LIBS)) --unannotated $(FLAT_UNANNOTATED_LIMIT) --paths $(FLAT_PATHS) \
    $(addprefix --port-mode ,$(FLAT_PORT_MODES))

# FLAT TIMING
.PHONY: flat-timing flat-timing-selftest
flat-timing flat-timing-selftest: PNR_THREADS = $(FLAT_THREADS)

flat-timing:
	$(CLUSTER_SDC_VARS) $(flat_timing) --top $(CLUSTER_TOP) --top-netlist $(FLAT_CLUSTER_FINAL)/$(CLUSTER_TOP).v \
	    --top-spef $(FLAT_CLUSTER_FINAL)/$(CLUSTER_TOP).spef --block $(TILE_TOP) \
	    --block-netlist $(FLAT_TILE_VIEWS)/$(TILE_TOP).v --block-spef $(FLAT_TILE_VIEWS)/$(TILE_TOP).spef \
	    --instances "$(FLAT_INSTANCES)" $(addprefix --mode ,$(FLAT_MODES)) --work $(FLAT_BUILD)/cluster \
	    --record $(CHECKS_TABLE)

# SELF-TEST
# A top with two copies of a small block must pass and find the port registers inside the
# blocks. It must fail with the top's SPEF read for the block, with a block SPEF that lacks a
# loaded net, with an instance that the top doesn't have, with a clock that the paths can't
# meet, and with one block clocked late through an extra buffer.
FLAT_CASE = tests/cases/flat
flat_case = $(flat_timing) --top flat_top --top-netlist $(FLAT_CASE)/flat_top.v --top-spef $(FLAT_CASE)/flat_top.spef \
    --block flat_block --block-netlist $(FLAT_CASE)/flat_block.v --instances "u_block_0 u_block_1"

flat-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@$(flat_case) --block-spef $(FLAT_CASE)/flat_block.spef --mode func=$(FLAT_CASE)/flat.sdc \
	    --work $(FLAT_BUILD)/selftest/good > $(CHECKS_BUILD)/selftest/flat-good.txt 2>&1 || \
	    { tail -20 $(CHECKS_BUILD)/selftest/flat-good.txt; echo "flat-timing-selftest: the good case failed"; exit 1; }
	@grep -q "^func_slow clk: 4 port registers, 2 of them in blocks" $(CHECKS_BUILD)/selftest/flat-good.txt || \
	    { echo "flat-timing-selftest: the good case did not find the blocks' port registers"; exit 1; }
	@echo "flat-timing-selftest: the good case passes"
	$(call expect_failure,flat-wrong-spef,FAIL flat-timing: cannot run: $(FLAT_CASE)/flat_top.spef describes,\
	    $(flat_case) --block-spef $(FLAT_CASE)/flat_top.spef --mode func=$(FLAT_CASE)/flat.sdc \
	    --work $(FLAT_BUILD)/selftest/wrong-spef)
	$(call expect_failure,flat-partial-spef,FAIL flat_unannotated_pct,\
	    $(flat_case) --block-spef $(FLAT_CASE)/flat_block_partial.spef --mode func=$(FLAT_CASE)/flat.sdc \
	    --work $(FLAT_BUILD)/selftest/partial-spef)
	$(call expect_failure,flat-missing-instance,FAIL flat-timing: cannot run: the func session,\
	    $(flat_timing) --top flat_top --top-netlist $(FLAT_CASE)/flat_top.v --top-spef $(FLAT_CASE)/flat_top.spef \
	    --block flat_block --block-netlist $(FLAT_CASE)/flat_block.v --instances "u_block_0 u_block_2" \
	    --block-spef $(FLAT_CASE)/flat_block.spef --mode func=$(FLAT_CASE)/flat.sdc \
	    --work $(FLAT_BUILD)/selftest/missing-instance)
	$(call expect_failure,flat-slack,FAIL flat_setup_func_slow_ps,\
	    $(flat_case) --block-spef $(FLAT_CASE)/flat_block.spef --mode func=$(FLAT_CASE)/flat_fast_clock.sdc \
	    --work $(FLAT_BUILD)/selftest/slack)
	$(call expect_failure,flat-late-block,FAIL port_register_spread_func_slow_clk_ps,\
	    $(flat_timing) --top flat_top_late --top-netlist $(FLAT_CASE)/flat_top_late.v \
	    --top-spef $(FLAT_CASE)/flat_top_late.spef --block flat_block --block-netlist $(FLAT_CASE)/flat_block.v \
	    --instances "u_block_0 u_block_1" --block-spef $(FLAT_CASE)/flat_block.spef \
	    --mode func=$(FLAT_CASE)/flat.sdc --work $(FLAT_BUILD)/selftest/late-block)
