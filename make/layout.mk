# Floorplan and placement of each level

LAYOUT_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
LAYOUT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(REGFILE_LEF)
LAYOUT_LIBS_SS := $(KIT_LIBS_SS) $(REGFILE_LIB)
LAYOUT_LIBS_FF := $(KIT_LIBS_FF) $(REGFILE_LIB)
LAYOUT_KIT_FILES := $(LAYOUT_LEFS) $(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF) $(KIT_RC_TCL) $(LAYOUT_TRACKS)
LAYOUT_MAKE_FILES := make/layout.mk
PICTURE_DIR := doc/images

# what differs between levels
layout_netlist = $(BUILD)/$(1)/synth.v
layout_sdc = constraints/$(1)_func.sdc constraints/iex_common.sdc $(SDC_HELPER_DIR)/sdc.tcl
layout_scripts = $(sort $(wildcard flow/$(1)/*.tcl flow/common/*.tcl))
layout_partitions = $(if $(filter iex,$(1)),$(foreach level,iex_cluster iex_network,\
                      $(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_ss.lib $(BUILD)/$(level)/$(level)_ff.lib))
layout_partition_dirs = $(if $(filter iex,$(1)),$(BUILD)/iex_cluster $(BUILD)/iex_network)
layout_stage_inputs = $(if $(filter floorplan,$(2)),$(call layout_netlist,$(1)) $(call layout_partitions,$(1)),\
                        $(BUILD)/$(1)/floorplan.odb)

.PHONY: place $(addprefix place-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) layout-always
.PHONY: layout-pictures $(addprefix check-floorplan-,$(LEVELS)) test-check-floorplan
.PRECIOUS: $(BUILD)/%/floorplan.inputs $(BUILD)/%/place.inputs $(BUILD)/%/floorplan.odb $(BUILD)/%/placed.odb
.PRECIOUS: $(BUILD)/%/abstract_sdc/timestamp

place: $(if $(LEVEL),place-$(LEVEL),$(addprefix place-,$(LEVELS)))

$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/placed.odb

layout-always: ;

# The top reads the partitions' placed views.
$(BUILD)/iex/floorplan.inputs: $(call layout_partitions,iex)

# Record the content of every input of a stage; the file changes only when that content does.
$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v layout-always
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); echo "threads $(THREADS)"; echo "pnr $(PNR)"; \
	   sha256sum $(call layout_stage_inputs,$*,floorplan) $(call layout_sdc,$*) $(call layout_scripts,$*) \
	     $(LAYOUT_KIT_FILES) $(LAYOUT_MAKE_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: floorplan inputs of $* changed"; fi

$(BUILD)/%/place.inputs: $(BUILD)/%/floorplan.odb layout-always
	@{ $(PNR_VERSION); echo "threads $(THREADS)"; echo "pnr $(PNR)"; \
	   sha256sum $(call layout_stage_inputs,$*,place) $(call layout_sdc,$*) $(call layout_scripts,$*) \
	     $(LAYOUT_KIT_FILES) $(LAYOUT_MAKE_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: place inputs of $* changed"; fi

# Run one stage of one level; the stage writes its database and DEF into the level's build folder.
layout_run = \
	echo "layout: $(2) of $(1) with $(THREADS) threads, log in $(BUILD)/$(1)/$(2).log"; \
	( LAYOUT_RESULTS=$(BUILD)/$(1) LAYOUT_NETLIST=$(call layout_netlist,$(1)) \
	  LAYOUT_SDC=$(firstword $(call layout_sdc,$(1))) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" LAYOUT_RC=$(KIT_RC_TCL) \
	  LAYOUT_TRACKS=$(LAYOUT_TRACKS) LAYOUT_PARTITIONS="$(call layout_partition_dirs,$(1))" \
	  $(PNR) flow/$(1)/$(2).tcl 2>&1; echo $$? > $(BUILD)/$(1)/$(2).status ) \
	  > $(BUILD)/$(1)/$(2).log; \
	grep -E '^(floorplan|placed|scan|Design area)|ERROR|^Error' $(BUILD)/$(1)/$(2).log || true; \
	test "$$(cat $(BUILD)/$(1)/$(2).status)" = 0 || { echo "layout: $(2) of $(1) failed"; exit 1; }

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	@rm -f $@ $(@D)/floorplan.def
	@$(call layout_run,$*,floorplan)

$(BUILD)/%/placed.odb: $(BUILD)/%/place.inputs
	@rm -f $@ $(@D)/global.odb $(@D)/global.def $(@D)/placed.def $(@D)/placed.v
	@$(call layout_run,$*,place)

# Partition views for the top, one corner per session, from a copy of the constraints without the
# driving cells, which would otherwise count into every arc of the view.
$(BUILD)/%/abstract_sdc/timestamp: $(BUILD)/%/placed.odb constraints/%_func.sdc constraints/iex_common.sdc
	@mkdir -p $(@D)
	@for file in constraints/$*_func.sdc constraints/iex_common.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

define layout_abstract_rules
$(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/abstract_sdc/timestamp flow/common/abstract.tcl
	@$$(call layout_abstract,$(1),ss)

$(BUILD)/$(1)/$(1)_ff.lib: $(BUILD)/$(1)/abstract_sdc/timestamp flow/common/abstract.tcl
	@$$(call layout_abstract,$(1),ff)
endef
$(foreach level,iex_cluster iex_network,$(eval $(call layout_abstract_rules,$(level))))

layout_abstract = \
	echo "layout: $(2) view of $(1), log in $(BUILD)/$(1)/abstract_$(2).log"; \
	( LAYOUT_RESULTS=$(BUILD)/$(1) LAYOUT_CORNER=$(2) LAYOUT_SDC=$(BUILD)/$(1)/abstract_sdc/$(1)_func.sdc \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" \
	  LAYOUT_RC=$(KIT_RC_TCL) $(PNR) flow/common/abstract.tcl 2>&1; echo $$? > $(BUILD)/$(1)/abstract_$(2).status ) \
	  > $(BUILD)/$(1)/abstract_$(2).log; \
	test "$$(cat $(BUILD)/$(1)/abstract_$(2).status)" = 0 || { echo "layout: $(2) view of $(1) failed"; exit 1; }

# Pictures of the placed levels for the documents
layout-pictures: $(foreach level,$(LEVELS),$(PICTURE_DIR)/$(level)_placed.png)

$(PICTURE_DIR)/%_placed.png: $(BUILD)/%/placed.odb scripts/layout_picture.py scripts/def_reader.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/placed.def $@ --width 900 \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(filter %.lef,$(call layout_partitions,$*))) \
	  $(addprefix --partition ,$(notdir $(call layout_partition_dirs,$*)))

# Hold the placed design and the flow's settings to the floorplan and scan targets.
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/placed.odb
	$(PYTHON_EXE) scripts/check_floorplan.py $* $(BUILD)/$*/placed.def --flow flow/$* \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(filter %.lef,$(call layout_partitions,$*)))

# The check must fail on a cluster whose first macro faces the die's edge, whose innermost channel
# holds a flop and whose hold pin sits on the north edge; it must run to the end to do so (exit 1).
test-check-floorplan:
	@echo "test: check_floorplan on tests/cases/check_floorplan_bad.def, which must fail"
	@$(PYTHON_EXE) scripts/check_floorplan.py iex_cluster tests/cases/check_floorplan_bad.def \
	    --flow flow/iex_cluster $(addprefix --lef ,$(LAYOUT_LEFS)) > $(BUILD)/check_floorplan_bad.log; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "test: check_floorplan ended with $$status, not 1"; exit 1; fi; \
	for finding in "u_regfile_bus0_a.u_macro: orientation N, pin edge west, not facing" \
	    "u_regfile_local_a.u_macro: 8 um channel in front of its pin edge (inside the die, 1 cells" \
	    "hold on top, wanted bottom"; do \
	  grep -F "$$finding" $(BUILD)/check_floorplan_bad.log | grep -q FAIL \
	    || { echo "test: check_floorplan missed: $$finding"; exit 1; }; \
	done; echo "test: check_floorplan failed the bad floorplan on each planted fault, as it must"
