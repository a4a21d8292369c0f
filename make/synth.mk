# Synthesis of each level

RTL_LIST := rtl/files.f
RTL_SOURCES := $(shell sed -e '/^[[:space:]]*\/\//d' -e '/^[[:space:]]*\#/d' -e '/^[[:space:]]*$$/d' $(RTL_LIST))
SDC_HELPER_DIR ?= /opt/signoff

# slow corner with LVT first, and SLVT for logic only so that flops stay LVT
SYNTH_LIBS := $(KIT_LIBS_SS_LVT) $(filter-out $(call kit_seq_lib,SS,SLVT),$(KIT_LIBS_SS_SLVT))
SYNTH_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(REGFILE_LEF)

# what differs between levels
synth_macro_libs = $(if $(filter iex_cluster,$(1)),$(REGFILE_LIB))
synth_blackboxes = $(if $(filter iex,$(1)),iex_cluster iex_network)
synth_sdc = constraints/$(1)$(GRADE_SUFFIX)_func.sdc

SYNTH_COMMON_INPUTS := $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl tools/tools.mk make/kit.mk make/synth.mk \
                       constraints/iex_common.sdc $(SDC_HELPER_DIR)/sdc.tcl \
                       $(SYNTH_LIBS) $(REGFILE_LIB) $(SYNTH_LEFS) $(KIT_RC_TCL)

.PHONY: synth $(addprefix synth-,$(LEVELS)) synth-check-list synth-always
.PRECIOUS: $(BUILD)/%/synth.inputs $(BUILD)/%/synth.v

synth: $(if $(LEVEL),synth-$(LEVEL),$(addprefix synth-,$(LEVELS)))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# Fail where an RTL file is missing from the list, which would drop a module silently, or the list names a
# file that is gone.
synth-check-list:
	@missing=0; for file in rtl/*.sv; do \
	  grep -qx "$$file" $(RTL_LIST) || { echo "synth: $$file is not in $(RTL_LIST)"; missing=1; }; \
	done; \
	for file in $(RTL_SOURCES); do \
	  test -f $$file || { echo "synth: $(RTL_LIST) names $$file, which does not exist"; missing=1; }; \
	done; exit $$missing

synth-always: ;

# Record the content of every input. The file changes only when that content does, so make reruns synthesis
# on a change of content and never on a date alone.
$(BUILD)/%/synth.inputs: synth-always synth-check-list
	@mkdir -p $(@D)
	@{ $(SYNTH_VERSION); echo "threads $(THREADS)"; echo "libs $(SYNTH_LIBS) $(call synth_macro_libs,$*)"; \
	   echo "blackboxes $(call synth_blackboxes,$*)"; $(if $(SYNTH_DEFINES),echo "defines $(SYNTH_DEFINES)";) \
	   sha256sum $(SYNTH_COMMON_INPUTS) $(call synth_sdc,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $* changed"; fi

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@rm -rf $@ $(@D)/stages $(@D)/synth.status
	@echo "synth: $* with $(THREADS) threads, log in $(@D)/synth.log"
	@( SYNTH_LEVEL=$* SYNTH_OUT=$(@D) THREADS=$(THREADS) SYNTH_FILES=$(RTL_LIST) \
	   SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(call synth_macro_libs,$*)" \
	   SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC=$(KIT_RC_TCL) SYNTH_SDC=$(call synth_sdc,$*) \
	   SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_BLACKBOXES="$(call synth_blackboxes,$*)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	   $(SYNTH) 2>&1; echo $$? > $(@D)/synth.status ) | tee $(@D)/synth.log
	@test "$$(cat $(@D)/synth.status)" = 0 && test -s $@ || { echo "synth: $* failed"; rm -f $@; exit 1; }
