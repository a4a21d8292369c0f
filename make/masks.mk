# Mask layers of the second stepping against the base

# This file is read after eco.mk, kit.mk and layout.mk. The GDS are taken as they are and never remade
# here, so that a released build can be compared without touching it.
MASK_DIR ?= $(ECO_BUILD)/masks
MASK_BASE_CLUSTER ?= $(BUILD)/iex_cluster/final.gds
MASK_REVISED_CLUSTER ?= $(ECO_LAYOUT)/final.gds
MASK_BASE_TOP ?= $(BUILD)/iex/final.gds
MASK_REVISED_TOP ?= $(ECO_TOP)/final.gds
MASK_THREADS ?= 4
MASK_LYP = $(PLATFORM_DIR)/KLayout/asap7.lyp

# The GDS merge writes the DEF's placement blockages on 31/0, a number that the kit leaves free, so that
# layer is named here as one that is not a mask.
mask_compare = $(PYTHON_EXE) -B scripts/mask_diff.py compare $(1) $(2) --top $(3) --lyp $(MASK_LYP) \
  --lyt $(LAYOUT_LYT) --layer 31/0:PLACEMENT_BLK:other --threads $(MASK_THREADS)

# Compare one level ($3) of the base ($1) and the revision ($2), keeping the table, log and status in MASK_DIR
mask_level = echo "masks: $(3) of $(2) against $(1), log in $(MASK_DIR)/$(3).log"; \
  ( $(call mask_compare,$(1),$(2),$(3)) --csv $(MASK_DIR)/$(3).csv $(4) 2>&1; echo $$? > $(MASK_DIR)/$(3).status ) \
  | tee $(MASK_DIR)/$(3).log

.PHONY: mask-diff test-mask-diff

# Both levels are compared even when the first fails, and the target fails if either does.
mask-diff:
	@mkdir -p $(MASK_DIR)
	@rm -f $(addprefix $(MASK_DIR)/,iex_cluster.csv iex_cluster.png iex_cluster.status iex.csv iex.status)
	@$(call mask_level,$(MASK_BASE_CLUSTER),$(MASK_REVISED_CLUSTER),iex_cluster,--png $(MASK_DIR)/iex_cluster.png --width 600)
	@$(call mask_level,$(MASK_BASE_TOP),$(MASK_REVISED_TOP),iex)
	@failed=""; for level in iex_cluster iex; do \
	  test "$$(cat $(MASK_DIR)/$$level.status)" = 0 || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "masks: FAIL:$$failed differ below M1 or could not be compared"; exit 1; fi; \
	echo "masks: PASS: the second stepping differs from the base in metal and via layers only"

# The check must pass on a copy of the base cluster written again by KLayout, and fail, naming base layers,
# on a copy with one logic cell moved by one placement site (0.054 um).
MASK_TEST_DIR = $(MASK_DIR)/test
MASK_TEST_SHIFT := 0.054
mask_move = $(PYTHON_EXE) -B scripts/mask_diff.py move $(MASK_BASE_CLUSTER) $(1) --top iex_cluster --lyp $(MASK_LYP) \
  --lyt $(LAYOUT_LYT) --shift $(2)

test-mask-diff:
	@echo "test: mask_diff on copies of $(MASK_BASE_CLUSTER) in $(MASK_TEST_DIR)"
	@rm -rf $(MASK_TEST_DIR) && mkdir -p $(MASK_TEST_DIR)
	@$(call mask_move,$(MASK_TEST_DIR)/copy.gds,0)
	@$(call mask_move,$(MASK_TEST_DIR)/moved.gds,$(MASK_TEST_SHIFT))

	@echo "test: the copy must pass with no layer differing"
	@$(call mask_compare,$(MASK_BASE_CLUSTER),$(MASK_TEST_DIR)/copy.gds,iex_cluster) > $(MASK_TEST_DIR)/copy.log 2>&1; \
	status=$$?; cat $(MASK_TEST_DIR)/copy.log; \
	if [ $$status -ne 0 ]; then echo "test: mask_diff ended with $$status on the copy, not 0"; exit 1; fi; \
	grep -q "^mask_diff: layers that differ: none; differing text labels: 0$$" $(MASK_TEST_DIR)/copy.log \
	  || { echo "test: mask_diff found differences in the copy"; exit 1; }

	@echo "test: the copy with a moved cell must fail on base layers"
	@$(call mask_compare,$(MASK_BASE_CLUSTER),$(MASK_TEST_DIR)/moved.gds,iex_cluster) > $(MASK_TEST_DIR)/moved.log 2>&1; \
	status=$$?; cat $(MASK_TEST_DIR)/moved.log; \
	if [ $$status -ne 1 ]; then echo "test: mask_diff ended with $$status on the moved cell, not 1"; exit 1; fi; \
	grep -q "^mask_diff: FAIL: base layer " $(MASK_TEST_DIR)/moved.log \
	  && ! grep -q "^mask_diff: FAIL: layer " $(MASK_TEST_DIR)/moved.log \
	  || { echo "test: mask_diff did not name a base layer alone"; exit 1; }; \
	echo "test: mask_diff failed the moved cell on $$(grep -c '^mask_diff: FAIL: base layer ' $(MASK_TEST_DIR)/moved.log) base layers, as it must"

# the documents' copy of the changed wiring over the cluster, a generated picture
.PHONY: mask-picture
mask-picture: mask-diff
	@mkdir -p $(PICTURE_DIR)
	@cp $(MASK_DIR)/iex_cluster.png $(PICTURE_DIR)/eco_masks.png
	@echo "masks: $(PICTURE_DIR)/eco_masks.png written from $(MASK_DIR)/iex_cluster.png"

