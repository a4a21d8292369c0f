# Layout of each level: floorplan, placement, clock tree, routing, GDS and partition views

LAYOUT_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
LAYOUT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(REGFILE_LEF)
LAYOUT_LIBS_SS := $(KIT_LIBS_SS) $(REGFILE_LIB)
LAYOUT_LIBS_TT := $(KIT_LIBS_TT) $(REGFILE_LIB)
LAYOUT_LIBS_FF := $(KIT_LIBS_FF) $(REGFILE_LIB)
LAYOUT_KIT_FILES := $(LAYOUT_LEFS) $(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF) $(KIT_RC_TCL) $(KIT_RCX_RULES) $(LAYOUT_TRACKS)
LAYOUT_STAGES := floorplan place clock route
PICTURE_DIR := doc/images

# what differs between levels
layout_netlist = $(BUILD)/$(1)/synth.v
layout_sdc = $(call synth_sdc,$(1)) constraints/iex_common.sdc $(SDC_HELPER_DIR)/sdc.tcl $(BUDGETS_SDC_$(1))
layout_partitions = $(if $(filter iex,$(1)),$(foreach level,iex_cluster iex_network,\
                      $(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_slow.lib \
                      $(BUILD)/$(level)/$(level)_fast.lib $(BUILD)/iex/budget_views/$(level)_slow.lib))
layout_partition_gds = $(if $(filter iex,$(1)),$(BUILD)/iex_cluster/final.gds $(BUILD)/iex_network/final.gds)
layout_partition_dirs = $(if $(filter iex,$(1)),$(BUILD)/iex_cluster $(BUILD)/iex_network)

# Each stage reads the database of the one before it, the partitions' views, and its own scripts with
# those they source.
layout_previous_place := floorplan
layout_previous_clock := placed
layout_previous_route := clock
layout_stage_input_db = $(if $(filter floorplan,$(2)),$(call layout_netlist,$(1)),\
                          $(BUILD)/$(1)/$(layout_previous_$(2)).odb) $(call layout_partitions,$(1))
layout_stage_scripts = $(wildcard flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(call layout_sources_$(2),$(1)))
layout_sources_floorplan = flow/$(1)/pdn.tcl flow/$(1)/pdn_landings.tcl flow/$(1)/interface.tcl flow/$(1)/scan.tcl flow/common/outline.tcl flow/common/scan.tcl \
  $(if $(PINS_FROM_$(1)),flow/iex/pins_from_def.tcl $(PINS_FROM_$(1)))
layout_sources_place = flow/$(1)/scan.tcl flow/common/scan.tcl flow/common/spares.tcl
layout_sources_clock = flow/common/clock.tcl flow/common/spares.tcl $(if $(filter iex_cluster,$(1)),flow/common/clock_gates.tcl)
layout_sources_route = flow/common/route.tcl flow/common/clock.tcl

# The network keeps the outline that the top's floorplan, pins and grid were drawn around, in every product.
# Left to follow the area of its own netlist it would come out one placement step wider (222.912 um) for the
# flush repair's netlist and for the grade's.
OUTLINE_iex_network := 221.184 77.760

# Stage environment; it goes into the record of inputs too, so that a new setting reruns the stage. The
# clock tree's bounds are options of the router's own (PNR_CTS_OPTIONS of the tool layer), so they go
# into the clock stage's record alone.
layout_settings_clock = $(PNR_CTS_OPTIONS)
layout_env = LAYOUT_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" $(call layout_files,$(1))
layout_files = LAYOUT_RESULTS=$(BUILD)/$(1) LAYOUT_NETLIST=$(call layout_netlist,$(1)) \
  LAYOUT_SDC=$(firstword $(call layout_sdc,$(1))) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
  LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" LAYOUT_RC=$(KIT_RC_TCL) \
  LAYOUT_RCX=$(KIT_RCX_RULES) LAYOUT_TRACKS=$(LAYOUT_TRACKS) LAYOUT_PARTITIONS="$(call layout_partition_dirs,$(1))"$(if $(filter iex,$(1)), LAYOUT_BUDGET_VIEWS=$(BUILD)/iex/budget_views)$(if $(GRADE), LAYOUT_GRADE=$(GRADE))$(if $(OUTLINE_$(1)), LAYOUT_OUTLINE="$(OUTLINE_$(1))")$(if $(PINS_FROM_$(1)), LAYOUT_PINS_FROM=$(PINS_FROM_$(1)))$(if $(BUDGETS_SDC_$(1)), LAYOUT_BUDGETS_SDC=$(BUDGETS_SDC_$(1)))

.PHONY: place route $(foreach stage,floorplan place clock route,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: layout-always layout-pictures $(addprefix check-floorplan-,$(LEVELS)) test-check-floorplan test-pdn-landings pdn-tracks
.PRECIOUS: $(BUILD)/%/floorplan.inputs $(BUILD)/%/place.inputs $(BUILD)/%/clock.inputs $(BUILD)/%/route.inputs
.PRECIOUS: $(BUILD)/%/floorplan.odb $(BUILD)/%/placed.odb $(BUILD)/%/clock.odb $(BUILD)/%/final.odb
.PRECIOUS: $(BUILD)/%/final.gds $(BUILD)/%/abstract_sdc/timestamp $(BUILD)/%/views.inputs

place: $(if $(LEVEL),place-$(LEVEL),$(addprefix place-,$(LEVELS)))
route: $(if $(LEVEL),route-$(LEVEL),$(addprefix route-,$(LEVELS)))

$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/placed.odb
$(addprefix clock-,$(LEVELS)): clock-%: $(BUILD)/%/clock.odb

# Routing ends in the GDS, and a partition also in the views that the top reads.
layout_views = $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib \
  $(BUILD)/$(1)/$(1)_fast.lib
route-iex: $(BUILD)/iex/final.gds
route-iex_cluster: $(BUILD)/iex_cluster/final.gds $(call layout_views,iex_cluster)
route-iex_network: $(BUILD)/iex_network/final.gds $(call layout_views,iex_network)

layout-always: ;

# The top reads the partitions' views.
$(BUILD)/iex/floorplan.inputs: $(call layout_partitions,iex)

# The top's repair sees each partition's slow view held to the port budgets of its sign-off file, less a
# margin, so that the top's side of every budget stays inside it from one top layout to the next.
BUDGET_VIEW_MARGIN := 20
# outputs that end in the top's own registers: completion, dispatch-ready, report and broadcast
BUDGET_VIEW_OUTPUTS_iex_cluster := cmp_* iq_room sweep_done
BUDGET_VIEW_OUTPUTS_iex_network := rpt_* steer_error* bus_*
define budget_view_rule
$(BUILD)/iex/budget_views/$(1)_slow.lib: $(BUILD)/$(1)/$(1)_slow.lib signoff/$(1)$(GRADE_SUFFIX).toml \
  signoff/$(1)$(GRADE_SUFFIX).limits.toml scripts/budget_views.py scripts/port_budgets.py
	@mkdir -p $$(@D)
	@$$(OWN_RUN) scripts/budget_views.py --lib $(BUILD)/$(1)/$(1)_slow.lib --abstract-log $(BUILD)/$(1)/abstract_slow.log \
	  --config signoff/$(1)$(GRADE_SUFFIX).toml --margin $$(BUDGET_VIEW_MARGIN) \
	  --outputs $$(addprefix ',$$(addsuffix ',$$(BUDGET_VIEW_OUTPUTS_$(1)))) --out $$@
endef
$(foreach level,iex_cluster iex_network,$(eval $(call budget_view_rule,$(level))))

# Record the content of every input of a stage; the record changes only when that content does, so a
# stage reruns on new content and never on a date alone.
define layout_stage_rules
$(BUILD)/%/$(1).inputs: $(if $(filter floorplan,$(1)),$(BUILD)/%/synth.v,$(BUILD)/%/$(2).odb) layout-always
	@mkdir -p $$(@D)
	@{ $$(PNR_VERSION); echo "pnr $$(PNR)"; echo "env $$(call layout_files,$$*)"; \
	   echo "settings $$(layout_settings_$(1))"; \
	   sha256sum $$(call layout_stage_input_db,$$*,$(1)) $$(call layout_sdc,$$*) \
	     $$(call layout_stage_scripts,$$*,$(1)) $$(LAYOUT_KIT_FILES); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $(1) inputs of $$* changed"; fi
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(stage),$(layout_previous_$(stage)))))

