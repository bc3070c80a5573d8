# CLUSTER TYPICAL VIEW
# Written like the slow and fast views, in a session of its own with the typical libraries and
# the tile's typical view. This file sorts after route.mk and cluster_b.mk, whose variables it uses.
CLUSTER_TYPICAL_LIBS = $(subst _SS_,_TT_,$(CLUSTER_LIBS)) $(SRAM_LIB) $(CLUSTER_TILE_VIEWS)/$(TILE_TOP)_typical.lib

$(CLUSTER_BUILD)/typical.sha: $(CLUSTER_BUILD)/abstract.sha $(CLUSTER_TILE_VIEWS)/$(TILE_TOP)_typical.lib FORCE
	$(stamp)

$(CLUSTER_FINAL)/$(CLUSTER_TOP)_typical.lib: $(CLUSTER_BUILD)/typical.sha $(CLUSTER_FINAL)/$(CLUSTER_TOP)_slow.lib
	@echo "typical view: flow/cluster_abstract.tcl"
	@$(CLUSTER_ENV) FLOW_CORNER=typical FLOW_CORNER_LIBS="$(CLUSTER_TYPICAL_LIBS)" \
	FLOW_ABSTRACT_SDC=$(CLUSTER_FINAL)/abstract.sdc $(PNR) flow/cluster_abstract.tcl \
	    > $(CLUSTER_BUILD)/logs/abstract_typical.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/abstract_typical.log; exit 1; }

.PHONY: cluster-typical
cluster-typical: $(CLUSTER_FINAL)/$(CLUSTER_TOP)_typical.lib

# HAND-OFF
# One folder a revision and level, each with a MANIFEST of its files' sha256 and the commit.
HANDOFF = build/handoff
TILE_MODES = func=constraints/tile_func.sdc shift=constraints/tile_shift.sdc
CLUSTER_MODES = func=$(CLUSTER_SDC) shift=$(call setting,$(CLUSTER_SETTINGS),SHIFT_SDC)
IDLE_CLOSE_FILES = flow/eco_common.tcl flow/eco_idle_close.tcl eco/idle_close/rtl.patch
ECO_FILES = $(IDLE_CLOSE_FILES) flow/eco_credit_reserve.tcl eco/credit_reserve/rtl.patch
STATUS_TITLE = Revision B tile with the status register alone

# $(1) views, $(2) top, $(3) title, $(4) modes, $(5) folder, $(6) further files
handoff_folder = python3 flow/handoff.py --views $(1) --top $(2) --title "$(3)" $(addprefix --sdc ,$(4)) \
    $(addprefix --extra ,$(6)) --out $(HANDOFF)/$(5)

.PHONY: handoff handoff-a handoff-b handoff-grade-b
handoff: handoff-a handoff-b handoff-grade handoff-grade-b

handoff-a: tile-views cluster-views cluster-typical
	@$(call handoff_folder,$(TILE_FINAL),$(TILE_TOP),Revision A tile,$(TILE_MODES),rev_a/tile)
	@$(call handoff_folder,$(CLUSTER_FINAL),$(CLUSTER_TOP),Revision A cluster,$(CLUSTER_MODES),rev_a/cluster)

# The cluster follows the revision-B tile, so it is made once both tiles are.
handoff-b: tile-b-status-views tile-b-views
	@$(MAKE) --no-print-directory cluster-b-views cluster-b-status-views
	@$(call handoff_folder,$(TILE_B_STATUS_BUILD)/final,$(TILE_TOP),$(STATUS_TITLE),$(TILE_MODES),rev_b_status/tile,$(IDLE_CLOSE_FILES))
	@$(call handoff_folder,$(TILE_B_BUILD)/final,$(TILE_TOP),Revision B tile,$(TILE_MODES),rev_b/tile,$(ECO_FILES))
	@$(call handoff_folder,$(CLUSTER_B_FINAL),$(CLUSTER_TOP),Revision B cluster,$(CLUSTER_MODES),rev_b/cluster)
	@$(call handoff_folder,$(CLUSTER_B_STATUS_BUILD)/final,$(CLUSTER_TOP),Revision B cluster with the status register alone,\
	    $(CLUSTER_MODES),rev_b_status/cluster)

# The grade's func constraints are the project's with its period and budgets set ahead of them.
grade_sdc = { for value in $(call setting,flow/$(1)_$(GRADE).mk,SDC_VARS); do \
    echo "set ::env($${value%%=*}) $${value\#*=}"; done; cat $(2); } > $(3)

.PHONY: handoff-grade
handoff-grade: grade-views
	@$(call grade_sdc,tile,constraints/tile_func.sdc,$(GRADE_TILE_BUILD)/final/grade_func.sdc)
	@$(call grade_sdc,cluster,constraints/cluster_func.sdc,$(GRADE_CLUSTER_BUILD)/final/grade_func.sdc)
	@$(call handoff_folder,$(GRADE_TILE_BUILD)/final,$(TILE_TOP),1.1 GHz grade tile,\
	    func=$(GRADE_TILE_BUILD)/final/grade_func.sdc shift=constraints/tile_shift.sdc,grade_$(GRADE)/tile)
	@$(call handoff_folder,$(GRADE_CLUSTER_BUILD)/final,$(CLUSTER_TOP),1.1 GHz grade cluster,\
	    func=$(GRADE_CLUSTER_BUILD)/final/grade_func.sdc shift=constraints/cluster_shift.sdc,grade_$(GRADE)/cluster)

# The grade's B steppings take the grade's constraints, written for its revision A.
GRADE_TILE_MODES = func=$(GRADE_TILE_BUILD)/final/grade_func.sdc shift=constraints/tile_shift.sdc
GRADE_CLUSTER_MODES = func=$(GRADE_CLUSTER_BUILD)/final/grade_func.sdc shift=constraints/cluster_shift.sdc
GRADE_STATUS_TITLE = 1.1 GHz grade with the status register alone:
GRADE_B_TITLE = 1.1 GHz grade revision B:

handoff-grade-b: handoff-grade grade-b-views
	@$(call handoff_folder,$(GRADE_B_STATUS_BUILD)/final,$(TILE_TOP),$(GRADE_STATUS_TITLE) tile,$(strip \
	    $(GRADE_TILE_MODES)),grade_$(GRADE)_b_status/tile,$(IDLE_CLOSE_FILES))
	@$(call handoff_folder,$(GRADE_B_BUILD)/final,$(TILE_TOP),$(GRADE_B_TITLE) tile,$(GRADE_TILE_MODES),$(strip \
	    grade_$(GRADE)_b/tile),$(ECO_FILES))
	@$(call handoff_folder,$(GRADE_CLUSTER_B_STATUS_BUILD)/final,$(CLUSTER_TOP),$(GRADE_STATUS_TITLE) cluster,$(strip \
	    $(GRADE_CLUSTER_MODES)),grade_$(GRADE)_b_status/cluster)
	@$(call handoff_folder,$(GRADE_CLUSTER_B_BUILD)/final,$(CLUSTER_TOP),$(GRADE_B_TITLE) cluster,$(strip \
	    $(GRADE_CLUSTER_MODES)),grade_$(GRADE)_b/cluster)
