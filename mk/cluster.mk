# TILE VIEWS
# The cluster places the hardened tile by its abstract, timing views and layout, from the tile's
# own build. CLUSTER_TILE_VIEWS can point at another build of the same tile.
CLUSTER_TILE_VIEWS = $(TILE_BUILD)/final
CLUSTER_TILE_LEF = $(CLUSTER_TILE_VIEWS)/link_tile.lef
CLUSTER_TILE_SLOW = $(CLUSTER_TILE_VIEWS)/link_tile_slow.lib
CLUSTER_TILE_FAST = $(CLUSTER_TILE_VIEWS)/link_tile_fast.lib
CLUSTER_TILE_GDS = $(CLUSTER_TILE_VIEWS)/link_tile.gds

CLUSTER_FAST_LIBS = $(subst _SS_,_FF_,$(CLUSTER_LIBS)) $(SRAM_LIB) $(CLUSTER_TILE_FAST)
CLUSTER_ENV = $(CLUSTER_SDC_VARS) FLOW_SETTINGS=$(CLUSTER_SETTINGS) FLOW_BUILD=$(CLUSTER_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$(CLUSTER_LIBS) $(SRAM_LIB) $(CLUSTER_TILE_SLOW)" \
    FLOW_FAST_LIBS="$(CLUSTER_FAST_LIBS)" FLOW_TILE_LEF=$(CLUSTER_TILE_LEF) FLOW_HOOKS=$(PNR_HOOKS)
CLUSTER_TILE_TIMING = $(CLUSTER_TILE_SLOW) $(CLUSTER_TILE_FAST)
CLUSTER_ROUTE_INPUTS = flow/corners.tcl $(CLUSTER_TILE_TIMING) $(if $(PNR_HOOKS),$(wildcard $(PNR_HOOKS)/*.tcl))

# The abstract is written in the same session as the slow timing view.
$(CLUSTER_TILE_LEF): $(CLUSTER_TILE_SLOW)

# STAGES
$(eval $(call layout_stage,CLUSTER,02_floorplan,flow/cluster_floorplan.tcl,$(CLUSTER_NETLIST) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_SLOW)))
$(eval $(call layout_stage,CLUSTER,03_pdn,flow/cluster_pdn.tcl,$(CLUSTER_BUILD)/02_floorplan.odb))
$(eval $(call layout_stage,CLUSTER,04_scan,flow/scan_swap.tcl,$(CLUSTER_BUILD)/03_pdn.odb))
# Placement is timing-driven, so the tile's timing views are its inputs too.
$(eval $(call layout_stage,CLUSTER,05_gplace,flow/cluster_global_place.tcl,$(CLUSTER_BUILD)/04_scan.odb $(CLUSTER_TILE_TIMING)))
$(eval $(call layout_stage,CLUSTER,07_stitch,flow/cluster_scan_stitch.tcl,$(CLUSTER_BUILD)/05_gplace.odb))
$(eval $(call layout_stage,CLUSTER,08_place,flow/cluster_place.tcl,$(CLUSTER_BUILD)/07_stitch.odb $(CLUSTER_TILE_TIMING)))
$(eval $(call layout_stage,CLUSTER,09_cts,flow/cluster_clock_tree.tcl,$(CLUSTER_BUILD)/08_place.odb $(CLUSTER_ROUTE_INPUTS)))
$(eval $(call layout_stage,CLUSTER,10_groute,flow/cluster_global_route.tcl,$(CLUSTER_BUILD)/09_cts.odb $(CLUSTER_ROUTE_INPUTS)))
$(eval $(call layout_stage,CLUSTER,11_droute,flow/detail_route.tcl,$(CLUSTER_BUILD)/10_groute.odb $(CLUSTER_ROUTE_INPUTS)))

# The routed cluster is extracted in a session of its own, and repaired where hold misses.
$(CLUSTER_BUILD)/11_eco.sha: flow/extract.tcl flow/route_eco.tcl flow/common.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC) \
    $(CLUSTER_ROUTE_INPUTS) $(CLUSTER_BUILD)/11_droute.odb FORCE
	$(stamp)

$(CLUSTER_BUILD)/11_eco.odb: $(CLUSTER_BUILD)/11_eco.sha
	@echo "11_eco: flow/route_eco.tcl"
	@$(CLUSTER_ENV) FLOW_STAGE=11_droute $(PNR) flow/extract.tcl > $(CLUSTER_BUILD)/logs/11_extract.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/11_extract.log; exit 1; }
	@$(CLUSTER_ENV) $(PNR) flow/route_eco.tcl > $(CLUSTER_BUILD)/logs/11_eco.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/11_eco.log; exit 1; }
	@grep '^ECO' $(CLUSTER_BUILD)/logs/11_eco.log

.PHONY: cluster-floorplan cluster-pdn cluster-scan cluster-gplace cluster-stitch cluster-place cluster-cts \
    cluster-groute cluster-droute cluster-eco
cluster-floorplan: $(CLUSTER_BUILD)/02_floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/03_pdn.odb
cluster-scan: $(CLUSTER_BUILD)/04_scan.odb
cluster-gplace: $(CLUSTER_BUILD)/05_gplace.odb
cluster-stitch: $(CLUSTER_BUILD)/07_stitch.odb
cluster-place: $(CLUSTER_BUILD)/08_place.odb
cluster-cts: $(CLUSTER_BUILD)/09_cts.odb
cluster-groute: $(CLUSTER_BUILD)/10_groute.odb
cluster-droute: $(CLUSTER_BUILD)/11_droute.odb
cluster-eco: $(CLUSTER_BUILD)/11_eco.odb

# FINAL VIEWS
CLUSTER_FINAL = $(CLUSTER_BUILD)/final
# The reader takes relative LEF paths from the DEF's folder.
CLUSTER_GDS_LEFS = $(TILE_GDS_LEFS) $(abspath $(CLUSTER_TILE_LEF))

$(CLUSTER_BUILD)/12_final.sha: flow/cluster_final.tcl flow/common.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC) \
    $(CLUSTER_ROUTE_INPUTS) $(CLUSTER_BUILD)/11_eco.odb FORCE
	$(stamp)

$(CLUSTER_FINAL)/$(CLUSTER_TOP).def: $(CLUSTER_BUILD)/12_final.sha
	@mkdir -p $(CLUSTER_BUILD)/logs
	@echo "12_final: flow/cluster_final.tcl"
	@$(CLUSTER_ENV) $(PNR) flow/cluster_final.tcl > $(CLUSTER_BUILD)/logs/12_final.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/12_final.log; exit 1; }
	@cat $(CLUSTER_BUILD)/reports/12_final_summary.txt

# The tile's own layout fills its instances. Its SRAMs stay black boxes, as in the tile.
$(CLUSTER_BUILD)/gds.sha: flow/merge_gds.py $(CLUSTER_FINAL)/$(CLUSTER_TOP).def $(CLUSTER_TILE_GDS) FORCE
	$(stamp)

$(CLUSTER_FINAL)/$(CLUSTER_TOP).gds: $(CLUSTER_BUILD)/gds.sha
	@echo "gds: flow/merge_gds.py"
	@python3 flow/merge_gds.py --def $(CLUSTER_FINAL)/$(CLUSTER_TOP).def --top $(CLUSTER_TOP) --tech $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(CLUSTER_GDS_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS) $(CLUSTER_TILE_GDS)) \
	    --allow-empty 'fakeram*' --out $@ > $(CLUSTER_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/gds.log; exit 1; }

CLUSTER_PICTURE = doc/images/cluster.png
$(CLUSTER_PICTURE): $(CLUSTER_FINAL)/$(CLUSTER_TOP).def
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_image.tcl > $(CLUSTER_BUILD)/logs/image_final.log 2>&1

# Each corner's timing view comes from a session of its own, with an SDC that has no driving cells.
$(CLUSTER_BUILD)/abstract.sha: flow/cluster_abstract.tcl flow/common.tcl $(CLUSTER_SETTINGS) $(CLUSTER_SDC) \
    $(CLUSTER_TILE_SLOW) $(CLUSTER_TILE_FAST) $(CLUSTER_FINAL)/$(CLUSTER_TOP).def FORCE
	$(stamp)

$(CLUSTER_FINAL)/$(CLUSTER_TOP)_slow.lib: $(CLUSTER_BUILD)/abstract.sha
	@echo "abstracts: flow/cluster_abstract.tcl"
	@grep -v '^set_driving_cell' $(CLUSTER_SDC) > $(CLUSTER_FINAL)/abstract.sdc
	@for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(CLUSTER_LIBS) $(SRAM_LIB) $(CLUSTER_TILE_SLOW)"; \
	    else libs="$(CLUSTER_FAST_LIBS)"; fi; \
	    $(CLUSTER_ENV) FLOW_CORNER=$$corner FLOW_CORNER_LIBS="$$libs" FLOW_ABSTRACT_SDC=$(CLUSTER_FINAL)/abstract.sdc \
	    $(PNR) flow/cluster_abstract.tcl > $(CLUSTER_BUILD)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: cluster-final cluster-gds cluster-abstract cluster-views cluster-check-final cluster-picture cluster-timing
cluster-final: $(CLUSTER_FINAL)/$(CLUSTER_TOP).def
cluster-gds: $(CLUSTER_FINAL)/$(CLUSTER_TOP).gds
cluster-abstract: $(CLUSTER_FINAL)/$(CLUSTER_TOP)_slow.lib
cluster-views: cluster-gds cluster-abstract
cluster-picture: $(CLUSTER_PICTURE)

cluster-check-final: cluster-final
	python3 flow/check_cluster_floorplan.py --def $(CLUSTER_FINAL)/$(CLUSTER_TOP).def --settings $(CLUSTER_SETTINGS) \
	    --lef $(CLUSTER_TILE_LEF)

# Sign-off timing of the routed cluster, between layouts, on this build and these tile views. The
# sign-off command also times the tiles at the typical corner.
cluster-timing: cluster-gds $(CLUSTER_TILE_VIEWS)/link_tile_typical.lib
	signoff run signoff/cluster.toml --only slack,electrical,clocks -D build=$(CLUSTER_BUILD) \
	    -D tile=$(patsubst %/final,%,$(CLUSTER_TILE_VIEWS)) --out $(CLUSTER_BUILD)/signoff-timing

# CHECKS OF THE PLACED CLUSTER
.PHONY: cluster-paths cluster-check cluster-check-selftest cluster-image
cluster-paths: cluster-place
	@$(CLUSTER_ENV) $(PNR) flow/paths.tcl > $(CLUSTER_BUILD)/logs/paths.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/paths.log; exit 1; }
	@cat $(CLUSTER_BUILD)/reports/08_place_paths.txt

cluster-check: cluster-place
	python3 flow/check_cluster_floorplan.py --def $(CLUSTER_BUILD)/08_place.def --settings $(CLUSTER_SETTINGS) \
	    --lef $(CLUSTER_TILE_LEF)

# The check must fail on a cluster with a tile unmirrored, a deep north channel, a phy pin on the
# north edge, a pin on M8 and a port wired straight to a tile, and on a file that it can't read.
cluster-check-selftest:
	@mkdir -p $(CLUSTER_BUILD)
	@! python3 flow/check_cluster_floorplan.py --def tests/cases/cluster_floorplan/bad_cluster.def \
	    --settings $(CLUSTER_SETTINGS) --lef tests/cases/cluster_floorplan/tile.lef > $(CLUSTER_BUILD)/check_selftest.txt
	@for item in "orientation u_tile_4" "north channel" "pin sides" "routing layers" "port buffers"; do \
	    grep -q "^FAIL $$item" $(CLUSTER_BUILD)/check_selftest.txt || { echo "cluster-check-selftest: no failure on $$item"; exit 1; }; done
	@! python3 flow/check_cluster_floorplan.py --def tests/cases/cluster_floorplan/missing.def \
	    --settings $(CLUSTER_SETTINGS) --lef tests/cases/cluster_floorplan/tile.lef > /dev/null
	@echo "cluster-check-selftest: the cluster floorplan check fails where it must"

cluster-image: cluster-place
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(CLUSTER_BUILD)/08_place.def FLOW_IMAGE=$(CLUSTER_BUILD)/cluster_placed.png \
	$(CLUSTER_ENV) openroad -no_init -no_splash -exit flow/cluster_image.tcl > $(CLUSTER_BUILD)/logs/image.log 2>&1

# TILE PORT DELAYS
# The routed cluster's delays at the tile pins and the input and output delays that the tile's
# constraints must give them, on this build and this tile's build; it builds nothing. The tile's
# reference register is measured first, in a session of its own.
.PHONY: cluster-port-delays
cluster-port-delays:
	@mkdir -p $(CLUSTER_BUILD)/logs
	@$(TILE_ENV) FLOW_TILE_BUILD=$(TILE_BUILD) FLOW_PART=tile $(PNR) flow/port_delays.tcl \
	    > $(CLUSTER_BUILD)/logs/port_delays_tile.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/port_delays_tile.log; exit 1; }
	@$(CLUSTER_ENV) FLOW_TILE_BUILD=$(TILE_BUILD) FLOW_PART=cluster $(PNR) flow/port_delays.tcl \
	    > $(CLUSTER_BUILD)/logs/port_delays.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/port_delays.log; exit 1; }
	@cat $(CLUSTER_BUILD)/reports/port_delays.txt
