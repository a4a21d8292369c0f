# Low-power derivative (make ... VARIANT=lp): the base revision with its register files' clocks gated

# The derivative's cluster keeps the base's outline, and with it the base's pins, which the floorplan
# places from the outline. Its top is the base's routed top with the derivative's cluster inside, timed
# again on the cluster's views and merged with its GDS; the network is the base's build.
OUTLINE_iex_cluster := $(if $(filter lp,$(VARIANT)),160.704 60.480)
PINS_FROM_iex_cluster := $(if $(filter lp,$(VARIANT)),$(patsubst %/lp,%,$(BUILD))/iex_cluster/final.def)
BUDGETS_SDC_iex_cluster := $(if $(filter lp,$(VARIANT)),constraints/iex_cluster_budgets.sdc)

ifeq ($(VARIANT),)
LP_BUILD = $(BUILD)/lp
LP_BASE = $(BUILD)
LP_CLUSTER = $(LP_BUILD)/iex_cluster
LP_TOP = $(LP_BUILD)/iex
LP_TOP_SCRIPTS := flow/iex/eco.tcl flow/iex/setup.tcl flow/iex/balance.tcl flow/common/route.tcl \
                  flow/common/clock.tcl
lp_top_env = LAYOUT_BASE=$(LP_BASE)/iex LAYOUT_RESULTS=$(LP_TOP) LAYOUT_SDC=$(firstword $(call layout_sdc,iex)) \
  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" \
  LAYOUT_RC=$(KIT_RC_TCL) LAYOUT_RCX=$(KIT_RCX_RULES) LAYOUT_PARTITIONS="$(LP_CLUSTER) $(LP_BASE)/iex_network"
lp_views = $(LP_CLUSTER)/iex_cluster.lef $(LP_CLUSTER)/iex_cluster_slow.lib $(LP_CLUSTER)/iex_cluster_typical.lib \
  $(LP_CLUSTER)/iex_cluster_fast.lib

.PHONY: lp-route-iex_cluster lp-route-iex lp-views lp-top-views

# the derivative's cluster from its own synthesis to GDS and views
lp-route-iex_cluster:
	@$(MAKE) --no-print-directory route-iex_cluster VARIANT=lp BUILD=$(LP_BUILD)

# Made by the derivative's own build above; here they are only read.
$(LP_CLUSTER)/final.odb $(LP_CLUSTER)/final.gds $(LP_CLUSTER)/abstract_sdc/timestamp $(lp_views): ;

lp-route-iex: lp-route-iex_cluster
	@$(MAKE) --no-print-directory $(LP_TOP)/final.gds

# The top keeps its routed layout, so the derivative's cluster must show it the base's abstract.
$(LP_TOP)/final.odb: $(LP_BASE)/iex/final.odb $(lp_views) $(LP_BASE)/iex_network/iex_network_slow.lib \
                     $(LP_BASE)/iex_network/iex_network_fast.lib $(LP_TOP_SCRIPTS)
	@mkdir -p $(@D)
	@cmp -s $(LP_CLUSTER)/iex_cluster.lef $(LP_BASE)/iex_cluster/iex_cluster.lef || \
	  { echo "lp: the derivative's cluster abstract differs from the one that the top was routed with"; exit 1; }
	@rm -f $@
	@echo "lp: timing the base's top with the derivative's cluster, log in $(@D)/eco.log"
	@( $(lp_top_env) $(PNR) flow/iex/eco.tcl 2>&1; echo $$? > $(@D)/eco.status ) > $(@D)/eco.log
	@grep -E '^(eco|clock):|ERROR|^Error' $(@D)/eco.log || true
	@test "$$(cat $(@D)/eco.status)" = 0 || { echo "lp: timing the top with the derivative's cluster failed"; rm -f $@; exit 1; }
	@cmp -s $(@D)/final.def $(LP_BASE)/iex/final.def || \
	  { echo "lp: the derivative's top DEF differs from the base top's"; rm -f $@; exit 1; }
	@echo "lp: the derivative's top DEF is the base top's, byte for byte"

