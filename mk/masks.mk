# RELEASED MASKS
# Each frozen start, rebuilt from the checkout, must be the layout whose masks its release made.
# The targets read the final DEFs as they stand and build nothing.
MASKS_TABLE = signoff/released_masks.txt
MASKS_CASES = tests/cases/masks
released_masks = $(CHECKS)/released_masks.py --table $(MASKS_TABLE)
RELEASED_STARTS = tile=build/tile/final/link_tile.def cluster=build/cluster/final/link_cluster.def \
    tile_$(GRADE)=$(GRADE_TILE_BUILD)/final/link_tile.def cluster_$(GRADE)=$(GRADE_CLUSTER_BUILD)/final/link_cluster.def

.PHONY: released-masks released-masks-selftest
released-masks:
	@status=0; for start in $(RELEASED_STARTS); do \
	    $(released_masks) --name $${start%%=*} --def $${start#*=} --record $(CHECKS_TABLE) || status=1; \
	done; exit $$status

# The case table holds the digest of frozen.def. A copy with one cell moved, a name that the
# table lacks, a missing DEF and a table with a stray line must each fail.
released-masks-selftest:
	@$(CHECKS)/released_masks.py --table $(MASKS_CASES)/digests.txt --name case --def $(MASKS_CASES)/frozen.def \
	    > $(CHECKS_BUILD)/selftest/masks-good.txt 2>&1 || \
	    { tail -5 $(CHECKS_BUILD)/selftest/masks-good.txt; echo "released-masks-selftest: the good case failed"; exit 1; }
	@echo "released-masks-selftest: the good case passes"
	$(call expect_failure,masks-moved,FAIL def_digest_differs,$(CHECKS)/released_masks.py \
	    --table $(MASKS_CASES)/digests.txt --name case --def $(MASKS_CASES)/moved.def)
	$(call expect_failure,masks-name,FAIL released-masks-other: cannot run: .* has no digest of other,\
	    $(CHECKS)/released_masks.py --table $(MASKS_CASES)/digests.txt --name other --def $(MASKS_CASES)/frozen.def)
	$(call expect_failure,masks-missing,FAIL released-masks-case: cannot run: .*No such file,\
	    $(CHECKS)/released_masks.py --table $(MASKS_CASES)/digests.txt --name case --def $(MASKS_CASES)/absent.def)
	$(call expect_failure,masks-stray,FAIL released-masks-case: cannot run: .*:3: unparsed line,\
	    $(CHECKS)/released_masks.py --table $(MASKS_CASES)/stray.txt --name case --def $(MASKS_CASES)/frozen.def)
