SHELL := /bin/bash
.DEFAULT_GOAL := help

# flow.mk comes first, since the layout files of both levels use its variables and stamps.
include mk/flow.mk $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

SIGNOFF = signoff
# The commit of the checkout, taken before any step writes its records, names every record of
# the run; a sub-make inherits it.
ifndef CHECKS_COMMIT
CHECKS_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
endif
export CHECKS_COMMIT
LEVELS = tile cluster
CHECK_OUT = build/checks

.PHONY: help
help:
	@echo "make model-test   reference model's own tests"
	@echo "make bench        lock, design and bench checks of both levels"
	@echo "make mutants      mutant runs of both levels"
	@echo "make tile-place   tile from RTL to detailed placement (tile-synth, tile-floorplan, ... on the way)"
	@echo "make tile-check   floorplan and scan targets of the placed tile"
	@echo "make tile-equiv   placed tile netlist against the RTL"
	@echo "make early        constraints of both levels before routing"
	@echo "make checks       own checks of both levels (reset, scan shift, SLVT, spares, bench figures)"
	@echo "make flat-timing  both levels timed flat at both corners and in both modes"
	@echo "make handoff      GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, revisions and grades in build/handoff"
	@echo "make handoff-a    the same for revision A alone (handoff-b for revision B)"
	@echo "make signoff      both revisions and the 1.1 GHz grade of both levels to GDS, the sign-off command on each, and the own checks (outside CI)"
	@echo "make tile_1100-X  flow target tile-X for the 1.1 GHz grade (also cluster_1100-X, grade-views, grade-checks)"
	@echo "make grade-equiv  the grade's patched rate match proved against rtl/rate_match.sv (also grade-equiv-selftest)"
	@echo "make grade-ready-test  the grade's transmit rate match beside rtl/rate_match.sv (also grade-ready-selftest)"
	@echo "make grade-gates-test  the grade's receive rate match and its gate enables beside rtl/rate_match.sv (also grade-gates-selftest)"
	@echo "make model        protocol models (outside CI)"
	@echo "make ci           every check that CI runs"

# MODEL
.PHONY: model-test
model-test:
	python3 -m pytest -q model

# BENCHES
.PHONY: bench mutants coverage
bench: $(addsuffix -bench,$(LEVELS))
mutants: $(addsuffix -mutants,$(LEVELS))
coverage: $(addsuffix -coverage,$(LEVELS))

%-bench:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(CHECK_OUT)/$*-bench

%-mutants:
	$(SIGNOFF) run signoff/$*.toml --only mutants --out $(CHECK_OUT)/$*-mutants

%-coverage:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(CHECK_OUT)/$*-coverage

# EARLY CONSTRAINT CHECKS
.PHONY: early
early: tile-early cluster-early

# CI
.PHONY: ci
ci:
	bash tests/run_checks.sh

# SIGN-OFF
# Both revisions of both levels from RTL to GDS, the ECOs included, and both grades with their B
# steppings, the sign-off command on each, then the project's own checks. Every step runs, and the
# target fails if any of them failed. A tile's run comes before the cluster that reads its power.
# Runs that don't depend on each other may go side by side (SIGNOFF_JOBS), each with its log.
# The configurations named in SIGNOFF_RELEASE run with the release bars, where an open item fails.
SIGNOFF_LEVELS = tile cluster tile_b_status tile_b cluster_b cluster_b_status
GRADE_LEVELS = tile_1100 cluster_1100 tile_1100_b_status tile_1100_b cluster_1100_b_status cluster_1100_b
ALL_LEVELS = $(SIGNOFF_LEVELS) $(GRADE_LEVELS)
SIGNOFF_FLAGS =
SIGNOFF_JOBS = 1
SIGNOFF_RELEASE =
SIGNOFF_LOGS = build/signoff-logs

.PHONY: signoff signoff-runs $(addprefix signoff-run-,$(ALL_LEVELS))
signoff: handoff
	@status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-runs || status=1; \
	$(MAKE) --no-print-directory released-masks || status=1; \
	$(MAKE) --no-print-directory -k checks tile-b-status-checks tile-b-checks cluster-b-status-checks \
	    $(addsuffix -bench-figures,$(filter-out tile cluster,$(SIGNOFF_LEVELS))) \
	    BENCH_REPORT_ROOT=build/signoff BENCH_REPORT_SUFFIX= || status=1; \
	$(MAKE) --no-print-directory -k $(addsuffix -bench-figures,$(filter-out tile_1100 cluster_1100,$(GRADE_LEVELS))) \
	    BENCH_REPORT_ROOT=build/signoff BENCH_REPORT_SUFFIX= CHECKS_TABLE=$(GRADE_CHECKS_TABLE) || status=1; \
	$(MAKE) --no-print-directory -k grade-b-checks grade-b-loop || status=1; \
	$(MAKE) --no-print-directory -k tile-b-status-equiv tile-b-equiv grade-b-equiv || status=1; \
	$(MAKE) --no-print-directory -k flat-timing flat-timing-b cluster-1100-b-status-flat-timing cluster-1100-b-flat-timing \
	    || status=1; \
	$(MAKE) --no-print-directory -k base-layers base-layers-selftest || status=1; \
	$(MAKE) --no-print-directory -k tile-check cluster-check-final cluster-b-check-final cluster-b-status-check-final \
	    cluster-1100-b-status-check-final cluster-1100-b-check-final || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# Each run keeps its verdict in its log, so that a failed one stops nothing after it.
signoff-runs: $(addprefix signoff-run-,$(ALL_LEVELS))
	@status=0; for level in $(ALL_LEVELS); do \
	    echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 ] || status=1; \
	done; exit $$status

$(addprefix signoff-run-,$(ALL_LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff run signoff/$*.toml $(SIGNOFF_FLAGS) $(if $(filter $*,$(SIGNOFF_RELEASE)),--release)"
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) $(if $(filter $*,$(SIGNOFF_RELEASE)),--release) > $(SIGNOFF_LOGS)/$*.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$*.status
	@echo "$*: $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)"

signoff-run-cluster: signoff-run-tile
signoff-run-cluster_b: signoff-run-tile_b
signoff-run-cluster_b_status: signoff-run-tile_b_status
signoff-run-cluster_1100: signoff-run-tile_1100
signoff-run-cluster_1100_b_status: signoff-run-tile_1100_b_status
signoff-run-cluster_1100_b: signoff-run-tile_1100_b
