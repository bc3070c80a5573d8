# INPUTS AND LIMITS
CHECKS_BUILD = build/checks
CHECKS_TABLE = runs/checks.csv
CHECKS = python3 signoff/checks
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
ICG_MODEL = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL = tb/models/fakeram_256x128.sv
CONTROL_OUTPUTS = *_valid *_ready *_sof *_eof *_err *_kind *_last scan_out
SLVT_LIMIT = 32
SPARE_REGION = 25
SPARE_MIN_SHARE = 2.0
SPARE_HEAVY_MIN_SHARE = 2.5
SPARE_HEAVY = --heavy '*u_credit_check*' --heavy 'u_regs.*' --heavy 'u_conn.*'
CLUSTER_SLVT_INPUT = build/cluster/synth/link_cluster.v
CLUSTER_SHIFT_NETLIST = build/cluster/08_place.v
TILE_SHIFT_NETLIST = $(TILE_BUILD)/08_place.v
SPARE_LEVEL = tile
# Spares are judged on the final layout, where clock-tree and repair buffers count as cell area.
SPARE_DEF = $(TILE_BUILD)/final/$(TILE_TOP).def
# Revision B counts the spares left unwired in SPARE_USED, over revision A's final cells, where
# every region needs the base share and one flop.
SPARE_USED =
SPARE_HEAVY_FLOPS = 2

# GROUPS
.PHONY: checks tile-checks cluster-checks checks-selftest
tile-checks: tile-reset tile-shift tile-slvt tile-spare-area tile-bench-figures
cluster-checks: cluster-reset cluster-shift cluster-slvt cluster-bench-figures
checks: tile-checks cluster-checks

# RESET
.PHONY: tile-reset cluster-reset tile_1100-reset cluster_1100-reset
tile-reset cluster-reset tile_1100-reset cluster_1100-reset: %-reset:
	$(CHECKS)/reset_xcheck.py --level $* --design designs/$*.json --bench tb/xcheck_$(firstword $(subst _, ,$*))_tb.sv \
	    --model $(SRAM_MODEL) --model $(ICG_MODEL) --simulator "$(SIM_RUN)" --control "$(CONTROL_OUTPUTS)" \
	    --work $(CHECKS_BUILD)/reset-$* --record $(CHECKS_TABLE)

# SCAN SHIFT
# The cluster's chains pass through the tiles, whose own netlist stands in for each copy. The
# cluster target has no layout stage to depend on yet, so it fails until that netlist exists.
.PHONY: tile-shift cluster-shift
SHIFT_LEVEL = tile
tile-shift: tile-place
	$(CHECKS)/scan_shift.py --level $(SHIFT_LEVEL) --netlist $(TILE_SHIFT_NETLIST) \
	    --chains $(call setting,$(TILE_SETTINGS),CHAINS) --bench tb/scan_tile_tb.sv --cells $(CELL_MODELS) \
	    --model $(SRAM_MODEL) --simulator "$(SIM_RUN)" --work $(CHECKS_BUILD)/shift-$(SHIFT_LEVEL) --record $(CHECKS_TABLE)

cluster-shift:
	$(CHECKS)/scan_shift.py --level cluster --netlist $(CLUSTER_SHIFT_NETLIST) \
	    --block $(TILE_TOP)=$(TILE_SHIFT_NETLIST) --chains 34 --bench tb/scan_cluster_tb.sv \
	    --cells $(CELL_MODELS) --model $(SRAM_MODEL) --simulator "$(SIM_RUN)" \
	    --work $(CHECKS_BUILD)/shift-cluster --record $(CHECKS_TABLE)

# SLVT SHARE
.PHONY: tile-slvt cluster-slvt
SLVT_DEF = $(TILE_BUILD)/08_place.def
tile-slvt: tile-place
	$(CHECKS)/slvt_share.py --level tile --design $(SLVT_DEF) --limit $(SLVT_LIMIT) \
	    --record $(CHECKS_TABLE)

cluster-slvt: cluster-synth
	$(CHECKS)/slvt_share.py --level cluster --design $(CLUSTER_SLVT_INPUT) --limit $(SLVT_LIMIT) \
	    --record $(CHECKS_TABLE)

# SPARE AREA
# Revision B is checked with SPARE_LEVEL set to its own name and SPARE_USED to its layout.
.PHONY: tile-spare-area
tile-spare-area: $(SPARE_DEF)
	$(CHECKS)/spare_area.py --level $(SPARE_LEVEL) --def $(SPARE_DEF) $(TILE_LEFS) --region $(SPARE_REGION) \
	    --share $(SPARE_MIN_SHARE) --heavy-share $(SPARE_HEAVY_MIN_SHARE) --heavy-flops $(SPARE_HEAVY_FLOPS) \
	    $(SPARE_HEAVY) $(if $(SPARE_USED),--used $(SPARE_USED)) --record $(CHECKS_TABLE)

# BENCH FIGURES
# These read the report of the last bench run (make tile-bench) and don't run it again. make
# signoff points them at its whole runs instead.
BENCH_REPORT_ROOT = $(CHECK_OUT)
BENCH_REPORT_SUFFIX = -bench

