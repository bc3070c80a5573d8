# TILE FROM PLACEMENT TO GDS
# This file sorts after flow.mk, whose variables and stamp it uses.
TILE_FINAL = $(TILE_BUILD)/final
TILE_FAST_LIBS = $(subst _SS_,_FF_,$(TILE_LIBS)) $(SRAM_LIB)
TILE_ROUTE_ENV = $(TILE_ENV) FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" FLOW_HOOKS=$(PNR_HOOKS)
TILE_ROUTE_INPUTS = flow/common.tcl flow/corners.tcl $(TILE_SETTINGS) $(TILE_SDC) \
    $(if $(PNR_HOOKS),$(wildcard $(PNR_HOOKS)/*.tcl))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
TILE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(call setting,$(TILE_SETTINGS),VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TILE_CELL_GDS = $(foreach vt,$(call setting,$(TILE_SETTINGS),VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) stage, $(2) script, $(3) input from the stage before
define route_stage
$$(TILE_BUILD)/$(1).sha: $(2) $$(TILE_ROUTE_INPUTS) $(3) FORCE
	$$(stamp)
$$(TILE_BUILD)/$(1).odb: $$(TILE_BUILD)/$(1).sha
	@mkdir -p $$(TILE_BUILD)/logs
	@echo "$(1): $(2)"
	@$$(TILE_ROUTE_ENV) $$(PNR) $(2) > $$(TILE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $$(TILE_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call route_stage,09_cts,flow/clock_tree.tcl,$(TILE_BUILD)/08_place.odb))
$(eval $(call route_stage,10_groute,flow/global_route.tcl,$(TILE_BUILD)/09_cts.odb))
$(eval $(call route_stage,11_droute,flow/detail_route.tcl,$(TILE_BUILD)/10_groute.odb))

# The routed tile is extracted in a session of its own, and repaired only where it misses.
$(TILE_BUILD)/11_eco.sha: flow/extract.tcl flow/route_eco.tcl $(TILE_ROUTE_INPUTS) $(TILE_BUILD)/11_droute.odb FORCE
	$(stamp)

$(TILE_BUILD)/11_eco.odb: $(TILE_BUILD)/11_eco.sha
	@echo "11_eco: flow/route_eco.tcl"
	@$(TILE_ROUTE_ENV) FLOW_STAGE=11_droute $(PNR) flow/extract.tcl > $(TILE_BUILD)/logs/11_extract.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/11_extract.log; exit 1; }
	@$(TILE_ROUTE_ENV) $(PNR) flow/route_eco.tcl > $(TILE_BUILD)/logs/11_eco.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/11_eco.log; exit 1; }
	@grep '^ECO' $(TILE_BUILD)/logs/11_eco.log

# FINAL VIEWS
$(TILE_BUILD)/12_final.sha: flow/final.tcl $(TILE_ROUTE_INPUTS) $(TILE_BUILD)/11_eco.odb FORCE
	$(stamp)

$(TILE_FINAL)/$(TILE_TOP).def: $(TILE_BUILD)/12_final.sha
	@mkdir -p $(TILE_BUILD)/logs
	@echo "12_final: flow/final.tcl"
	@$(TILE_ROUTE_ENV) $(PNR) flow/final.tcl > $(TILE_BUILD)/logs/12_final.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/12_final.log; exit 1; }
	@cat $(TILE_BUILD)/reports/12_final_summary.txt

$(TILE_BUILD)/gds.sha: flow/merge_gds.py $(TILE_FINAL)/$(TILE_TOP).def FORCE
	$(stamp)

$(TILE_FINAL)/$(TILE_TOP).gds: $(TILE_BUILD)/gds.sha
	@echo "gds: flow/merge_gds.py"
	@python3 flow/merge_gds.py --def $(TILE_FINAL)/$(TILE_TOP).def --top $(TILE_TOP) --tech $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(TILE_GDS_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --allow-empty 'fakeram*' \
	    --out $@ > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }

# Each corner's timing view comes from a session of its own, with an SDC that has no driving cells.
$(TILE_BUILD)/abstract.sha: flow/abstract.tcl $(TILE_ROUTE_INPUTS) $(TILE_FINAL)/$(TILE_TOP).def FORCE
	$(stamp)

$(TILE_FINAL)/$(TILE_TOP)_slow.lib: $(TILE_BUILD)/abstract.sha
	@echo "abstracts: flow/abstract.tcl"
	@grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_FINAL)/abstract.sdc
	@for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(TILE_LIBS) $(SRAM_LIB)"; else libs="$(TILE_FAST_LIBS)"; fi; \
	    $(TILE_ENV) FLOW_CORNER=$$corner FLOW_CORNER_LIBS="$$libs" FLOW_ABSTRACT_SDC=$(TILE_FINAL)/abstract.sdc \
	    $(PNR) flow/abstract.tcl > $(TILE_BUILD)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# The typical view serves the cluster's sign-off, which times its macros at the typical corner
# as well. It comes from the same routed tile, in a session of its own.
TILE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(TILE_LIBS)) $(SRAM_LIB)

$(TILE_FINAL)/$(TILE_TOP)_typical.lib: $(TILE_BUILD)/abstract.sha $(TILE_FINAL)/$(TILE_TOP)_slow.lib
	@echo "typical view: flow/abstract.tcl"
	@$(TILE_ENV) FLOW_CORNER=typical FLOW_CORNER_LIBS="$(TILE_TYPICAL_LIBS)" FLOW_ABSTRACT_SDC=$(TILE_FINAL)/abstract.sdc \
	    $(PNR) flow/abstract.tcl > $(TILE_BUILD)/logs/abstract_typical.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/abstract_typical.log; exit 1; }

TILE_PICTURE = doc/images/tile.png
$(TILE_PICTURE): $(TILE_FINAL)/$(TILE_TOP).def
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/image.tcl > $(TILE_BUILD)/logs/image_final.log 2>&1

.PHONY: tile-cts tile-groute tile-droute tile-eco tile-final tile-gds tile-abstract tile-views tile-picture tile-timing
tile-cts: $(TILE_BUILD)/09_cts.odb
tile-groute: $(TILE_BUILD)/10_groute.odb
tile-droute: $(TILE_BUILD)/11_droute.odb
tile-eco: $(TILE_BUILD)/11_eco.odb
tile-final: $(TILE_FINAL)/$(TILE_TOP).def
tile-gds: $(TILE_FINAL)/$(TILE_TOP).gds
tile-abstract: $(TILE_FINAL)/$(TILE_TOP)_slow.lib $(TILE_FINAL)/$(TILE_TOP)_typical.lib
tile-views: tile-gds tile-abstract
tile-picture: $(TILE_PICTURE)

# Sign-off timing of the routed tile, between layouts
tile-timing: tile-views
	signoff run signoff/tile.toml --only slack,electrical,clocks --out $(TILE_BUILD)/signoff-timing

# Ends of the crossbar handshake inputs, with their cells and clock arrival, at a stage of this
# build (PORT_ENDS_STAGE: 08_place, 09_cts, 10_groute or 11_eco); it builds nothing.
PORT_ENDS_STAGE = 09_cts
.PHONY: tile-port-ends
tile-port-ends:
	@$(TILE_ROUTE_ENV) FLOW_STAGE=$(PORT_ENDS_STAGE) $(PNR) flow/port_ends.tcl > $(TILE_BUILD)/logs/port_ends_$(PORT_ENDS_STAGE).log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/port_ends_$(PORT_ENDS_STAGE).log; exit 1; }
	@cat $(TILE_BUILD)/reports/$(PORT_ENDS_STAGE)_port_ends.txt

# A script of one's own in the flow's environment, on this build (SESSION=script.tcl)
.PHONY: tile-session
tile-session:
	@$(TILE_ROUTE_ENV) $(PNR) $(SESSION)
