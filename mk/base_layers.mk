# INPUTS
# The targets read the GDS files as they stand and build neither revision, so each fails while
# a file is missing. This file sorts ahead of the layout files, whose variables appear only in
# recipes here.
BASE_LAYERS_BUILD = build/gds_check
BASE_LAYERS_PROCESSES = 4
BASE_LAYERS_TILE_B = build/tile_b_status build/tile_b
BASE_LAYERS_CLUSTER_B = build/cluster_b/final

base_layers = $(CHECKS)/base_layers.py --processes $(BASE_LAYERS_PROCESSES)

# TILE AND CLUSTER
# Both revision-B tiles, the one with the status register alone and the one with both changes,
# are held to revision A.
.PHONY: base-layers tile-base-layers cluster-base-layers
base-layers: tile-base-layers cluster-base-layers

tile-base-layers:
	@status=0; for build in $(BASE_LAYERS_TILE_B); do \
	    name=base-layers-$$(echo $$(basename $$build) | tr _ -); \
	    $(base_layers) --name $$name --reference $(TILE_FINAL)/$(TILE_TOP).gds \
	        --revised $$build/final/$(TILE_TOP).gds --record $(CHECKS_TABLE) || status=1; \
	done; exit $$status

cluster-base-layers:
	$(base_layers) --name base-layers-cluster-b --reference $(CLUSTER_FINAL)/$(CLUSTER_TOP).gds \
	    --revised $(BASE_LAYERS_CLUSTER_B)/$(CLUSTER_TOP).gds --record $(CHECKS_TABLE)

# SELF-TEST
# The revision-A tile must pass against itself, and fail against a copy with one cell moved by a
# site, a copy without the LVT implant, and a file that is not there.
BASE_LAYERS_CASES = $(BASE_LAYERS_BUILD)/selftest

.PHONY: base-layers-selftest
base-layers-selftest: CHECKS_BUILD = $(BASE_LAYERS_BUILD)
base-layers-selftest:
	@mkdir -p $(BASE_LAYERS_CASES)
	@python3 tests/cases/base_layers/make_bad_copies.py --gds $(TILE_FINAL)/$(TILE_TOP).gds --out $(BASE_LAYERS_CASES)
	@$(base_layers) --name base-layers-selftest --reference $(TILE_FINAL)/$(TILE_TOP).gds \
	    --revised $(TILE_FINAL)/$(TILE_TOP).gds > $(BASE_LAYERS_CASES)/good.txt 2>&1 || \
	    { tail -20 $(BASE_LAYERS_CASES)/good.txt; echo "base-layers-selftest: the tile failed against itself"; exit 1; }
	@echo "base-layers-selftest: the tile passes against itself"
	$(call expect_failure,base-layers-moved,FAIL base_layers_differing,$(base_layers) --name base-layers-selftest \
	    --reference $(TILE_FINAL)/$(TILE_TOP).gds --revised $(BASE_LAYERS_CASES)/cell_moved.gds)
	$(call expect_failure,base-layers-missing-layer,FAIL base_layers_missing,$(base_layers) \
	    --name base-layers-selftest --reference $(TILE_FINAL)/$(TILE_TOP).gds \
	    --revised $(BASE_LAYERS_CASES)/lvt_missing.gds)
	$(call expect_failure,base-layers-missing-file,FAIL base-layers-selftest: cannot run: no file,$(base_layers) \
	    --name base-layers-selftest --reference $(TILE_FINAL)/$(TILE_TOP).gds \
	    --revised $(BASE_LAYERS_CASES)/absent.gds)
