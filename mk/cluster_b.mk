# REVISION-B CLUSTER
# The cluster's own cells and wiring stay those of revision A, and only the tile macro changes.
# The routed database of revision A is taken as it is, and cluster.mk's own rules then write the
# final views, the GDS and the timing views from it in a second make, with CLUSTER_BUILD and
# CLUSTER_TILE_VIEWS pointing at revision B.
CLUSTER_B_BUILD = build/cluster_b
CLUSTER_B_FINAL = $(CLUSTER_B_BUILD)/final
CLUSTER_B_TILE_VIEWS = build/tile_b/final
CLUSTER_B_MAKE = $(MAKE) --no-print-directory -o $(CLUSTER_B_BUILD)/11_eco.odb CLUSTER_BUILD=$(CLUSTER_B_BUILD) \
    CLUSTER_TILE_VIEWS=$(CLUSTER_B_TILE_VIEWS)

# The second make must not see these rules, which name its own routed database.
ifneq ($(CLUSTER_BUILD),$(CLUSTER_B_BUILD))
CLUSTER_B_START = $(CLUSTER_BUILD)/11_eco.odb
CLUSTER_B_TILE_LEF = $(CLUSTER_B_TILE_VIEWS)/$(TILE_TOP).lef
CLUSTER_A_TILE_LEF = $(TILE_BUILD)/final/$(TILE_TOP).lef

# ROUTED CLUSTER
# The database holds the tile's abstract of revision A, so it serves only while revision B's
# abstract is the same file, as a metal-only change with frozen pins keeps it. Revision A's files
# are hashed into the stamp, not named as inputs, so that this stage never rebuilds them. Read
# back from the final DEF instead, the database extracted with about 40% more resistance on long
# nets and moved the clock arrival by 7 ps.
$(CLUSTER_B_BUILD)/11_import.sha: STAMP_TEXT = $(shell sha256sum $(CLUSTER_B_START) $(CLUSTER_A_TILE_LEF) 2>&1)
$(CLUSTER_B_BUILD)/11_import.sha: $(CLUSTER_B_TILE_LEF) FORCE
	$(stamp)

$(CLUSTER_B_BUILD)/11_eco.odb: $(CLUSTER_B_BUILD)/11_import.sha
	@echo "11_import: $(CLUSTER_B_START)"
	@cmp -s $(CLUSTER_A_TILE_LEF) $(CLUSTER_B_TILE_LEF) || \
	    { echo "11_import: $(CLUSTER_B_TILE_LEF) differs from $(CLUSTER_A_TILE_LEF)"; exit 1; }
	@cp $(CLUSTER_B_START) $@

# FINAL VIEWS
.PHONY: cluster-b-import cluster-b-views cluster-b-check-final cluster-b-timing
cluster-b-import: $(CLUSTER_B_BUILD)/11_eco.odb

cluster-b-views: cluster-b-import
	@$(CLUSTER_B_MAKE) cluster-views cluster-typical

cluster-b-check-final: cluster-b-views
	@$(CLUSTER_B_MAKE) cluster-check-final

# Sign-off timing of the revision-B cluster between layouts
cluster-b-timing: cluster-b-views
	signoff run signoff/cluster_b.toml --only slack,electrical,clocks --out $(CLUSTER_B_BUILD)/signoff-timing

# FLAT TIMING
# Both levels of revision B, timed flat. The rows go into the build's own table, because the
# check records under one name and revision A's rows stand in the project's table.
.PHONY: flat-timing-b
flat-timing-b:
	@$(MAKE) --no-print-directory flat-timing FLAT_TILE_VIEWS=$(CLUSTER_B_TILE_VIEWS) \
	    FLAT_CLUSTER_FINAL=$(CLUSTER_B_FINAL) FLAT_BUILD=$(CLUSTER_B_BUILD)/flat \
	    CHECKS_TABLE=$(CLUSTER_B_BUILD)/checks.csv

endif
