# REVISION B
# This file sorts after flow.mk, whose variables and stamp it uses, and ahead of route.mk, whose
# variables only its recipes may use.
# Both changes start from the database that revision A's final views are written from: routed,
# repaired and filled. final.tcl writes no database of its own.
ECO_START = build/tile/11_eco.odb
ECO_START_DEF = build/tile/final/$(TILE_TOP).def
TILE_B_STATUS_BUILD = build/tile_b_status
TILE_B_BUILD = build/tile_b
ECO_BUILDS = $(TILE_B_STATUS_BUILD) $(TILE_B_BUILD)
ECO_INPUTS = flow/eco_common.tcl flow/common.tcl flow/corners.tcl $(TILE_SETTINGS) $(TILE_SDC)

# A revision-B build takes its views from route.mk's own rules, run by a second make with
# TILE_BUILD set to that build. The rules below must not stand beside route.mk's there, which
# name the same files.
ifeq ($(filter $(TILE_BUILD),$(ECO_BUILDS)),)

# The released masks lie under every change, so the frozen start's final DEF must be its
# release's before an ECO runs. The DEF is written from the start database and is no input of
# the stage's stamp.
# $(1) build, $(2) script, $(3) start database, $(4) frozen start, $(5) its final DEF
define eco_stage
$(1)/11_eco.sha: $(2) $$(ECO_INPUTS) $(3) FORCE
	$$(stamp)

$(1)/11_eco.odb: $(1)/11_eco.sha | $(5)
	@mkdir -p $(1)/logs
	@$$(released_masks) --name $(4) --def $(5)
	@echo "11_eco: $(2) on $(3)"
	@$$(TILE_ROUTE_ENV) FLOW_BUILD=$(1) FLOW_ECO_START=$(3) $$(PNR) $(2) > $(1)/logs/11_eco.log 2>&1 \
	    || { tail -20 $(1)/logs/11_eco.log; exit 1; }
	@grep '^ECO' $(1)/logs/11_eco.log
endef

$(eval $(call eco_stage,$(TILE_B_STATUS_BUILD),flow/eco_idle_close.tcl,$(ECO_START),tile,$(ECO_START_DEF)))
$(eval $(call eco_stage,$(TILE_B_BUILD),flow/eco_credit_reserve.tcl,$(TILE_B_STATUS_BUILD)/11_eco.odb,tile,$(strip \
    $(ECO_START_DEF))))

# $(1) target prefix, $(2) level, $(3) build, $(4) design, $(5) RTL patches of the build,
# $(6) target that builds its sources
define eco_views
.PHONY: $(1)-eco $(1)-synth $(1)-views $(1)-checks $(1)-equiv $(1)-kept-modules
$(1)-eco: $(3)/11_eco.odb

# A second proof beside the sign-off command's equivalence check, run by hand: the patched RTL
# against its resynthesized netlist, and that against the final netlist of the ECO.
$(1)-equiv: $(1)-views
	EQUIV_THREADS=$$(EQUIV_THREADS) $$(EQUIV) $$(TILE_TOP) $(3)/equiv "$$(TILE_LIBS) $$(SRAM_LIB)" \
	    $(3)/synth $(3)/final/$$(TILE_TOP).v

# The kept units take their port times from revision A's run, and the operators are built as
# that run built them, so that what the change does not touch comes out gate for gate the same.
$(1)-synth: $(6) $$(TILE_NETLIST)
	@$$(MAKE) --no-print-directory tile-synth TILE_BUILD=$(3) TILE_DESIGN=$(4) \
	    TILE_SYNTH_LIKE=$$(TILE_BUILD)/synth/choices.txt TILE_SYNTH_BORDERS=$$(TILE_BUILD)/synth/borders.txt

# Every kept unit that no patch touches must come out as revision A's synthesis built it.
$(1)-kept-modules: $(1)-synth
	$$(CHECKS)/kept_modules.py --level $(2) --reference $$(TILE_NETLIST) --netlist $(3)/synth/$$(TILE_TOP).v \
	    --keep "$$(call setting,$$(TILE_SETTINGS),KEEP_MODULES)" $$(addprefix --patch ,$(5)) --record $$(CHECKS_TABLE)

$(1)-views: $(3)/11_eco.odb $(1)-synth
	@$$(MAKE) --no-print-directory -o $(3)/11_eco.odb tile-views TILE_BUILD=$(3)

# The cells are those of revision A, so the SLVT share is read from the final layout.
$(1)-checks: $(1)-views
	@status=0; \
	$$(MAKE) --no-print-directory $(1)-kept-modules || status=1; \
	$$(MAKE) --no-print-directory -o tile-place tile-shift TILE_BUILD=$(3) \
	    TILE_SHIFT_NETLIST=$(3)/final/$$(TILE_TOP).v SHIFT_LEVEL=$(2) || status=1; \
	$$(MAKE) --no-print-directory -o tile-place tile-spare-area TILE_BUILD=$(3) \
	    SPARE_LEVEL=$(2) SPARE_DEF=$$(TILE_BUILD)/final/$$(TILE_TOP).def SPARE_USED=$(3)/final/$$(TILE_TOP).def \
	    SPARE_HEAVY_MIN_SHARE=$$(SPARE_MIN_SHARE) SPARE_HEAVY_FLOPS=1 || status=1; \
	$$(CHECKS)/slvt_share.py --level $(2) --design $(3)/final/$$(TILE_TOP).def --limit $$(SLVT_LIMIT) \
	    --record $$(CHECKS_TABLE) || status=1; \
	$$(CHECKS)/reset_xcheck.py --level $(2) --design $(4) --bench tb/xcheck_tile_tb.sv \
	    --model $$(SRAM_MODEL) --model $$(ICG_MODEL) --simulator "$$(SIM_RUN)" --control "$$(CONTROL_OUTPUTS)" \
	    --work $$(CHECKS_BUILD)/reset-$(2) --record $$(CHECKS_TABLE) || status=1; \
	exit $$$$status
endef

$(eval $(call eco_views,tile-b-status,tile_b_status,$(TILE_B_STATUS_BUILD),designs/tile_b_status.json,$(strip \
    eco/idle_close/rtl.patch),rev-b-sources))
$(eval $(call eco_views,tile-b,tile_b,$(TILE_B_BUILD),designs/tile_b.json,$(strip \
    eco/idle_close/rtl.patch eco/credit_reserve/rtl.patch),rev-b-sources))

endif
