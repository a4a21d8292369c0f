# Testbench with the interface checker, and the checker's planted fault

# This file is read before synth.mk, so the RTL list is expanded late.
INTERFACE_DIR = $(BUILD)/interface
INTERFACE_SIM := tools/simulate.sh
INTERFACE_TEST ?= +test=directed
INTERFACE_FAULT := tests/faults/rename_breaks_rule7.patch
INTERFACE_SAYS := interface rule 7: tag [0-9]* reallocated in cycle [0-9]* before the global report of its revived entry

# sources of the bench below folder $1, with the frozen RTL
interface_sources = $(RTL_SOURCES) models/fakeregfile_128x64.sv $(1)/model/iex_model.sv $(1)/tb/iex_interface_checker.sv \
  $(1)/tb/iex_tb.sv

# Run the bench below folder $1 in the simulator, with its log in $2, and leave its exit status in $status
interface_run = echo "interface: $(INTERFACE_TEST) on the bench in $(1), log in $(2)"; \
  THREADS=$(THREADS) $(INTERFACE_SIM) --top iex_tb --include $(1)/tb --include $(1)/tests/cases \
    $(call interface_sources,$(1)) $(INTERFACE_TEST) > $(2) 2>&1; \
  status=$$?; grep -E '^(BENCH|SUMMARY (cycles|revived))|interface rule' $(2)

.PHONY: interface-bench test-interface-checker test-random-revivals

# The bench passes with exit status 0, BENCH PASS and no failure.
interface-bench:
	@mkdir -p $(INTERFACE_DIR)
	@$(call interface_run,.,$(INTERFACE_DIR)/bench.log); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(INTERFACE_DIR)/bench.log \
	   || grep -q -e '^BENCH FAIL' -e 'interface rule' $(INTERFACE_DIR)/bench.log; then \
	  echo "interface: the bench failed (exit status $$status)"; exit 1; fi; \
	echo "interface: the bench passed with the checker"

# The checker must fail a copy of the bench whose rename reallocates a revived tag before its global
# report, with a nonzero exit status and its rule 7 message.
test-interface-checker:
	@echo "test: the bench with $(INTERFACE_FAULT), which must fail the interface checker on rule 7"
	@rm -rf $(INTERFACE_DIR)/fault
	@mkdir -p $(INTERFACE_DIR)/fault/tests
	@cp -r tb model $(INTERFACE_DIR)/fault/
	@cp -r tests/cases $(INTERFACE_DIR)/fault/tests/
	@( cd $(INTERFACE_DIR)/fault && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	   -i $(abspath $(INTERFACE_FAULT)) ) > $(INTERFACE_DIR)/fault/patch.log 2>&1 \
	  || { cat $(INTERFACE_DIR)/fault/patch.log; echo "test: $(INTERFACE_FAULT) does not apply"; exit 1; }
	@$(call interface_run,$(INTERFACE_DIR)/fault,$(INTERFACE_DIR)/fault.log); \
	if [ $$status -eq 0 ]; then echo "test: the broken bench ended with exit status 0"; exit 1; fi; \
	grep -q "$(INTERFACE_SAYS)" $(INTERFACE_DIR)/fault.log \
	  || { echo "test: the checker gave no rule 7 message for the revived tag"; exit 1; }; \
	echo "test: the checker failed the reallocation before the global report (exit status $$status), as it must"

# A random run without its revival bursts revives nothing, and the bench must fail it for that.
test-random-revivals: INTERFACE_TEST = +test=random +seed=1 +no_revival_bursts
test-random-revivals:
	@echo "test: a random run without revival bursts, which must fail for want of a revived entry"
	@mkdir -p $(INTERFACE_DIR)
	@$(call interface_run,.,$(INTERFACE_DIR)/no_revivals.log); \
	if [ $$status -eq 0 ]; then echo "test: the run without revivals ended with exit status 0"; exit 1; fi; \
	grep -q 'random: no evicted entry was revived' $(INTERFACE_DIR)/no_revivals.log \
	  || { echo "test: the bench gave no message for the missing revivals"; exit 1; }; \
	echo "test: the bench failed the run without revivals (exit status $$status), as it must"
