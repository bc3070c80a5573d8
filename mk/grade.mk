# 1.1 GHZ GRADE
# The same design at 0.909 ns, built by the same rules in a second make, with the grade's whole
# settings files and build folders of its own. flow/tile_1100.mk and flow/cluster_1100.mk hold
# only what differs from the released settings, which stay as they are.
GRADE = 1100
GRADE_TILE_BUILD = build/tile_$(GRADE)
GRADE_CLUSTER_BUILD = build/cluster_$(GRADE)
GRADE_MAKE = $(MAKE) --no-print-directory TILE_SETTINGS=$(GRADE_TILE_BUILD)/settings.mk TILE_BUILD=$(GRADE_TILE_BUILD) \
    CLUSTER_SETTINGS=$(GRADE_CLUSTER_BUILD)/settings.mk CLUSTER_BUILD=$(GRADE_CLUSTER_BUILD)

.PHONY: grade-settings
grade-settings:
	@mkdir -p $(GRADE_TILE_BUILD) $(GRADE_CLUSTER_BUILD)
	@python3 flow/settings.py flow/tile_$(GRADE).mk $(GRADE_TILE_BUILD)/settings.mk
	@python3 flow/settings.py flow/cluster_$(GRADE).mk $(GRADE_CLUSTER_BUILD)/settings.mk

# GRADE SOURCES
# The grade's RTL is a copy of rtl/ with the grade's patches applied, as revision B's is, so that
# rtl/ and the released netlists stay as they are. designs/tile_1100.json and cluster_1100.json
# name the copy.
GRADE_RTL = build/grade_$(GRADE)
GRADE_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
GRADE_PATCHES = grade/ready_select/rtl.patch

# A stamp's settings text would otherwise come from the synthesis stamp that asks for the sources,
# and the copy would be made again for each level that asks.
$(GRADE_RTL)/inputs.sha: STAMP_TEXT = grade sources
$(GRADE_RTL)/inputs.sha: $(GRADE_RTL_SOURCES) $(GRADE_PATCHES) FORCE
	$(stamp)

$(GRADE_RTL)/applied: $(GRADE_RTL)/inputs.sha
	@rm -f $@
	@rm -rf $(@D)/rtl
	@cp --parents $(GRADE_RTL_SOURCES) $(@D)/
	$(call apply_patches,$(GRADE_PATCHES))
	@touch $@

$(GRADE_RTL_SOURCES:%=$(GRADE_RTL)/%): $(GRADE_RTL)/applied
	@:

.PHONY: grade-sources
grade-sources: $(GRADE_RTL)/applied

# Any tile or cluster target of the flow, for the grade: make tile_1100-place, cluster_1100-views
tile_$(GRADE)-%: grade-settings
	@$(GRADE_MAKE) tile-$*

cluster_$(GRADE)-%: grade-settings
	@$(GRADE_MAKE) cluster-$*

# LEF COMPARISON
# The grade's abstracts must keep release 1.1's outline, class, pins and pin shapes. Obstructions
# follow the routing inside, so only their counts are shown.
LEF_COMPARE = python3 flow/compare_lef.py
LEF_CASES = tests/cases/lef

.PHONY: grade-lef-compare grade-lef-selftest
grade-lef-compare:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	{ $(LEF_COMPARE) build/tile/final/link_tile.lef $(GRADE_TILE_BUILD)/final/link_tile.lef link_tile || status=1; \
	  $(LEF_COMPARE) build/cluster/final/link_cluster.lef $(GRADE_CLUSTER_BUILD)/final/link_cluster.lef \
	      link_cluster || status=1; } > $(CHECKS_BUILD)/grade-lef-compare.txt 2>&1; \
	cat $(CHECKS_BUILD)/grade-lef-compare.txt; exit $$status