# Run one stage of one level; the stage writes its database and DEF into the level's build folder.
layout_run = \
	echo "layout: $(2) of $(1) with $(THREADS) threads, log in $(BUILD)/$(1)/$(2).log"; \
	( $(call layout_env,$(1)) $(PNR) flow/$(1)/$(2).tcl 2>&1; echo $$? > $(BUILD)/$(1)/$(2).status ) \
	  > $(BUILD)/$(1)/$(2).log; \
	grep -a -E '^(floorplan|placed|scan|clock|route|spare: [0-9]|Design area|worst|tns|Total  )|ERROR|^Error' $(BUILD)/$(1)/$(2).log || true; \
	test "$$(cat $(BUILD)/$(1)/$(2).status)" = 0 || { echo "layout: $(2) of $(1) failed"; exit 1; }

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	@rm -f $@ $(@D)/floorplan.def
	@$(call layout_run,$*,floorplan)

$(BUILD)/%/placed.odb: $(BUILD)/%/place.inputs
	@rm -f $@ $(@D)/global.odb $(@D)/global.def $(@D)/placed.def $(@D)/placed.v
	@$(call layout_run,$*,place)

$(BUILD)/%/clock.odb: $(BUILD)/%/clock.inputs
	@rm -f $@ $(@D)/clock.def
	@$(call layout_run,$*,clock)

