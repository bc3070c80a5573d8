# READY SELECTS OF THE GRADE'S RATE MATCH
# The grade's patched rate_match is proved equal to the text that its patch applies to, the
# checkout's rtl/rate_match.sv, and runs beside that text in the simulator.
READY_BUILD = build/grade_rtl
READY_PATCHED = $(GRADE_RTL)/rtl/rate_match.sv
READY_CASES = tests/cases/grade
READY_BENCH = tests/grade/ready_select_tb.sv
READY_MUTANTS = $(basename $(notdir $(wildcard $(READY_CASES)/*.sed)))

$(READY_BUILD)/rate_match_ref.sv: rtl/rate_match.sv
	@mkdir -p $(@D)
	sed 's/^module rate_match #($$/module rate_match_ref #(/' $< > $@.new
	@grep -q '^module rate_match_ref #($$' $@.new || { echo "no module rate_match in $<"; exit 1; }
	@mv $@.new $@

# PROOFS
# Each top is a wrapper of one rate_match instance: transmit and receive at the tile's
# descriptor depth, and transmit at the default depth that the directed test uses.
READY_TOPS = rate_match_tx rate_match_rx rate_match_tx_default
READY_LIBS = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(TILE_LIBS)) $(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(TILE_LIBS)) \
    $(SRAM_LIB)
READY_BASE_FILES = rtl/clk_gate.sv rtl/sram_sp_256x128.sv rtl/rate_match.sv

# $(1) folder, $(2) top, $(3) the new rate_match text
define ready_proof
	$(EQUIV_RTL) $(1) $(2) "$(READY_LIBS)" "$(READY_BASE_FILES) $(READY_CASES)/$(2).sv" \
	    "$(GRADE_RTL)/rtl/clk_gate.sv $(GRADE_RTL)/rtl/sram_sp_256x128.sv $(3) $(READY_CASES)/$(2).sv"
endef

.PHONY: grade-equiv grade-equiv-selftest
grade-equiv: $(READY_PATCHED) $(READY_BASE_FILES)
	@mkdir -p $(READY_BUILD)
	@status=0; \
	for top in $(READY_TOPS); do \
	    echo "$$top"; \
	    $(call ready_proof,$(READY_BUILD)/equiv_$$top,$$top,$(READY_PATCHED)) \
	        || { status=1; echo "$$top not proved, logs in $(READY_BUILD)/equiv_$$top"; }; \
	done > $(READY_BUILD)/equiv.txt 2>&1; \
	cat $(READY_BUILD)/equiv.txt; \
	if [ $$status = 0 ]; then echo "grade-equiv: PASS"; else echo "grade-equiv: FAIL"; exit 1; fi

# The swapped select must be refuted at in_ready.
grade-equiv-selftest: $(READY_PATCHED) $(READY_BASE_FILES)
	@mkdir -p $(READY_BUILD)
	@sed -f $(READY_CASES)/ready_select_swapped.sed $(READY_PATCHED) > $(READY_BUILD)/equiv_swapped.sv
	@! cmp -s $(READY_PATCHED) $(READY_BUILD)/equiv_swapped.sv || \
	    { echo "grade-equiv-selftest: ready_select_swapped no longer changes $(READY_PATCHED)"; exit 1; }
	@if $(call ready_proof,$(READY_BUILD)/equiv_swapped,rate_match_tx,$(READY_BUILD)/equiv_swapped.sv) \
	        > $(READY_BUILD)/equiv_swapped.txt 2>&1; then \
	    cat $(READY_BUILD)/equiv_swapped.txt; echo "grade-equiv-selftest: the swapped select was proved"; exit 1; fi
	@grep '^EQUIV\|^points\|^differs' $(READY_BUILD)/equiv_swapped.txt
	@grep -q '^EQUIV earlier FAIL (exit 1)' $(READY_BUILD)/equiv_swapped.txt && \
	    grep -q '^differs: in_ready' $(READY_BUILD)/equiv_swapped.txt || \
	    { tail -5 $(READY_BUILD)/equiv_swapped.txt; echo "grade-equiv-selftest: FAIL, no difference at in_ready"; exit 1; }
	@echo "grade-equiv-selftest: PASS"

# DIRECTED TEST
READY_SIM_FILES = $(GRADE_RTL)/rtl/clk_gate.sv $(GRADE_RTL)/rtl/sram_sp_256x128.sv $(SRAM_MODEL) $(ICG_MODEL) \
    $(READY_BUILD)/rate_match_ref.sv $(READY_BENCH)

# $(1) the patched unit's text, $(2) the log
define ready_run
	$(SIM_RUN) ready_select_tb none $(1) $(READY_SIM_FILES) > $(2) 2>&1
endef

.PHONY: grade-ready-test grade-ready-selftest
grade-ready-test: $(READY_PATCHED) $(READY_BUILD)/rate_match_ref.sv
	@status=0; \
	$(call ready_run,$(READY_PATCHED),$(READY_BUILD)/test.log) || status=1; \
	grep '^MISMATCH\|^COVER\|^COMPARED' $(READY_BUILD)/test.log; \
	if [ $$status = 0 ] && grep -q '^READY SELECT PASS' $(READY_BUILD)/test.log; then \
	    echo "grade-ready-test: PASS"; \
	else \
	    tail -3 $(READY_BUILD)/test.log; echo "grade-ready-test: FAIL"; exit 1; \
	fi

# Each case breaks one term of the select, and the test must fail on it with a mismatch. The
# gate cases of the buffer and head gates, whose code the transmit side shares, must fail it with
# a mismatch of a gate enable. The store gate is on receive alone.
grade-ready-selftest: $(READY_PATCHED) $(READY_BUILD)/rate_match_ref.sv
	@test -n "$(READY_MUTANTS)" || { echo "grade-ready-selftest: no cases in $(READY_CASES)"; exit 1; }
	@for mutant in $(READY_MUTANTS); do \
	    sed -f $(READY_CASES)/$$mutant.sed $(READY_PATCHED) > $(READY_BUILD)/$$mutant.sv; \
	    if cmp -s $(READY_PATCHED) $(READY_BUILD)/$$mutant.sv; then \
	        echo "grade-ready-selftest: $$mutant no longer changes $(READY_PATCHED)"; exit 1; fi; \
	    if $(call ready_run,$(READY_BUILD)/$$mutant.sv,$(READY_BUILD)/$$mutant.log); then \
	        echo "grade-ready-selftest: $$mutant passed"; exit 1; fi; \
	    grep -q '^MISMATCH' $(READY_BUILD)/$$mutant.log && grep -q 'READY SELECT FAIL' $(READY_BUILD)/$$mutant.log || \
	        { tail -5 $(READY_BUILD)/$$mutant.log; echo "grade-ready-selftest: $$mutant failed without a mismatch"; exit 1; }; \
	    echo "grade-ready-selftest: $$mutant fails: $$(grep -m1 '^MISMATCH' $(READY_BUILD)/$$mutant.log)"; \
	done
	@mkdir -p $(READY_BUILD)/gates_tx
	@for mutant in $(GATES_TX_MUTANTS); do \
	    sed -f $(GATES_CASES)/$$mutant.sed $(READY_PATCHED) > $(READY_BUILD)/gates_tx/$$mutant.sv; \
	    if $(call ready_run,$(READY_BUILD)/gates_tx/$$mutant.sv,$(READY_BUILD)/gates_tx/$$mutant.log); then \
	        echo "grade-ready-selftest: gate case $$mutant passed"; exit 1; fi; \
	    grep -q '^MISMATCH .* gate enable' $(READY_BUILD)/gates_tx/$$mutant.log && \
	    grep -q 'READY SELECT FAIL' $(READY_BUILD)/gates_tx/$$mutant.log || \
	        { tail -5 $(READY_BUILD)/gates_tx/$$mutant.log; \
	          echo "grade-ready-selftest: gate case $$mutant failed without a gate enable mismatch"; exit 1; }; \
	    echo "grade-ready-selftest: gate case $$mutant fails: $$(grep -m1 '^MISMATCH' $(READY_BUILD)/gates_tx/$$mutant.log)"; \
	done
	@echo "grade-ready-selftest: PASS"

# DIRECTED TEST OF THE RECEIVE GATES
# The patched unit on receive runs beside the text that the patch applies to. Its store, buffer
# and head gate enables are compared with that text's expressions at every edge, since a gate
# that opens too often may only rewrite a register with the value it holds.
GATES_BENCH = tests/grade/ready_gates_tb.sv
GATES_CASES = $(READY_CASES)/gates
GATES_MUTANTS = $(basename $(notdir $(wildcard $(GATES_CASES)/*.sed)))
GATES_TX_MUTANTS = $(filter-out store_%,$(GATES_MUTANTS))
GATES_SIM_FILES = $(filter-out $(READY_BENCH),$(READY_SIM_FILES)) $(GATES_BENCH)

# $(1) the patched unit's text, $(2) the log
define gates_run
	$(SIM_RUN) ready_gates_tb none $(1) $(GATES_SIM_FILES) > $(2) 2>&1
endef

.PHONY: grade-gates-test grade-gates-selftest
grade-gates-test: $(READY_PATCHED) $(READY_BUILD)/rate_match_ref.sv
	@status=0; \
	$(call gates_run,$(READY_PATCHED),$(READY_BUILD)/gates.log) || status=1; \
	grep '^MISMATCH\|^COVER\|^COMPARED' $(READY_BUILD)/gates.log; \
	if [ $$status = 0 ] && grep -q '^READY GATES PASS' $(READY_BUILD)/gates.log; then \
	    echo "grade-gates-test: PASS"; \
	else \
	    tail -3 $(READY_BUILD)/gates.log; echo "grade-gates-test: FAIL"; exit 1; \
	fi

# Each case breaks one receive enable, and the test must fail on it with a mismatch of a gate
# enable, whether or not the outputs show it.
grade-gates-selftest: $(READY_PATCHED) $(READY_BUILD)/rate_match_ref.sv
	@test -n "$(GATES_MUTANTS)" || { echo "grade-gates-selftest: no cases in $(GATES_CASES)"; exit 1; }
	@mkdir -p $(READY_BUILD)/gates
	@for mutant in $(GATES_MUTANTS); do \
	    sed -f $(GATES_CASES)/$$mutant.sed $(READY_PATCHED) > $(READY_BUILD)/gates/$$mutant.sv; \
	    if cmp -s $(READY_PATCHED) $(READY_BUILD)/gates/$$mutant.sv; then \
	        echo "grade-gates-selftest: $$mutant no longer changes $(READY_PATCHED)"; exit 1; fi; \
	    if $(call gates_run,$(READY_BUILD)/gates/$$mutant.sv,$(READY_BUILD)/gates/$$mutant.log); then \
	        echo "grade-gates-selftest: $$mutant passed"; exit 1; fi; \
	    grep -q '^MISMATCH .* gate enable' $(READY_BUILD)/gates/$$mutant.log && \
	    grep -q 'READY GATES FAIL' $(READY_BUILD)/gates/$$mutant.log || \
	        { tail -5 $(READY_BUILD)/gates/$$mutant.log; \
	          echo "grade-gates-selftest: $$mutant failed without a gate enable mismatch"; exit 1; }; \
	    echo "grade-gates-selftest: $$mutant fails: $$(grep -m1 '^MISMATCH' $(READY_BUILD)/gates/$$mutant.log)"; \
	    echo "    first enable: $$(grep -m1 '^MISMATCH .* gate enable' $(READY_BUILD)/gates/$$mutant.log)"; \
	    echo "    $$(grep '^COMPARED' $(READY_BUILD)/gates/$$mutant.log)"; \
	done
	@echo "grade-gates-selftest: PASS"