# The tile case must pass against itself and against a copy with its pins, shapes and
# obstructions in another order, and fail against each bad copy for its own reason.
grade-lef-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@for candidate in tile tile_reordered; do \
	    $(LEF_COMPARE) $(LEF_CASES)/tile.lef $(LEF_CASES)/$$candidate.lef link_tile \
	        > $(CHECKS_BUILD)/selftest/lef-$$candidate.txt 2>&1 || \
	    { tail -12 $(CHECKS_BUILD)/selftest/lef-$$candidate.txt; echo "grade-lef-selftest: $$candidate failed"; exit 1; }; \
	done
	@echo "grade-lef-selftest: the good cases pass"
	$(call expect_failure,lef-pin-moved,FAIL pins moved: 1,$(LEF_COMPARE) $(LEF_CASES)/tile.lef \
	    $(LEF_CASES)/pin_moved.lef link_tile)
	$(call expect_failure,lef-pin-layer,FAIL pins on other layers: 1,$(LEF_COMPARE) $(LEF_CASES)/tile.lef \
	    $(LEF_CASES)/pin_layer.lef link_tile)
	$(call expect_failure,lef-outline-wide,FAIL outline 5.4 BY 8.1 origin 0 0 vs 5.454 BY 8.1,$(LEF_COMPARE) \
	    $(LEF_CASES)/tile.lef $(LEF_CASES)/outline_wide.lef link_tile)
	$(call expect_failure,lef-pin-missing,FAIL pins missing: 1 (first: xb_rx_ready),$(LEF_COMPARE) \
	    $(LEF_CASES)/tile.lef $(LEF_CASES)/pin_missing.lef link_tile)
	$(call expect_failure,lef-unparsed,FAIL cannot read: .* unparsed statement 'ANTENNAGATEAREA,$(LEF_COMPARE) \
	    $(LEF_CASES)/tile.lef $(LEF_CASES)/pin_antenna.lef link_tile)
	$(call expect_failure,lef-macro-missing,FAIL cannot read: .* has no macro link_cluster,$(LEF_COMPARE) \
	    $(LEF_CASES)/tile.lef $(LEF_CASES)/tile.lef link_cluster)
	$(call expect_failure,lef-file-missing,FAIL cannot read: .*No such file,$(LEF_COMPARE) \
	    $(LEF_CASES)/tile.lef $(LEF_CASES)/absent.lef link_tile)

# VIEWS, CHECKS AND SIGN-OFF
# The grade's own checks record into a table of their own, so that runs/checks.csv keeps the
# released figures. Its SLVT share is read from the final layouts, since the repairs place it.
GRADE_CHECKS_TABLE = runs/checks_$(GRADE).csv
GRADE_CHECKS_MAKE = $(GRADE_MAKE) CHECKS_TABLE=$(GRADE_CHECKS_TABLE) CHECKS_BUILD=build/checks_$(GRADE) \
    SLVT_DEF=$(GRADE_TILE_BUILD)/final/link_tile.def CLUSTER_SLVT_INPUT=$(GRADE_CLUSTER_BUILD)/final/link_cluster.v \
    CLUSTER_SHIFT_NETLIST=$(GRADE_CLUSTER_BUILD)/08_place.v FLAT_BUILD=$(GRADE_CLUSTER_BUILD)/flat

.PHONY: grade-views grade-checks
grade-views: grade-settings
	@$(GRADE_MAKE) tile-views cluster-views cluster-typical

# Bench figures come from the sign-off runs of the grade, and flat timing runs at its period.
grade-checks: grade-settings
	@status=0; \
	$(GRADE_CHECKS_MAKE) tile-check cluster-check-final || status=1; \
	$(GRADE_CHECKS_MAKE) tile_$(GRADE)-reset cluster_$(GRADE)-reset || status=1; \
	$(GRADE_CHECKS_MAKE) tile-shift cluster-shift tile-slvt cluster-slvt tile-spare-area || status=1; \
	$(GRADE_CHECKS_MAKE) tile_$(GRADE)-bench-figures cluster_$(GRADE)-bench-figures \
	    BENCH_REPORT_ROOT=build/signoff BENCH_REPORT_SUFFIX= || status=1; \
	$(GRADE_CHECKS_MAKE) flat-timing || status=1; \
	$(MAKE) --no-print-directory grade-lef-compare grade-cells || status=1; \
	exit $$status

# PICTURES
.PHONY: grade-pictures
grade-pictures: grade-settings
	@$(GRADE_MAKE) TILE_PICTURE=doc/images/tile_$(GRADE).png CLUSTER_PICTURE=doc/images/cluster_$(GRADE).png \
	    tile-picture cluster-picture

# REVISION-B TRIAL
# Both revision-B scripts run unchanged on the grade's routed tile, with the grade's settings and
# constraints, into folders of the trial's own. The trial ends at the two databases and the
# credit loop: it resynthesizes nothing and writes no views.
GRADE_ROUTED = $(GRADE_TILE_BUILD)/11_eco.odb
GRADE_B_STATUS_BUILD = $(GRADE_TILE_BUILD)_b_status
GRADE_B_BUILD = $(GRADE_TILE_BUILD)_b

# Stages of the grade's make only, so that they take its settings and constraints
GRADE_ROUTED_DEF = $(GRADE_TILE_BUILD)/final/$(TILE_TOP).def
ifeq ($(TILE_BUILD),$(GRADE_TILE_BUILD))
$(eval $(call eco_stage,$(GRADE_B_STATUS_BUILD),flow/eco_idle_close.tcl,$(GRADE_ROUTED),tile_$(GRADE),\
    $(GRADE_ROUTED_DEF)))
$(eval $(call eco_stage,$(GRADE_B_BUILD),flow/eco_credit_reserve.tcl,$(GRADE_B_STATUS_BUILD)/11_eco.odb,tile_$(GRADE),\
    $(GRADE_ROUTED_DEF)))
$(eval $(call eco_views,tile-$(GRADE)-b-status,tile_$(GRADE)_b_status,$(GRADE_B_STATUS_BUILD),$(strip \
    designs/tile_$(GRADE)_b_status.json),eco/idle_close/rtl.patch,grade-b-sources))
$(eval $(call eco_views,tile-$(GRADE)-b,tile_$(GRADE)_b,$(GRADE_B_BUILD),designs/tile_$(GRADE)_b.json,$(strip \
    eco/idle_close/rtl.patch eco/credit_reserve/rtl.patch),grade-b-sources))

# The scripts time only the paths through their spares, so the loop is timed in a session of its own.
$(GRADE_TILE_BUILD)_%/reports/11_eco_loop.txt: $(GRADE_TILE_BUILD)_%/11_eco.odb flow/eco_loop.tcl FORCE
	@echo "11_eco_loop: flow/eco_loop.tcl on $(<D)"
	@$(TILE_ROUTE_ENV) FLOW_BUILD=$(<D) $(PNR) flow/eco_loop.tcl > $(<D)/logs/11_eco_loop.log 2>&1 \
	    || { tail -20 $(<D)/logs/11_eco_loop.log; exit 1; }
endif

# The routed tile is taken as it stands (-o), so that no stage of the grade runs again. A step
# that stops is recorded with its error, and the step after it is not run.
.PHONY: grade-revb-trial
grade-revb-trial: grade-settings
	@test -f $(GRADE_ROUTED) || { echo "grade-revb-trial: no routed tile $(GRADE_ROUTED)"; exit 1; }
	@mkdir -p $(GRADE_B_BUILD)
	@status=0; start=$(GRADE_ROUTED); \
	for step in $(GRADE_B_STATUS_BUILD),flow/eco_idle_close.tcl $(GRADE_B_BUILD),flow/eco_credit_reserve.tcl; do \
	    build=$${step%,*}; script=$${step#*,}; \
	    echo "$$script on $$start into $$build"; \
	    if [ $$status != 0 ]; then echo "not run"; continue; fi; \
	    if $(GRADE_MAKE) -o $(GRADE_ROUTED) $$build/11_eco.odb >&2; then \
	        echo "ran to its end"; \
	    else \
	        status=1; echo "stopped: $$(grep -m1 -E '^(\[ERROR|Error)' $$build/logs/11_eco.log || tail -1 $$build/logs/11_eco.log)"; \
	    fi; \
	    grep '^ECO' $$build/logs/11_eco.log; \
	    if [ $$status = 0 ]; then \
	        $(GRADE_MAKE) -o $(GRADE_ROUTED) $$build/reports/11_eco_loop.txt >&2 && cat $$build/reports/11_eco_loop.txt \
	            || { status=1; echo "credit loop not timed: $$(grep -m1 -E '^(\[ERROR|Error)' $$build/logs/11_eco_loop.log)"; }; \
	    fi; \
	    start=$$build/11_eco.odb; \
	done > $(GRADE_B_BUILD)/trial.txt; \
	cat $(GRADE_B_BUILD)/trial.txt; exit $$status

# REVISION B OF THE GRADE
# Both changes on the grade's routed tile, with the grade's settings and constraints. The tiles'
# targets live in the grade's make, so these run them there. The clusters at the B stepping take
# the grade's frozen cluster with eight tiles of each.
GRADE_CLUSTER_B_STATUS_BUILD = $(GRADE_CLUSTER_BUILD)_b_status
GRADE_CLUSTER_B_BUILD = $(GRADE_CLUSTER_BUILD)_b
GRADE_B_TILES = tile-$(GRADE)-b-status tile-$(GRADE)-b

.PHONY: grade-b-views grade-b-checks grade-b-equiv grade-b-loop
grade-b-views: grade-settings
	@$(GRADE_MAKE) $(addsuffix -views,$(GRADE_B_TILES))
	@$(MAKE) --no-print-directory cluster-$(GRADE)-b-status-views cluster-$(GRADE)-b-views

grade-b-checks: grade-settings
	@status=0; \
	for tile in $(GRADE_B_TILES); do $(GRADE_CHECKS_MAKE) $$tile-checks || status=1; done; \
	$(MAKE) --no-print-directory cluster-$(GRADE)-b-status-checks cluster-$(GRADE)-b-checks || status=1; \
	exit $$status

grade-b-equiv: grade-settings
	@$(GRADE_MAKE) $(addsuffix -equiv,$(GRADE_B_TILES))

# CREDIT LOOP
# Change 1 puts an AND into the loop, which must keep the plan's bar through it. The fallback
# keeps the grade's own bar.
GRADE_LOOP_MIN = 100
GRADE_LOOP_STATUS_MIN = 133
credit_loop = $(CHECKS)/credit_loop.py

grade-b-loop:
	@status=0; \
	$(credit_loop) --level tile_$(GRADE)_b_status --summary $(GRADE_B_STATUS_BUILD)/reports/12_final_summary.txt \
	    --min $(GRADE_LOOP_STATUS_MIN) --record $(GRADE_CHECKS_TABLE) || status=1; \
	$(credit_loop) --level tile_$(GRADE)_b --summary $(GRADE_B_BUILD)/reports/12_final_summary.txt \
	    --min $(GRADE_LOOP_MIN) --eco-log $(GRADE_B_BUILD)/logs/11_eco.log --through AND2 \
	    --record $(GRADE_CHECKS_TABLE) || status=1; \
	exit $$status

$(eval $(call cluster_b_stepping,cluster-$(GRADE)-b-status,cluster_$(GRADE)_b_status,$(strip \
    $(GRADE_CLUSTER_B_STATUS_BUILD)),$(GRADE_B_STATUS_BUILD)/final,$(GRADE_CLUSTER_BUILD),$(strip \
    $(GRADE_TILE_BUILD)/final),cluster_$(GRADE),GRADE_MAKE,$(GRADE_CHECKS_TABLE)))
$(eval $(call cluster_b_stepping,cluster-$(GRADE)-b,cluster_$(GRADE)_b,$(GRADE_CLUSTER_B_BUILD),$(strip \
    $(GRADE_B_BUILD)/final),$(GRADE_CLUSTER_BUILD),$(GRADE_TILE_BUILD)/final,cluster_$(GRADE),GRADE_MAKE,$(strip \
    $(GRADE_CHECKS_TABLE))))

# CELLS BY THRESHOLD VOLTAGE AND CLASS
# Both grades' final layouts side by side, for the release notes
CELL_CLASSES = python3 flow/cell_classes.py

.PHONY: grade-cells grade-selftest
grade-cells:
	@mkdir -p build/checks_$(GRADE)
	@{ $(CELL_CLASSES) --level tile --def build/tile/final/link_tile.def && \
	   $(CELL_CLASSES) --level tile_$(GRADE) --def $(GRADE_TILE_BUILD)/final/link_tile.def && \
	   $(CELL_CLASSES) --level cluster --def build/cluster/final/link_cluster.def && \
	   $(CELL_CLASSES) --level cluster_$(GRADE) --def $(GRADE_CLUSTER_BUILD)/final/link_cluster.def; } \
	    > build/checks_$(GRADE)/cells.txt; status=$$?; cat build/checks_$(GRADE)/cells.txt; exit $$status

# The cell count and the settings merge must fail on a file that they can't read whole, and the
# credit loop on a short loop, a short path through the new cell and a line it can't read.
grade-selftest: grade-lef-selftest
	@$(credit_loop) --level case --summary tests/cases/loop/summary.txt --min 100 --eco-log tests/cases/loop/eco.txt \
	    --through AND2 > $(CHECKS_BUILD)/selftest/loop-good.txt 2>&1 || \
	    { tail -5 $(CHECKS_BUILD)/selftest/loop-good.txt; echo "grade-selftest: the good loop case failed"; exit 1; }
	$(call expect_failure,loop-short,FAIL credit_loop_ps,$(credit_loop) --level case \
	    --summary tests/cases/loop/summary_short.txt --min 100)
	$(call expect_failure,loop-cell-short,FAIL credit_loop_eco_cell_ps,$(credit_loop) --level case \
	    --summary tests/cases/loop/summary.txt --min 100 --eco-log tests/cases/loop/eco_short.txt --through AND2)
	$(call expect_failure,loop-unparsed,FAIL credit-loop-case: cannot run: .* unparsed line,$(credit_loop) --level case \
	    --summary tests/cases/loop/summary_unparsed.txt --min 100)
	$(call expect_failure,loop-no-cell,FAIL credit-loop-case: cannot run: .* 0 spares of OR2,$(credit_loop) --level case \
	    --summary tests/cases/loop/summary.txt --min 100 --eco-log tests/cases/loop/eco.txt --through OR2)
	$(call expect_failure,cells-truncated,FAIL cell classes: cannot read: .* no whole COMPONENTS,\
	    $(CELL_CLASSES) --level case --def tests/cases/cells/truncated.def)
	$(call expect_failure,cells-count,FAIL cell classes: cannot read: .* declares 7 components and lists 6,\
	    $(CELL_CLASSES) --level case --def tests/cases/cells/count_mismatch.def)
	$(call expect_failure,cells-unparsed,FAIL cell classes: cannot read: unparsed component line,\
	    $(CELL_CLASSES) --level case --def tests/cases/cells/unparsed.def)
	@$(CELL_CLASSES) --level case --def tests/cases/cells/good.def > $(CHECKS_BUILD)/selftest/cells-good.txt
	@grep -q "^case: 4 cells" $(CHECKS_BUILD)/selftest/cells-good.txt || \
	    { echo "grade-selftest: the good cell case was miscounted"; exit 1; }
	$(call expect_failure,settings-no-base,settings: .* names no BASE,\
	    python3 flow/settings.py tests/cases/settings/no_base.mk $(CHECKS_BUILD)/selftest/settings.mk)
	$(call expect_failure,settings-twice,settings: .* sets VT twice,\
	    python3 flow/settings.py tests/cases/settings/twice.mk $(CHECKS_BUILD)/selftest/settings.mk)
	$(call expect_failure,settings-continued,settings: .*:2 continues on the next line,\
	    python3 flow/settings.py tests/cases/settings/continued.mk $(CHECKS_BUILD)/selftest/settings.mk)
	$(call expect_failure,settings-stray,settings: .*:3 is neither a setting nor a comment,\
	    python3 flow/settings.py tests/cases/settings/stray.mk $(CHECKS_BUILD)/selftest/settings.mk)

# PICTURE OF THE GRADE'S B TILE
# Drawn from the final DEF of tile_1100_b as the revision-A pictures are, in the grade's settings.
GRADE_B_PICTURE = doc/images/tile_$(GRADE)_b.png
.PHONY: grade-b-picture grade-b-picture-draw
grade-b-picture: grade-settings
	@$(GRADE_MAKE) grade-b-picture-draw

grade-b-picture-draw:
	@test -f build/tile_$(GRADE)_b/final/link_tile.def || { echo "no final DEF of tile_$(GRADE)_b: make grade-b-views"; exit 1; }
	@mkdir -p $(TILE_BUILD)/logs
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=build/tile_$(GRADE)_b/final/link_tile.def FLOW_IMAGE=$(GRADE_B_PICTURE) \
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/image.tcl > $(TILE_BUILD)/logs/image_b_final.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/image_b_final.log; exit 1; }
	@python3 flow/png_note.py $(GRADE_B_PICTURE) "Drawn by make grade-b-picture from the final DEF of tile_$(GRADE)_b"
	@echo "picture: $(GRADE_B_PICTURE)"
