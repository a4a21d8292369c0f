# ECO revision of the cluster partition

# This file is read before synth.mk and kit.mk, so every variable taken from them is expanded late.
ECO_BUILD = $(BUILD)/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_RTL_LIST = $(ECO_RTL)/files.f
ECO_RTL_PATCH := eco/cluster_machine_check.patch
ECO_BENCH = $(ECO_BUILD)/bench
ECO_BENCH_LIST = $(ECO_BENCH)/files.f
ECO_BENCH_PATCH := eco/testbench.patch
ECO_SYNTH_DIR = $(ECO_BUILD)/iex_cluster
ECO_SYNTH_INPUTS = $(filter-out $(RTL_LIST) $(RTL_SOURCES),$(SYNTH_COMMON_INPUTS)) $(call synth_sdc,iex_cluster) \
                   $(ECO_RTL_PATCH)

# files of a list, without comments and blank lines
eco_listed = $$(sed -e '/^[[:space:]]*\/\//d' -e '/^[[:space:]]*$$/d' $(1))

# Patch the copy in folder $2 with patch $1. A hunk must match its context exactly, and with $3 = strict also
# at its own lines, since the RTL patch is written against frozen files. The testbench is not frozen, so its
# hunks may have moved.
eco_apply = echo "eco: applying $(1) in $(2)"; \
  ( cd $(2) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) ) > $(2)/patch.log 2>&1; \
  status=$$?; sed 's/^/eco:   /' $(2)/patch.log; \
  if [ $$status -ne 0 ] || grep -q -i -e fuzz -e failed -e reject $(if $(3),-e offset) $(2)/patch.log; then \
    echo "eco: $(1) does not apply cleanly"; false; fi

.PHONY: eco-rtl eco-bench eco-synth

eco-rtl: $(BUILD)/eco/rtl/files.f

eco-bench: $(BUILD)/eco/bench/files.f

eco-synth: $(BUILD)/eco/iex_cluster/synth.v