$(BUILD)/%/final.odb: $(BUILD)/%/route.inputs
	@rm -f $@ $(@D)/final.def $(@D)/final.v $(@D)/groute.odb $(@D)/groute.def
	@$(call layout_run,$*,route)

# GDS: the routed DEF merged with the cells' layouts (and the partitions' at the top) by KLayout. The
# register file has no layout and stays a black box. KLayout finds the LEFs of its technology file
# from the DEF's folder, so the file is written there with paths relative to it.
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/common/merge_gds.py $(LAYOUT_LYT) $(KIT_GDS)
	@echo "layout: GDS of $*, log in $(@D)/gds.log"
	@$(PYTHON_EXE) flow/common/merge_gds.py --lyt $(LAYOUT_LYT) --def $(@D)/final.def --top $* \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(filter %.lef,$(call layout_partitions,$*))) \
	  $(addprefix --gds ,$(KIT_GDS) $(call layout_partition_gds,$*)) --allow-empty '$(REGFILE_MACRO)' \
	  -o $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(@D)/gds.log || true

$(BUILD)/iex/final.gds: $(call layout_partition_gds,iex)

# Partition views for the top, one corner per session, from a copy of the constraints without the
# driving cells, which would otherwise count into every arc of the view. The record of their inputs
# changes only with their content, as a stage's does.
$(BUILD)/%/views.inputs: $(BUILD)/%/final.odb layout-always
	@{ $(PNR_VERSION); echo "pnr $(PNR)"; \
	   sha256sum $(BUILD)/$*/final.odb $(call synth_sdc,$*) constraints/iex_common.sdc flow/common/abstract.tcl \
	     $(call layout_partitions,$*) $(LAYOUT_KIT_FILES) $(KIT_LIBS_TT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: view inputs of $* changed"; fi

$(BUILD)/%/abstract_sdc/timestamp: $(BUILD)/%/views.inputs
	@mkdir -p $(@D)
	@for file in $(call synth_sdc,$*) constraints/iex_common.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

layout_abstract = \
	echo "layout: $(2) view of $(1), log in $(BUILD)/$(1)/abstract_$(2).log"; \
	( LAYOUT_RESULTS=$(BUILD)/$(1) LAYOUT_CORNER=$(2) LAYOUT_SDC=$(BUILD)/$(1)/abstract_sdc/$(notdir $(call synth_sdc,$(1))) \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS="$(3)" LAYOUT_RC=$(KIT_RC_TCL) LAYOUT_RCX=$(KIT_RCX_RULES) \
	  $(PNR) flow/common/abstract.tcl 2>&1; echo $$? > $(BUILD)/$(1)/abstract_$(2).status ) \
	  > $(BUILD)/$(1)/abstract_$(2).log; \
	grep -E '^abstract' $(BUILD)/$(1)/abstract_$(2).log || true; \
	test "$$(cat $(BUILD)/$(1)/abstract_$(2).status)" = 0 || { echo "layout: $(2) view of $(1) failed"; exit 1; }

define layout_abstract_rules
$(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1).lef &: $(BUILD)/$(1)/abstract_sdc/timestamp
	@$$(call layout_abstract,$(1),slow,$(LAYOUT_LIBS_SS))

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/abstract_sdc/timestamp
	@$$(call layout_abstract,$(1),typical,$(LAYOUT_LIBS_TT))

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/abstract_sdc/timestamp
	@$$(call layout_abstract,$(1),fast,$(LAYOUT_LIBS_FF))
endef
$(foreach level,iex_cluster iex_network,$(eval $(call layout_abstract_rules,$(level))))

# Pictures of the placed and routed levels for the documents
layout-pictures: $(foreach level,$(LEVELS),$(PICTURE_DIR)/$(level)_placed.png) $(PICTURE_DIR)/iex_routed.png

# the routed top from its GDS: partitions' outlines and the top's own wiring on M2 to M7
$(PICTURE_DIR)/iex_routed.png: $(BUILD)/iex/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ --width 900 --levels 1 --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --layers 20/0,30/0,40/0,50/0,60/0,70/0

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
# holds a flop, whose hold pin sits on the north edge and whose spare flop is on a chain; it must run to
# the end to do so (exit 1).
test-check-floorplan:
	@echo "test: check_floorplan on tests/cases/check_floorplan_bad.def, which must fail"
	@$(PYTHON_EXE) scripts/check_floorplan.py iex_cluster tests/cases/check_floorplan_bad.def \
	    --flow flow/iex_cluster $(addprefix --lef ,$(LAYOUT_LEFS)) > $(BUILD)/check_floorplan_bad.log; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "test: check_floorplan ended with $$status, not 1"; exit 1; fi; \
	for finding in "u_regfile_bus0_a.u_macro: orientation N, pin edge west, not facing" \
	    "u_regfile_local_a.u_macro: 8 um channel in front of its pin edge (inside the die, 1 cells" \
	    "hold on top, wanted bottom" "spare flops left out of the chains (spare cells for changes in metal, with D, SI and SE tied low and no load); not so: spare_000_flop_0"; do \
	  grep -F "$$finding" $(BUILD)/check_floorplan_bad.log | grep -q FAIL \
	    || { echo "test: check_floorplan missed: $$finding"; exit 1; }; \
	done; echo "test: check_floorplan failed the bad floorplan on each planted fault, as it must"

# The top's landing rule refuses partitions whose supply pin shapes it cannot serve alike in every
# orientation.
test-pdn-landings:
	@echo "test: the top's landing rule on partitions with off-centre supply pins and none on M6"
	@TEST_TECH_LEF=$(KIT_TECH_LEF) TEST_LEF=tests/pdn/partitions.lef TEST_RULE=flow/iex/pdn_landings.tcl \
	  $(PNR) tests/pdn/landings.tcl > $(BUILD)/test_pdn_landings.log 2>&1; status=$$?; \
	  grep '^test_pdn_landings' $(BUILD)/test_pdn_landings.log; \
	  test $$status = 0 || { echo "test: the landing rule took a partition it must refuse, log in $(BUILD)/test_pdn_landings.log"; exit 1; }
	@echo "test: the landing rule refused both, as it must"

# Share of the M7 tracks over each partition that the top's supply straps take
pdn-tracks: $(BUILD)/iex/final.def
	@$(PYTHON_EXE) scripts/pdn_tracks.py $< --lef $(BUILD)/iex_cluster/iex_cluster.lef \
	  --lef $(BUILD)/iex_network/iex_network.lef