$(LP_TOP)/final.gds: $(LP_TOP)/final.odb $(LP_CLUSTER)/final.gds $(LP_BASE)/iex_network/final.gds \
                     flow/common/merge_gds.py
	@echo "lp: GDS of iex with the derivative's cluster, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --lyt $(LAYOUT_LYT) --def $(@D)/final.def --top iex \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(LP_CLUSTER)/iex_cluster.lef $(LP_BASE)/iex_network/iex_network.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(LP_CLUSTER)/final.gds $(LP_BASE)/iex_network/final.gds) \
	  --allow-empty '$(REGFILE_MACRO)' -o $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(@D)/gds.log || true

# the top's own views on the derivative's cluster
$(LP_TOP)/views.inputs: $(LP_TOP)/final.odb layout-always
	@{ $(PNR_VERSION); echo "pnr $(PNR)"; \
	   sha256sum $(LP_TOP)/final.odb constraints/iex_func.sdc constraints/iex_common.sdc flow/common/abstract.tcl \
	     $(LAYOUT_KIT_FILES) $(KIT_LIBS_TT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: view inputs of the derivative's top changed"; fi

$(LP_TOP)/abstract_sdc/timestamp: $(LP_TOP)/views.inputs
	@mkdir -p $(@D)
	@for file in constraints/iex_func.sdc constraints/iex_common.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

$(eval $(call top_view_rule,slow,LAYOUT_LIBS_SS,$(LP_TOP),$(LP_CLUSTER)))
$(eval $(call top_view_rule,typical,LAYOUT_LIBS_TT,$(LP_TOP),$(LP_CLUSTER)))
$(eval $(call top_view_rule,fast,LAYOUT_LIBS_FF,$(LP_TOP),$(LP_CLUSTER)))
$(LP_TOP)/iex.lef: $(LP_TOP)/iex_slow.lib

lp-views: lp-route-iex_cluster
	@$(MAKE) --no-print-directory lp-top-views

lp-top-views: $(LP_TOP)/final.gds $(LP_TOP)/iex.lef $(foreach corner,$(HANDOFF_CORNERS),$(LP_TOP)/iex_$(corner).lib)
endif

# The project's own checks on the derivative, run from a base invocation. This file is read before
# own_checks.mk and synth.mk, so their variables are used in recipes alone.
ifeq ($(VARIANT),)
LP_DESIGN := designs/iex_cluster_lp.json
LP_SIM = tools/simulate.sh --define IEX_LOW_POWER
LP_BENCH_SOURCES := models/fakeregfile_128x64.sv model/iex_model.sv tb/iex_interface_checker.sv tb/iex_tb.sv
LP_OWN_DIR = $(LP_BUILD)/own_checks

# The kit's cell models give the clock gate its function.
LP_CELL_MODELS = $(LP_OWN_DIR)/cells/asap7_cells.v
lp_cell_models = $(MAKE) --no-print-directory $(LP_CELL_MODELS) OWN_DIR=$(LP_OWN_DIR)

# Run the testbench on sources $(1) with plusargs $(2) into log $(3), and keep the exit status beside it.
lp_bench_run = THREADS=$(THREADS) timeout $(OWN_TIMEOUT) $(LP_SIM) --top iex_tb --include tb --include tests/cases -- \
  $(1) $(LP_CELL_MODELS) $(LP_BENCH_SOURCES) $(2) < /dev/null > $(3) 2>&1; echo $$? > $(3).status

# file and line of every assertion that failed in log $(1), sorted
lp_failed_assertions = grep -F '$(SIM_ASSERTION_FAILED)' $(1) | grep -o '[a-z_]*\.sv:[0-9]*' | sort -u | tr '\n' ' ' \
  | sed 's/ $$//'

lp_period = $(OWN_PYTHON) -c "import json; print(json.load(open('$(LP_DESIGN)'))['clocks'][0]['period_ns'])"

# Assertions of the clock gates by file and line: a bank that the operand mux takes had its read clock,
# a read clock ran only for the bank read, and every macro write had its write clock.
LP_READ_CLOCKED := iex_operand.sv:196
LP_READ_CLOCK_USED := iex_operand.sv:202
LP_WRITE_CLOCKED := iex_regfile.sv:40

# Planted faults and the assertions that each must fail, exactly
LP_FAULTS := lp_read_clock_every_bank lp_bank_bus0_wakeup lp_write_gate_without_sweep
lp_fault_fails_lp_read_clock_every_bank := $(LP_READ_CLOCK_USED)
lp_fault_fails_lp_bank_bus0_wakeup := $(LP_READ_CLOCKED) $(LP_READ_CLOCK_USED)
lp_fault_fails_lp_write_gate_without_sweep := $(LP_WRITE_CLOCKED)
lp_fault_table = $(foreach fault,$(LP_FAULTS),$(fault)=$(subst $(space),$(comma),$(lp_fault_fails_$(fault))))

.PHONY: test-lp-clock-checks lp-bench lp-equiv lp-floorplan-iex_cluster own-checks-lp

# The workload must pass on the derivative's RTL, and fail on each planted fault by its own assertions
# alone. Each patch is applied strictly to a copy of the RTL.
test-lp-clock-checks:
	@$(lp_cell_models)
	@work=$(LP_BUILD)/clock_checks; rm -rf $$work; mkdir -p $$work/clean; \
	period=$$($(lp_period)) || { echo "test: no clock period in $(LP_DESIGN)"; exit 1; }; \
	failed=""; \
	echo "test: workload on the derivative's RTL, which must pass"; \
	log=$$work/clean/simulation.log; \
	$(call lp_bench_run,$(RTL_SOURCES),+test=workload +period_ns=$$period,$$log); \
	status=$$(cat $$log.status); found=$$($(call lp_failed_assertions,$$log)); \
	if [ "$$status" = 0 ] && [ -z "$$found" ] && grep -q '^BENCH PASS' $$log; then \
	  echo "test: clean RTL passed"; \
	else \
	  echo "test: FAIL: clean RTL ended with $$status, failed assertions '$$found', log in $$log"; failed="$$failed clean"; \
	fi; \
	for entry in $(lp_fault_table); do \
	  fault=$${entry%%=*}; expected=$$(echo $${entry#*=} | tr ',' '\n' | sort | tr '\n' ' ' | sed 's/ $$//'); \
	  copy=$$work/$$fault; log=$$copy/simulation.log; \
	  echo "test: workload with tests/faults/$$fault.patch, which must fail $$expected"; \
	  mkdir -p $$copy/rtl && cp rtl/*.sv $$copy/rtl/; \
	  $(call eco_apply,tests/faults/$$fault.patch,$$copy,strict) || { failed="$$failed $$fault"; continue; }; \
	  $(call lp_bench_run,$(patsubst rtl/%,$$copy/rtl/%,$(RTL_SOURCES)),+test=workload +period_ns=$$period,$$log); \
	  status=$$(cat $$log.status); found=$$($(call lp_failed_assertions,$$log)); \
	  grep -F -m 1 -A 1 '$(SIM_ASSERTION_FAILED)' $$log | sed 's/^/test:   /'; \
	  if [ "$$status" = 1 ] && [ "$$found" = "$$expected" ]; then \
	    echo "test: $$fault failed $$found, as it must"; \
	  else \
	    echo "test: FAIL: $$fault ended with $$status and failed '$$found', not '$$expected', log in $$log"; \
	    failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "test: test-lp-clock-checks FAILED:$$failed"; exit 1; fi; \
	echo "test: the clean RTL passed and each of $(words $(LP_FAULTS)) planted faults failed its own assertions"

# Every run of the derivative's bench configuration on its RTL, as a quick check before sign-off
lp-bench:
	@$(lp_cell_models)
	@work=$(LP_BUILD)/bench; rm -rf $$work; mkdir -p $$work; \
	period=$$($(lp_period)) || { echo "lp-bench: no clock period in $(LP_DESIGN)"; exit 1; }; \
	$(OWN_PYTHON) -c "import json; print(*json.load(open('$(LP_DESIGN)'))['bench']['plusargs'], sep='\n')" \
	  > $$work/plusargs.txt || { echo "lp-bench: no bench runs in $(LP_DESIGN)"; exit 1; }; \
	count=0; failed=0; \
	while read -r plusargs; do \
	  count=$$((count + 1)); log=$$work/run$$count.log; start=$$(date +%s); \
	  echo "lp-bench: run $$count: $$plusargs, log in $$log"; \
	  $(call lp_bench_run,$(RTL_SOURCES),$$plusargs +period_ns=$$period,$$log); \
	  status=$$(cat $$log.status); found=$$($(call lp_failed_assertions,$$log)); \
	  verdict=$$(grep -m 1 '^BENCH ' $$log); \
	  if [ "$$status" = 0 ] && [ -z "$$found" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "lp-bench: run $$count passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "lp-bench: FAIL: run $$count ended with $$status, '$$verdict', failed assertions '$$found'"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $$work/plusargs.txt; \
	if [ $$count = 0 ] || [ $$failed != 0 ]; then echo "lp-bench: FAILED: $$failed of $$count runs"; exit 1; fi; \
	echo "lp-bench: all $$count runs passed"

# Prove the derivative's routed cluster equal to its RTL, with the hints of its own synthesis. The
# reference is written with the build option's define.
lp-equiv:
	@test -f $(LP_CLUSTER)/final.v || { echo "equiv: FAIL: $(LP_CLUSTER)/final.v is missing"; exit 1; }
	@$(MAKE) --no-print-directory equiv-iex_cluster BUILD=$(LP_BUILD) NETLIST=$(LP_CLUSTER)/final.v \
	  EQUIV_REFERENCE="$(EQUIV_REFERENCE) $(call EQUIV_DEFINE,IEX_LOW_POWER)"

# The derivative's cluster was placed again, so its utilization is judged on its own placement.
lp-floorplan-iex_cluster:
	@$(MAKE) --no-print-directory own-floorplan-iex_cluster BUILD=$(LP_BUILD)

# The project's own checks on the derivative: its cluster, the top built on it and its RTL, with the
# derivative's define and the cell models wherever RTL is simulated, its equivalence and the planted faults
# of its clock checks. The network's checks are left to the base, whose build the derivative shares.
# The checks' scripts take the simulator as one argument and split it, so the define goes inside quotes.
OWN_CHECKS_LP := own-scan-iex_cluster own-scan-iex own-reset-x-rtl own-reset-x-netlist own-flat-timing \
  lp-floorplan-iex_cluster own-floorplan-iex own-vt-iex_cluster own-vt-iex own-partition-clock-iex_cluster \
  own-ir-feed own-budgets lp-equiv test-lp-clock-checks

own-checks-lp:
	@$(lp_cell_models)
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_LP)" OWN_DIR=$(LP_OWN_DIR) \
	  OWN_LAYOUT_DIR_iex_cluster=$(LP_CLUSTER) OWN_LAYOUT_DIR_iex=$(LP_TOP) \
	  OWN_SIGNOFF_DIR_iex_cluster=$(BUILD)/signoff/iex_cluster-lp BUDGETS_CONFIG_iex_cluster=signoff/iex_cluster_lp.toml \
	  OWN_SIM='"$(LP_SIM)"' OWN_RTL_SOURCES="$(RTL_SOURCES) $(LP_CELL_MODELS)"
endif
