# CLUSTERS AT THE B STEPPING
# The cluster's own cells and wiring stay those of revision A, and only the tile macro changes.
# The routed database of revision A is taken as it is, and cluster.mk's own rules then write the
# final views, the GDS and the timing views from it in a second make, with CLUSTER_BUILD and
# CLUSTER_TILE_VIEWS pointing at the B stepping.
CLUSTER_B_BUILD = build/cluster_b
CLUSTER_B_FINAL = $(CLUSTER_B_BUILD)/final
CLUSTER_B_TILE_VIEWS = build/tile_b/final
CLUSTER_B_STATUS_BUILD = build/cluster_b_status
CLUSTER_B_MAKE_BASE = $(MAKE) --no-print-directory

# ROUTED CLUSTER
# The database holds the tile's abstract of revision A, so it serves only while the new tile's
# abstract is the same file, as a metal-only change with frozen pins keeps it. Revision A's files
# are hashed into the stamp, not named as inputs, so that this stage never rebuilds them. Read
# back from the final DEF instead, the database extracted with about 40% more resistance on long
# nets and moved the clock arrival by 7 ps. The frozen start's final DEF must be its release's.
# The rules stay out of the second make, whose own routed database they name.
# $(1) target prefix, $(2) level, $(3) build, $(4) tile views, $(5) frozen start's build, $(6) its
# tile's views, $(7) configuration of the frozen start, $(8) make of its grade, $(9) results table
define cluster_b_stepping
ifneq ($$(CLUSTER_BUILD),$(3))
$(3)/11_import.sha: STAMP_TEXT = $$(shell sha256sum $(5)/11_eco.odb $(6)/$$(TILE_TOP).lef 2>&1)
$(3)/11_import.sha: $(4)/$$(TILE_TOP).lef FORCE
	$$(stamp)

$(3)/11_eco.odb: $(3)/11_import.sha | $(5)/final/$$(CLUSTER_TOP).def
	@$$(released_masks) --name $(7) --def $(5)/final/$$(CLUSTER_TOP).def
	@echo "11_import: $(5)/11_eco.odb"
	@cmp -s $(6)/$$(TILE_TOP).lef $(4)/$$(TILE_TOP).lef || \
	    { echo "11_import: $(4)/$$(TILE_TOP).lef differs from $(6)/$$(TILE_TOP).lef"; exit 1; }
	@cp $(5)/11_eco.odb $$@

.PHONY: $(1)-import $(1)-views $(1)-check-final $(1)-timing $(1)-flat-timing $(1)-checks
$(1)-import: $(3)/11_eco.odb

$(1)-views: $(1)-import
	@$$($(8)) -o $(3)/11_eco.odb CLUSTER_BUILD=$(3) CLUSTER_TILE_VIEWS=$(4) cluster-views cluster-typical

$(1)-check-final: $(1)-views
	@$$($(8)) -o $(3)/11_eco.odb CLUSTER_BUILD=$(3) CLUSTER_TILE_VIEWS=$(4) cluster-check-final

# Sign-off timing between layouts
$(1)-timing: $(1)-views
	signoff run signoff/$(2).toml --only slack,electrical,clocks --out $(3)/signoff-timing

# Both levels timed flat. The rows go into the build's own table, because the check records
# under one name and revision A's rows stand in the project's table.
$(1)-flat-timing:
	@$$($(8)) flat-timing FLAT_TILE_VIEWS=$(4) FLAT_CLUSTER_FINAL=$(3)/final FLAT_BUILD=$(3)/flat \
	    CHECKS_TABLE=$(3)/checks.csv

# The chains run through the new tile's final netlist, which holds the new flop.
$(1)-checks:
	@status=0; \
	$$(CHECKS)/reset_xcheck.py --level $(2) --design designs/$(2).json --bench tb/xcheck_cluster_tb.sv \
	    --model $$(SRAM_MODEL) --model $$(ICG_MODEL) --simulator "$$(SIM_RUN)" --control "$$(CONTROL_OUTPUTS)" \
	    --work $$(CHECKS_BUILD)/reset-$(2) --record $(9) || status=1; \
	$$(CHECKS)/scan_shift.py --level $(2) --netlist $(5)/08_place.v --block $$(TILE_TOP)=$(4)/$$(TILE_TOP).v \
	    --chains 34 --bench tb/scan_cluster_tb.sv --cells $$(CELL_MODELS) --model $$(SRAM_MODEL) \
	    --simulator "$$(SIM_RUN)" --work $$(CHECKS_BUILD)/shift-$(2) --record $(9) || status=1; \
	$$(CHECKS)/slvt_share.py --level $(2) --design $(3)/final/$$(CLUSTER_TOP).v --limit $$(SLVT_LIMIT) \
	    --record $(9) || status=1; \
	exit $$$$status
endif
endef

$(eval $(call cluster_b_stepping,cluster-b,cluster_b,$(CLUSTER_B_BUILD),$(CLUSTER_B_TILE_VIEWS),build/cluster,$(strip \
    build/tile/final),cluster,CLUSTER_B_MAKE_BASE,$(CHECKS_TABLE)))
$(eval $(call cluster_b_stepping,cluster-b-status,cluster_b_status,$(CLUSTER_B_STATUS_BUILD),$(strip \
    build/tile_b_status/final),build/cluster,build/tile/final,cluster,CLUSTER_B_MAKE_BASE,$(CHECKS_TABLE)))

.PHONY: flat-timing-b
flat-timing-b: cluster-b-flat-timing cluster-b-status-flat-timing