# The base top of an earlier release against this one's. A rebuilt top may place its own cells and route
# its signals again, so every layer may differ; the table says which do. The flat pass serves here, since
# the hierarchical one marks the whole top when its own cells move. The partitions are compared on their
# own, hierarchically, and must not differ. Give the earlier release's build folder as MASK_PREVIOUS.
MASK_PREVIOUS ?=
.PHONY: mask-diff-previous
mask-diff-previous:
	@test -n "$(MASK_PREVIOUS)" || { echo "masks: give MASK_PREVIOUS, the build folder of the earlier release"; exit 1; }
	@mkdir -p $(MASK_DIR)/previous
	@for level in iex_cluster iex_network; do \
	  echo "masks: $$level of $(BUILD) against $(MASK_PREVIOUS), log in $(MASK_DIR)/previous/$$level.log"; \
	  $(call mask_compare,$(MASK_PREVIOUS)/$$level/final.gds,$(BUILD)/$$level/final.gds,$$level) \
	    --csv $(MASK_DIR)/previous/$$level.csv > $(MASK_DIR)/previous/$$level.log 2>&1 \
	    || { tail -3 $(MASK_DIR)/previous/$$level.log; echo "masks: FAIL: $$level differs from $(MASK_PREVIOUS)"; exit 1; }; \
	  grep '^mask_diff: layers that differ' $(MASK_DIR)/previous/$$level.log; done
	@echo "masks: iex of $(BUILD) against $(MASK_PREVIOUS), flat, log in $(MASK_DIR)/previous/iex.log"
	@$(call mask_compare,$(MASK_PREVIOUS)/iex/final.gds,$(BUILD)/iex/final.gds,iex) --flat \
	  --csv $(MASK_DIR)/previous/iex.csv --png $(MASK_DIR)/previous/iex.png --width 900 \
	  > $(MASK_DIR)/previous/iex.log 2>&1; status=$$?; \
	  sed -n '/^layer /,/^mask_diff: layers that differ/p' $(MASK_DIR)/previous/iex.log; \
	  test $$status -le 1 || { echo "masks: FAIL: the tops could not be compared ($$status)"; exit 1; }

# Every level of both revisions against an earlier release's build, which it must equal: the same DEF, byte
# for byte, and no mask layer that differs (the tops compared flat, with their partitions).
.PHONY: masks-equal-previous
masks_equal_levels = iex_cluster:iex_cluster iex_network:iex_network iex:iex eco/iex_cluster:iex_cluster eco/iex:iex
masks-equal-previous:
	@test -n "$(MASK_PREVIOUS)" || { echo "masks: give MASK_PREVIOUS, the build folder of the earlier release"; exit 1; }
	@mkdir -p $(MASK_DIR)/equal; failed=""; \
	for entry in $(masks_equal_levels); do \
	  folder=$${entry%%:*}; top=$${entry#*:}; name=$$(echo $$folder | tr / _); differs=""; \
	  if cmp -s $(MASK_PREVIOUS)/$$folder/final.def $(BUILD)/$$folder/final.def; then \
	    echo "masks: $$folder: final DEF equal to $(MASK_PREVIOUS)/$$folder/final.def"; \
	  else echo "masks: FAIL: $$folder: final DEF differs from $(MASK_PREVIOUS)/$$folder/final.def"; differs=1; fi; \
	  $(call mask_compare,$(MASK_PREVIOUS)/$$folder/final.gds,$(BUILD)/$$folder/final.gds,$$top) \
	    $$(test $$top = iex && echo --flat) --csv $(MASK_DIR)/equal/$$name.csv > $(MASK_DIR)/equal/$$name.log 2>&1; \
	  summary=$$(grep '^mask_diff: layers that differ' $(MASK_DIR)/equal/$$name.log); \
	  echo "masks: $$folder: $${summary#mask_diff: }"; \
	  case "$$summary" in "mask_diff: layers that differ: none;"*) ;; \
	    *) echo "masks: FAIL: $$folder: mask layers differ or could not be compared, log in $(MASK_DIR)/equal/$$name.log"; \
	       differs=1;; esac; \
	  test -z "$$differs" || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "masks: FAIL:$$failed"; exit 1; fi; \
	echo "masks: PASS: every level of both revisions equals $(MASK_PREVIOUS), DEF and masks"

# The check must fail on a build whose tops differ and only there, as release 1.2's does from release 1.3's:
# its partitions and second-stepping cluster are the same, its tops' grids are not.
.PHONY: test-masks-equal-previous
test-masks-equal-previous:
	@test -n "$(MASK_DIFFERENT)" || { echo "masks: give MASK_DIFFERENT, the build folder of release 1.2"; exit 1; }
	@echo "test: masks-equal-previous against $(MASK_DIFFERENT), which must fail on both tops alone"
	@mkdir -p $(MASK_DIR)
	@$(MAKE) --no-print-directory masks-equal-previous MASK_PREVIOUS=$(MASK_DIFFERENT) MASK_DIR=$(MASK_DIR)/test_equal \
	  > $(MASK_DIR)/test_equal.log 2>&1; status=$$?; cat $(MASK_DIR)/test_equal.log; \
	test $$status -ne 0 || { echo "test: masks-equal-previous passed a build whose tops differ"; exit 1; }; \
	grep -q "^masks: FAIL: iex eco/iex$$" $(MASK_DIR)/test_equal.log \
	  || { echo "test: masks-equal-previous failed other levels than the two tops"; exit 1; }; \
	echo "test: masks-equal-previous failed both tops and nothing else, as it must"