# A revision takes the limits of its level (tile_b of tile).
BENCH_LEVELS = tile cluster tile_b_status tile_b cluster_b cluster_b_status tile_1100 cluster_1100 \
    tile_1100_b_status tile_1100_b cluster_1100_b_status cluster_1100_b

.PHONY: $(addsuffix -bench-figures,$(BENCH_LEVELS))
$(addsuffix -bench-figures,$(BENCH_LEVELS)): %-bench-figures:
	$(CHECKS)/bench_figures.py --level $* --report $(BENCH_REPORT_ROOT)/$*$(BENCH_REPORT_SUFFIX)/report.json \
	    --limits signoff/$(firstword $(subst _, ,$*)).limits.toml --record $(CHECKS_TABLE)

# SELF-TEST
# expect_failure runs a check on a bad case and passes only when the check fails for the
# expected reason. $(1) name, $(2) line that the failure must print, $(3) command
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/selftest
	@if $(3) > $(CHECKS_BUILD)/selftest/$(1).txt 2>&1; then \
	    echo "checks-selftest: $(1) passed a bad case"; exit 1; fi
	@grep -q "^$(2)" $(CHECKS_BUILD)/selftest/$(1).txt || \
	    { tail -5 $(CHECKS_BUILD)/selftest/$(1).txt; echo "checks-selftest: $(1) failed without '$(2)'"; exit 1; }
	@echo "checks-selftest: $(1) fails where it must"
endef

checks-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@sed -f tests/cases/checks/gate_without_reset.sed rtl/tile_regs.sv > $(CHECKS_BUILD)/selftest/tile_regs.sv
	@! cmp -s rtl/tile_regs.sv $(CHECKS_BUILD)/selftest/tile_regs.sv || \
	    { echo "checks-selftest: the reset case no longer changes rtl/tile_regs.sv"; exit 1; }
	$(call expect_failure,reset,FAIL unknown_gated_registers,$(CHECKS)/reset_xcheck.py --level tile \
	    --design designs/tile.json --bench tb/xcheck_tile_tb.sv --model $(SRAM_MODEL) --model $(ICG_MODEL) \
	    --replace rtl/tile_regs.sv=$(CHECKS_BUILD)/selftest/tile_regs.sv --simulator "$(SIM_RUN)" \
	    --control "$(CONTROL_OUTPUTS)" --work $(CHECKS_BUILD)/selftest/reset)
	$(call expect_failure,shift,FAIL chain 2,$(CHECKS)/scan_shift.py --level tile \
	    --netlist tests/cases/checks/scan_enable_tied.v --chains 4 --bench tb/scan_tile_tb.sv \
	    --cells $(CELL_MODELS) --simulator "$(SIM_RUN)" --work $(CHECKS_BUILD)/selftest/shift)
	$(call expect_failure,slvt,FAIL slvt_pct,$(CHECKS)/slvt_share.py --level tile \
	    --design tests/cases/checks/slvt_heavy.v --limit $(SLVT_LIMIT))
	$(call expect_failure,spare-area,FAIL spare_regions_short,$(CHECKS)/spare_area.py --level tile \
	    --def tests/cases/checks/spares_short.def $(TILE_LEFS) --region $(SPARE_REGION) \
	    --share $(SPARE_MIN_SHARE) --heavy-share $(SPARE_HEAVY_MIN_SHARE) $(SPARE_HEAVY))
	$(call expect_failure,spare-area-used,FAIL spare_regions_short,$(CHECKS)/spare_area.py --level tile \
	    --def tests/cases/checks/spares_full.def --used tests/cases/checks/spares_used.def $(TILE_LEFS) \
	    --region $(SPARE_REGION) --share $(SPARE_MIN_SHARE) --heavy-share $(SPARE_MIN_SHARE) --heavy-flops 1 $(SPARE_HEAVY))
	@$(CHECKS)/spare_area.py --level tile --def tests/cases/checks/spares_full.def \
	    --used tests/cases/checks/spares_buffered.def $(TILE_LEFS) --region $(SPARE_REGION) --share $(SPARE_MIN_SHARE) \
	    --heavy-share $(SPARE_MIN_SHARE) --heavy-flops 1 $(SPARE_HEAVY) > $(CHECKS_BUILD)/selftest/spare-area-buffered.txt 2>&1 || \
	    { tail -5 $(CHECKS_BUILD)/selftest/spare-area-buffered.txt; \
	      echo "checks-selftest: a spare tied through a repair buffer was taken as wired"; exit 1; }
	@echo "checks-selftest: spare-area-buffered passes where it must"
	$(call expect_failure,kept-modules,FAIL kept_modules_differing,$(CHECKS)/kept_modules.py --level selftest \
	    --reference tests/cases/checks/kept_reference.v --netlist tests/cases/checks/kept_revised.v \
	    --keep "tx_crc credit_check" --patch eco/credit_reserve/rtl.patch)
	$(call expect_failure,kept-modules-missing,FAIL kept_modules_missing,$(CHECKS)/kept_modules.py --level selftest \
	    --reference tests/cases/checks/kept_reference.v --netlist tests/cases/checks/kept_reference.v \
	    --keep "tx_crc rx_crc")
	$(call expect_failure,bench-figures,FAIL bench_frame_cycles,$(CHECKS)/bench_figures.py --level tile \
	    --report tests/cases/checks/bench_slow.json --limits signoff/tile.limits.toml)