# Copy the frozen RTL, patch the copy and list it in the order of the frozen list
$(BUILD)/eco/rtl/files.f: rtl/files.f $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_RTL)
	@cp rtl/*.sv $(ECO_RTL)/
	@$(call eco_apply,$(ECO_RTL_PATCH),$(ECO_BUILD),strict) || { rm -rf $(ECO_RTL); exit 1; }
	@sed -e 's|^rtl/|$(ECO_RTL)/|' $(RTL_LIST) > $@.new
	@missing=0; for file in $(ECO_RTL)/*.sv; do \
	  grep -qx "$$file" $@.new || { echo "eco: $$file is not in the patched list"; missing=1; }; \
	done; \
	for file in $(call eco_listed,$@.new); do \
	  test -f $$file || { echo "eco: the patched list names $$file, which does not exist"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then rm -rf $(ECO_RTL); exit 1; fi
	@mv $@.new $@
	@echo "eco: patched RTL listed in $@"

# Copy the testbench, its model and its cases, patch the copy and list it with the patched RTL
$(BUILD)/eco/bench/files.f: $(BUILD)/eco/rtl/files.f $(ECO_BENCH_PATCH) $(wildcard tb/* model/*.sv tests/cases/*)
	@rm -rf $(ECO_BENCH)
	@mkdir -p $(ECO_BENCH)/tests
	@cp -r tb model $(ECO_BENCH)/
	@cp -r tests/cases $(ECO_BENCH)/tests/
	@$(call eco_apply,$(ECO_BENCH_PATCH),$(ECO_BENCH)) || { rm -rf $(ECO_BENCH); exit 1; }
	@{ for file in $(call eco_listed,$(ECO_RTL_LIST)); do echo $$file; done; \
	   echo models/fakeregfile_128x64.sv; \
	   echo $(ECO_BENCH)/model/iex_model.sv; \
	   echo $(ECO_BENCH)/tb/iex_interface_checker.sv; \
	   echo $(ECO_BENCH)/tb/iex_tb.sv; \
	   echo +incdir+$(ECO_BENCH)/tb; \
	   echo +incdir+$(ECO_BENCH)/tests/cases; } > $@
	@echo "eco: patched testbench listed in $@"

# Record the content of every synthesis input, as for the frozen levels
$(BUILD)/eco/iex_cluster/synth.inputs: synth-always $(BUILD)/eco/rtl/files.f
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo "threads $(THREADS)"; echo "libs $(SYNTH_LIBS) $(call synth_macro_libs,iex_cluster)"; \
	   sha256sum $(ECO_RTL_LIST) $(call eco_listed,$(ECO_RTL_LIST)) $(ECO_SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: synthesis inputs changed"; fi

# Synthesize the patched cluster with the settings of the frozen one
$(BUILD)/eco/iex_cluster/synth.v: $(BUILD)/eco/iex_cluster/synth.inputs
	@rm -rf $@ $(@D)/stages $(@D)/synth.status
	@echo "eco: synthesizing the patched iex_cluster with $(THREADS) threads, log in $(@D)/synth.log"
	@( SYNTH_LEVEL=iex_cluster SYNTH_OUT=$(@D) THREADS=$(THREADS) SYNTH_FILES=$(ECO_RTL_LIST) \
	   SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(call synth_macro_libs,iex_cluster)" \
	   SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC=$(KIT_RC_TCL) SYNTH_SDC=$(call synth_sdc,iex_cluster) \
	   SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_BLACKBOXES="" \
	   $(SYNTH) 2>&1; echo $$? > $(@D)/synth.status ) | tee $(@D)/synth.log
	@test "$$(cat $(@D)/synth.status)" = 0 && test -s $@ || { echo "eco: synthesis of the patched cluster failed"; rm -f $@; exit 1; }

# Layout ECO of the cluster on its frozen routed database, and the top assembled with the result
ECO_LAYOUT = $(ECO_BUILD)/iex_cluster
ECO_TOP = $(ECO_BUILD)/iex
ECO_LAYOUT_SCRIPTS := flow/iex_cluster/eco.tcl flow/iex_cluster/setup.tcl flow/common/route.tcl
ECO_TOP_SCRIPTS := flow/iex/eco.tcl flow/iex/setup.tcl flow/iex/balance.tcl flow/common/route.tcl \
                   flow/common/clock.tcl
eco_layout_env = LAYOUT_BASE=$(BUILD)/iex_cluster LAYOUT_RESULTS=$(ECO_LAYOUT) \
  LAYOUT_SDC=$(firstword $(call layout_sdc,iex_cluster)) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
  LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" LAYOUT_RC=$(KIT_RC_TCL) \
  LAYOUT_RCX=$(KIT_RCX_RULES)
eco_top_env = LAYOUT_BASE=$(BUILD)/iex LAYOUT_RESULTS=$(ECO_TOP) LAYOUT_SDC=$(firstword $(call layout_sdc,iex)) \
  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" \
  LAYOUT_RC=$(KIT_RC_TCL) LAYOUT_RCX=$(KIT_RCX_RULES) LAYOUT_PARTITIONS="$(ECO_LAYOUT) $(BUILD)/iex_network"
eco_views = $(ECO_LAYOUT)/iex_cluster.lef $(ECO_LAYOUT)/iex_cluster_slow.lib $(ECO_LAYOUT)/iex_cluster_typical.lib \
  $(ECO_LAYOUT)/iex_cluster_fast.lib

.PHONY: eco-route-iex_cluster eco-route-iex eco-equiv

eco-route-iex_cluster: $(ECO_LAYOUT)/final.gds $(eco_views)

eco-route-iex: $(ECO_TOP)/final.gds

# Prove the ECO netlist equal to the patched RTL, with the hints of its synthesis.
eco-equiv: $(ECO_LAYOUT)/final.odb $(ECO_BUILD)/iex_cluster/synth.v
	@$(MAKE) --no-print-directory equiv-iex_cluster BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) \
	  NETLIST=$(ECO_LAYOUT)/final.v

# Record the content of every input of the layout ECO, so that it reruns on new content alone. The patch
# is recorded too, since the script implements it.
$(ECO_LAYOUT)/eco.inputs: $(BUILD)/iex_cluster/final.odb $(BUILD)/eco/rtl/files.f layout-always
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); echo "pnr $(PNR)"; echo "env $(eco_layout_env)"; \
	   sha256sum $(BUILD)/iex_cluster/final.odb $(BUILD)/iex_cluster/final.spef $(ECO_RTL_PATCH) \
	     $(call layout_sdc,iex_cluster) $(ECO_LAYOUT_SCRIPTS) $(LAYOUT_KIT_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: layout inputs changed"; fi

# Run the ECO on the frozen routed cluster; a failed run leaves no database behind.
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco.inputs
	@rm -f $@ $(@D)/final.def $(@D)/final.v $(@D)/final.spef
	@echo "eco: layout ECO of iex_cluster with $(THREADS) threads, log in $(@D)/eco.log"
	@( $(eco_layout_env) $(PNR) flow/iex_cluster/eco.tcl 2>&1; echo $$? > $(@D)/eco.status ) > $(@D)/eco.log
	@grep -E '^(eco|route|clock):|ERROR|^Error' $(@D)/eco.log || true
	@test "$$(cat $(@D)/eco.status)" = 0 || { echo "eco: layout ECO of iex_cluster failed"; rm -f $@; exit 1; }

# GDS of the ECO cluster, merged as for the frozen levels
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/common/merge_gds.py
	@echo "eco: GDS of iex_cluster, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --lyt $(LAYOUT_LYT) --def $(@D)/final.def --top iex_cluster \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty '$(REGFILE_MACRO)' \
	  -o $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(@D)/gds.log || true

# Views of the ECO cluster for the top, one corner per session, from the constraints without driving cells
$(ECO_LAYOUT)/abstract_sdc/timestamp: $(ECO_LAYOUT)/final.odb constraints/iex_cluster_func.sdc constraints/iex_common.sdc
	@mkdir -p $(@D)
	@for file in constraints/iex_cluster_func.sdc constraints/iex_common.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

eco_abstract = \
	echo "eco: $(1) view of iex_cluster, log in $(ECO_LAYOUT)/abstract_$(1).log"; \
	( LAYOUT_RESULTS=$(ECO_LAYOUT) LAYOUT_CORNER=$(1) LAYOUT_SDC=$(ECO_LAYOUT)/abstract_sdc/iex_cluster_func.sdc \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS="$(2)" LAYOUT_RC=$(KIT_RC_TCL) LAYOUT_RCX=$(KIT_RCX_RULES) \
	  $(PNR) flow/common/abstract.tcl 2>&1; echo $$? > $(ECO_LAYOUT)/abstract_$(1).status ) \
	  > $(ECO_LAYOUT)/abstract_$(1).log; \
	grep -E '^abstract' $(ECO_LAYOUT)/abstract_$(1).log || true; \
	test "$$(cat $(ECO_LAYOUT)/abstract_$(1).status)" = 0 || { echo "eco: $(1) view of iex_cluster failed"; exit 1; }

$(ECO_LAYOUT)/iex_cluster_slow.lib $(ECO_LAYOUT)/iex_cluster.lef &: $(ECO_LAYOUT)/abstract_sdc/timestamp flow/common/abstract.tcl
	@$(call eco_abstract,slow,$(LAYOUT_LIBS_SS))

$(ECO_LAYOUT)/iex_cluster_typical.lib: $(ECO_LAYOUT)/abstract_sdc/timestamp flow/common/abstract.tcl
	@$(call eco_abstract,typical,$(LAYOUT_LIBS_TT))

$(ECO_LAYOUT)/iex_cluster_fast.lib: $(ECO_LAYOUT)/abstract_sdc/timestamp flow/common/abstract.tcl
	@$(call eco_abstract,fast,$(LAYOUT_LIBS_FF))

# The top keeps its routed layout, so the ECO cluster must show it the same abstract as the frozen one.
# The top is timed again with the ECO cluster's views and merged with its GDS.
$(ECO_TOP)/final.odb: $(BUILD)/iex/final.odb $(eco_views) $(BUILD)/iex_network/iex_network_slow.lib \
                      $(BUILD)/iex_network/iex_network_fast.lib $(ECO_TOP_SCRIPTS)
	@mkdir -p $(@D)
	@cmp -s $(ECO_LAYOUT)/iex_cluster.lef $(BUILD)/iex_cluster/iex_cluster.lef || \
	  { echo "eco: the ECO cluster's abstract differs from the one that the top was routed with"; exit 1; }
	@rm -f $@
	@echo "eco: timing the top with the ECO cluster, log in $(@D)/eco.log"
	@( $(eco_top_env) $(PNR) flow/iex/eco.tcl 2>&1; echo $$? > $(@D)/eco.status ) > $(@D)/eco.log
	@grep -E '^(eco|clock):|ERROR|^Error' $(@D)/eco.log || true
	@test "$$(cat $(@D)/eco.status)" = 0 || { echo "eco: timing the top with the ECO cluster failed"; rm -f $@; exit 1; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_LAYOUT)/final.gds $(BUILD)/iex_network/final.gds \
                      flow/common/merge_gds.py
	@echo "eco: GDS of iex with the ECO cluster, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --lyt $(LAYOUT_LYT) --def $(@D)/final.def --top iex \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(ECO_LAYOUT)/iex_cluster.lef $(BUILD)/iex_network/iex_network.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(ECO_LAYOUT)/final.gds $(BUILD)/iex_network/final.gds) \
	  --allow-empty '$(REGFILE_MACRO)' -o $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(@D)/gds.log || true

# Hold the layout ECO to its bounds: every cell and filler in place, the spares taken, the nets rerouted,
# macros, pins and clock tree, the flop's leaf and chain, and the slack of the changed paths.
eco_bounds = $(PYTHON_EXE) -B scripts/eco_bounds.py --base $(BUILD)/iex_cluster/final.def --eco $(1) \
  $(addprefix --lef ,$(LAYOUT_LEFS)) --paths $(ECO_LAYOUT)/eco_paths.rpt --max-chain 1000

.PHONY: eco-bounds test-eco-bounds

eco-bounds: $(ECO_LAYOUT)/final.odb
	@$(call eco_bounds,$(ECO_LAYOUT)/final.def) --lengths $(ECO_LAYOUT)/eco_nets.csv

# The check must fail on a copy of the ECO layout with one logic cell moved by one site, on that bound alone.
test-eco-bounds: $(ECO_LAYOUT)/final.odb
	@echo "test: eco_bounds on the ECO layout with one cell moved, which must fail"
	@mkdir -p $(ECO_BUILD)/test
	@awk 'BEGIN { left = 1 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && left > 0 && $$2 ~ /^_[0-9]+_$$/ && match($$0, /PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 10); sub(/PLACED \( [0-9]+ /, "PLACED ( " x + 54 " "); left-- } \
	  { print }' $(ECO_LAYOUT)/final.def > $(ECO_BUILD)/test/moved.def
	@$(call eco_bounds,$(ECO_BUILD)/test/moved.def) > $(ECO_BUILD)/test/bounds.log; \
	status=$$?; cat $(ECO_BUILD)/test/bounds.log; \
	if [ $$status -ne 1 ]; then echo "test: eco_bounds ended with $$status, not 1"; exit 1; fi; \
	grep -q "^eco_bounds: FAIL: .* moved or flipped 1$$" $(ECO_BUILD)/test/bounds.log \
	  && [ "$$(grep -c '^eco_bounds: FAIL:' $(ECO_BUILD)/test/bounds.log)" = 1 ] \
	  || { echo "test: eco_bounds did not single out the moved cell"; exit 1; }; \
	echo "test: eco_bounds failed the moved cell, as it must"
