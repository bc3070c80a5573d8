# CLOCK GATES OF THE CONNECTION UNIT
# The gated connection unit runs beside its reference on the same inputs, and every output and
# every register behind the gates must match. The reference is the ungated release 1.0 text,
# taken from git at build time, with the unit's later repairs applied as a patch written on it,
# so that the two differ by the gates alone.
GATING_BUILD = build/gating
GATING_BASE = 280e55d
GATING_REPAIRS = tests/cases/gating/conn_unit_repairs.patch
GATING_BENCH = tests/gating/conn_gating_tb.sv
GATING_FILES = rtl/link_pkg.sv rtl/clk_gate.sv $(ICG_MODEL) $(GATING_BUILD)/conn_unit_ref.sv $(GATING_BENCH)
GATING_MUTANTS = $(basename $(notdir $(wildcard tests/cases/gating/*.sed)))

$(GATING_BUILD)/conn_unit_repaired.sv: $(GATING_REPAIRS)
	@mkdir -p $(@D)
	git show $(GATING_BASE):rtl/conn_unit.sv > $@.new
	@patch -d $(@D) --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet $(@F).new -i $(CURDIR)/$(GATING_REPAIRS) \
	    || { echo "$(GATING_REPAIRS) does not apply to $(GATING_BASE)"; exit 1; }
	@mv $@.new $@

$(GATING_BUILD)/conn_unit_ref.sv: $(GATING_BUILD)/conn_unit_repaired.sv
	sed 's/^module conn_unit$$/module conn_unit_ref/' $< > $@.new
	@grep -q '^module conn_unit_ref$$' $@.new || { echo "no module conn_unit in $<"; exit 1; }
	@mv $@.new $@

# $(1) the connection unit's file, $(2) the log
define gating_run
	$(SIM_RUN) conn_gating_tb none $(1) $(GATING_FILES) > $(2) 2>&1
endef

.PHONY: conn-gating-test conn-gating-selftest
conn-gating-test: $(GATING_BUILD)/conn_unit_ref.sv
	@$(call gating_run,rtl/conn_unit.sv,$(GATING_BUILD)/test.log) || { tail -30 $(GATING_BUILD)/test.log; exit 1; }
	@grep '^COVER\|^COMPARED\|^GATING' $(GATING_BUILD)/test.log
	@grep -q '^GATING PASS' $(GATING_BUILD)/test.log

# Each case takes one load or the reset out of a gate's enable, and the test must fail on it.
conn-gating-selftest: $(GATING_BUILD)/conn_unit_ref.sv
	@for mutant in $(GATING_MUTANTS); do \
	    sed -f tests/cases/gating/$$mutant.sed rtl/conn_unit.sv > $(GATING_BUILD)/$$mutant.sv; \
	    if cmp -s rtl/conn_unit.sv $(GATING_BUILD)/$$mutant.sv; then \
	        echo "conn-gating-selftest: $$mutant no longer changes rtl/conn_unit.sv"; exit 1; fi; \
	    if $(call gating_run,$(GATING_BUILD)/$$mutant.sv,$(GATING_BUILD)/$$mutant.log); then \
	        echo "conn-gating-selftest: $$mutant passed"; exit 1; fi; \
	    grep -q 'GATING FAIL' $(GATING_BUILD)/$$mutant.log || \
	        { tail -5 $(GATING_BUILD)/$$mutant.log; echo "conn-gating-selftest: $$mutant stopped without a verdict"; exit 1; }; \
	    echo "conn-gating-selftest: $$mutant fails: $$(grep -m1 '^MISMATCH' $(GATING_BUILD)/$$mutant.log)"; \
	done

# PROOFS AGAINST RELEASE 1.0
# Revision A's unit against the repaired 280e55d text, and revision B's against that text with
# release 1.0's patches of both changes. The earlier text gets an unread scan_en input, the one
# port that the gates added, so that the ports of both sides pair.
GATING_RELEASE = eb3d99e
GATING_LIBS = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(TILE_LIBS)) $(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(TILE_LIBS))
add_scan_port = sed 's/^  input  logic         rst_n,$$/&\n  input  logic         scan_en,/'

$(GATING_BUILD)/release_b/applied: $(GATING_REPAIRS)
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $(GATING_BASE) rtl model tb tests/cases | tar -x -C $(@D)
	@patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(CURDIR)/$(GATING_REPAIRS) \
	    || { echo "$(GATING_REPAIRS) does not apply to $(GATING_BASE)"; exit 1; }
	@for change in idle_close credit_reserve; do \
	    git show $(GATING_RELEASE):eco/$$change/rtl.patch | patch -d $(@D) -p1 --batch --forward --fuzz=0 --quiet \
	        || { echo "release 1.0's $$change patch does not apply to the repaired $(GATING_BASE) text"; exit 1; }; \
	done
	@touch $@

.PHONY: conn-gating-equiv
conn-gating-equiv: $(GATING_BUILD)/conn_unit_repaired.sv $(GATING_BUILD)/release_b/applied rev-b-sources
	$(add_scan_port) $(GATING_BUILD)/conn_unit_repaired.sv > $(GATING_BUILD)/conn_unit_a.sv
	git show $(GATING_BASE):rtl/link_pkg.sv > $(GATING_BUILD)/link_pkg_a.sv
	$(add_scan_port) $(GATING_BUILD)/release_b/rtl/conn_unit.sv > $(GATING_BUILD)/conn_unit_b.sv
	cmp -s $(REV_B_STATUS)/rtl/conn_unit.sv $(REV_B)/rtl/conn_unit.sv
	$(EQUIV_RTL) $(GATING_BUILD)/equiv_a conn_unit "$(GATING_LIBS)" \
	    "$(GATING_BUILD)/link_pkg_a.sv $(GATING_BUILD)/conn_unit_a.sv" "rtl/link_pkg.sv rtl/clk_gate.sv rtl/conn_unit.sv"
	$(EQUIV_RTL) $(GATING_BUILD)/equiv_b conn_unit "$(GATING_LIBS)" \
	    "$(GATING_BUILD)/release_b/rtl/link_pkg.sv $(GATING_BUILD)/conn_unit_b.sv" \
	    "$(REV_B)/rtl/link_pkg.sv $(REV_B)/rtl/clk_gate.sv $(REV_B)/rtl/conn_unit.sv"
