# Formal proofs of the result pools

FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_JOBS ?= 2
FORMAL_TIME_LIMIT ?= 1800
FORMAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FORMAL_NETLIST ?= $(BUILD)/iex_network/synth.v
FORMAL_SLOTS ?= 17,18

# Run task $2 of formal/$1.sby in its own folder, with its log beside it, and leave the exit status in $status.
# The run starts in formal/, since the file lists of the .sby files are relative to it.
formal_run = echo "formal: $(1) $(2), log in $(FORMAL_BUILD)/$(1)_$(2).log"; \
  status=0; (cd formal && timeout $(FORMAL_TIME_LIMIT) sby -f -j $(FORMAL_JOBS) -d $(abspath $(FORMAL_BUILD))/$(1)_$(2) \
    $(1).sby $(2)) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1 || status=$$?

# the first word of the run's status file: PASS, FAIL, UNKNOWN, TIMEOUT or ERROR
formal_status = $$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)_$(2)/status 2>/dev/null || echo ERROR)

.PHONY: pool-bound test-pool-bound pool-slot-cells

# The bound holds only if both proofs pass: the pools under the cluster's holdback, and the holdback in the
# cluster.
pool-bound:
	@command -v sby >/dev/null 2>&1 || { echo "pool-bound: sby not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@set -e; for proof in pool_bound hold_contract; do \
	  $(call formal_run,$${proof},prove); \
	  result=$(call formal_status,$${proof},prove); \
	  grep -h 'summary: \(engine\|successful\|Elapsed clock\)' $(FORMAL_BUILD)/$${proof}_prove.log | sed 's/^SBY .*summary: */  /'; \
	  if [ $$status -ne 0 ] || [ "$$result" != PASS ]; then \
	    echo "pool-bound: $$proof: FAIL ($$result, exit status $$status)"; exit 1; \
	  fi; \
	  echo "pool-bound: $$proof: proved"; \
	done
	@echo "pool-bound: pass, no arrival is written above slot 16 of any pool"

# Each check must fail once: the pool bound one slot lower, and the cluster's results checked against the hold
# two cycles back instead of three.
# A run that ends in anything but a counterexample of that very assertion fails this test.
test-pool-bound:
	@command -v sby >/dev/null 2>&1 || { echo "test-pool-bound: sby not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@set -e; for run in pool_bound:lower:pool_deepest_ hold_contract:early:result_after_hold; do \
	  proof=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; assertion=$${rest#*:}; \
	  $(call formal_run,$${proof},$${task}); \
	  result=$(call formal_status,$${proof},$${task}); \
	  line=$$(grep -h "summary: *failed assertion .*$$assertion" $(FORMAL_BUILD)/$${proof}_$${task}.log | head -1); \
	  if [ "$$result" != FAIL ] || [ -z "$$line" ]; then \
	    echo "test-pool-bound: $$proof $$task: FAIL, it ended in $$result without a counterexample of $$assertion"; \
	    exit 1; \
	  fi; \
	  echo "$$line" | sed 's/^SBY .*summary: */  /'; \
	  echo "test-pool-bound: $$proof $$task: failed, as it must"; \
	done
	@echo "test-pool-bound: pass"

# flops of the unused slots and the logic that feeds only them, from the network's synthesized netlist
pool-slot-cells:
	@test -f $(FORMAL_NETLIST) || { echo "pool-slot-cells: $(FORMAL_NETLIST) not found"; exit 1; }
	@$(FORMAL_PYTHON) -B formal/slot_cells.py $(FORMAL_NETLIST) --slots $(FORMAL_SLOTS) \
	  $(call kit_libs,TT,LVT) $(call kit_libs,TT,SLVT)
