# Partition port budgets against the flat top

BUDGETS_DIR = $(OWN_DIR)/budgets

# A partition's port budgets for sign-off and hand-off, read after its functional constraints
budgets_sdc = constraints/$(1)$(GRADE_SUFFIX)_budgets.sdc

# A revision can point a partition at its own sign-off file (BUDGETS_CONFIG_<level>).
budgets_partitions = $(foreach level,$(call own_partitions,iex),$(level)=$(or $(BUDGETS_CONFIG_$(level)),signoff/$(level)$(GRADE_SUFFIX).toml))
budgets_run = $(OWN_RUN) scripts/port_budgets.py iex $(addprefix --partition ,$(1)) \
  $(call own_level_dirs,iex $(call own_partitions,iex)) --sdc $(call synth_sdc,iex) \
  $(addprefix --lib ,$(LAYOUT_LIBS_SS)) --pnr "$(PNR)" --timeout $(OWN_TIMEOUT)

.PHONY: own-budgets test-own-budgets

# Time the top flat on the final layouts and hold every partition pin to its own budget.
own-budgets:
	@$(call budgets_run,$(budgets_partitions)) --work $(BUDGETS_DIR)

# The check must fail on clusters whose dispatch inputs are promised at 5% of the period, and its failed
# groups must then be those of the real budgets with exactly that group of each cluster added.
BUDGETS_BAD_CLUSTER := tests/cases/port_budgets_bad_cluster.toml
BUDGETS_CUT_GROUP := input disp_valid,disp_uop,alloc_*
budgets_failed = sed -n 's/^port_budgets: FAIL: \(u_[a-z0-9]* [a-z]* [^ ]*\): worst margin.*/\1/p' $(1) | sort -u
test-own-budgets:
	@echo "test: port_budgets with the real budgets, then with $(BUDGETS_BAD_CLUSTER), which must fail"
	@work=$(OWN_DIR)/test/budgets; mkdir -p $$work; \
	$(call budgets_run,$(budgets_partitions)) --work $$work/real > $$work/real.log; \
	status=$$?; tail -n 1 $$work/real.log; \
	if [ $$status -eq 2 ]; then cat $$work/real.log; echo "test: port_budgets could not run"; exit 1; fi; \
	$(call budgets_run,$(patsubst iex_cluster=%,iex_cluster=$(BUDGETS_BAD_CLUSTER),$(budgets_partitions))) \
	  --work $$work/cut > $$work/cut.log; \
	status=$$?; grep -v "untimed\|parasitics of" $$work/cut.log; \
	if [ $$status -ne 1 ]; then echo "test: port_budgets ended with $$status, not 1"; exit 1; fi; \
	{ $(call budgets_failed,$$work/real.log); \
	  for instance in u_cluster0 u_cluster1 u_cluster2 u_cluster3; do echo "$$instance $(BUDGETS_CUT_GROUP)"; done; \
	} | sort -u > $$work/expected.txt; \
	$(call budgets_failed,$$work/cut.log) > $$work/failed.txt; \
	diff $$work/expected.txt $$work/failed.txt \
	  || { echo "test: port_budgets failed other groups than the cut one (< expected, > failed)"; exit 1; }; \
	echo "test: port_budgets failed the cut dispatch group of every cluster and nothing else new, as it must"
