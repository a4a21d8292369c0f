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
