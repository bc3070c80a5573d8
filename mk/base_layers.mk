# INPUTS
# The targets read the GDS files as they stand and build neither revision, so each fails while
# a file is missing. This file sorts ahead of the layout files, whose variables appear only in
# recipes here.
BASE_LAYERS_BUILD = build/gds_check
BASE_LAYERS_PROCESSES = 4
# Each pair is the check's name, revision A's GDS and the B stepping's GDS.
BASE_LAYERS_TILES = \
    tile-b-status=build/tile/final=build/tile_b_status/final \
    tile-b=build/tile/final=build/tile_b/final \
    tile-1100-b-status=build/tile_1100/final=build/tile_1100_b_status/final \
    tile-1100-b=build/tile_1100/final=build/tile_1100_b/final
BASE_LAYERS_CLUSTERS = \
    cluster-b=build/cluster/final=build/cluster_b/final \
    cluster-b-status=build/cluster/final=build/cluster_b_status/final \
    cluster-1100-b-status=build/cluster_1100/final=build/cluster_1100_b_status/final \
    cluster-1100-b=build/cluster_1100/final=build/cluster_1100_b/final

base_layers = $(CHECKS)/base_layers.py --processes $(BASE_LAYERS_PROCESSES)

# $(1) pairs, $(2) top
base_layers_pairs = status=0; for pair in $(1); do \
    name=$${pair%%=*}; folders=$${pair\#*=}; \
    $(base_layers) --name base-layers-$$name --reference $${folders%%=*}/$(2).gds \
        --revised $${folders\#*=}/$(2).gds --record $(CHECKS_TABLE) || status=1; \
    done; exit $$status

# TILE AND CLUSTER
# Every tile at the B stepping is held to its grade's revision A, and every cluster's own layers
# to its grade's frozen cluster.
.PHONY: base-layers tile-base-layers cluster-base-layers
base-layers: tile-base-layers cluster-base-layers

tile-base-layers:
	@$(call base_layers_pairs,$(BASE_LAYERS_TILES),$(TILE_TOP))

cluster-base-layers:
	@$(call base_layers_pairs,$(BASE_LAYERS_CLUSTERS),$(CLUSTER_TOP))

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
