# REVISION-B SOURCES
# Revision A's sources stay as they are. Each tree is a copy of them with the changes' patches
# applied in order, and is rebuilt whenever a source or a patch changes.
REV_B_STATUS = build/rev_b_status
REV_B = build/rev_b
REV_B_SOURCES := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' \
    -not -path '*/.pytest_cache/*' 2>/dev/null | sort)

# A bench patch is applied after the RTL patch of its change, once it exists.
IDLE_CLOSE_PATCHES = eco/idle_close/rtl.patch $(wildcard eco/idle_close/bench.patch)
CREDIT_RESERVE_PATCHES = eco/credit_reserve/rtl.patch $(wildcard eco/credit_reserve/bench.patch)

# $(1) patches, applied to the tree that the target's folder holds
define apply_patches
	@for patch in $(1); do \
	  echo "patch $$patch into $(@D)"; \
	  patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply cleanly to $(@D)"; exit 1; }; \
	done
endef

# $(1) tree, $(2) patches in the order they apply
define source_tree
$(1)/inputs.sha: $$(REV_B_SOURCES) $(2) FORCE
	$$(stamp)

$(1)/applied: $(1)/inputs.sha
	@rm -f $$@
	@rm -rf $$(@D)/rtl $$(@D)/tb $$(@D)/model $$(@D)/tests
	@cp --parents $$(REV_B_SOURCES) $$(@D)/
	$$(call apply_patches,$(2))
	@touch $$@
endef

$(eval $(call source_tree,$(REV_B_STATUS),$(IDLE_CLOSE_PATCHES)))
$(eval $(call source_tree,$(REV_B),$(IDLE_CLOSE_PATCHES) $(CREDIT_RESERVE_PATCHES)))

.PHONY: rev-b-sources
rev-b-sources: $(REV_B_STATUS)/applied $(REV_B)/applied

# GRADE REVISION-B SOURCES
# The grade's patch goes first. The grade's own copy of rtl/ is an input of its revision-A
# synthesis, so its revision B takes trees of its own.
GRADE_B_STATUS_SOURCES = build/grade_$(GRADE)_b_status
GRADE_B_SOURCES = build/grade_$(GRADE)_b

$(eval $(call source_tree,$(GRADE_B_STATUS_SOURCES),$(GRADE_PATCHES) $(IDLE_CLOSE_PATCHES)))
$(eval $(call source_tree,$(GRADE_B_SOURCES),$(GRADE_PATCHES) $(IDLE_CLOSE_PATCHES) $(CREDIT_RESERVE_PATCHES)))

.PHONY: grade-b-sources
grade-b-sources: $(GRADE_B_STATUS_SOURCES)/applied $(GRADE_B_SOURCES)/applied

# REVISION-B MODELS
# The reference model's own tests run in each tree. Only the credit reserve changes a protocol
# model, so the protocol models and their self-test run on the revision-B tree alone.
REV_B_MODEL_OUT = $(CURDIR)/$(REV_B)/protocol

.PHONY: rev-b-model-test rev-b-model rev-b-model-selftest
rev-b-model-test: rev-b-sources
	cd $(REV_B_STATUS) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model
	cd $(REV_B) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

rev-b-model: rev-b-sources
	$(MAKE) --no-print-directory -C $(REV_B) -f $(CURDIR)/mk/model.mk model MODEL_OUT=$(REV_B_MODEL_OUT)

rev-b-model-selftest: rev-b-sources
	$(MAKE) --no-print-directory -C $(REV_B) -f $(CURDIR)/mk/model.mk model-selftest MODEL_OUT=$(REV_B_MODEL_OUT)
