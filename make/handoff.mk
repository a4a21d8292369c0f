# Hand-off views, the full sign-off and the test command

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
# The speed grade (GRADE=1066) has three configurations of its own, and no second stepping or low-power
# derivative.
SIGNOFF_CONFIGS := $(if $(GRADE),$(addsuffix $(GRADE_SUFFIX),iex_cluster iex_network iex),\
  iex_cluster iex_network iex iex_cluster_eco iex_eco iex_cluster_lp iex_lp)

.PHONY: views eco-views handoff signoff own-checks-eco test $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# The top's own views, one corner per session like the partitions'. The rules are made when this file is
# read, before kit.mk and layout.mk, so the kit's Liberty is passed by the name of its variable and read when
# the recipe runs. Arguments: corner, that variable, the top's folder and the cluster's folder. Both
# revisions share the network.
top_view_lefs = $(LAYOUT_LEFS) $(1)/iex_cluster.lef $(BUILD)/iex_network/iex_network.lef
top_view_libs = $($(1)) $(2)/iex_cluster_$(3).lib $(BUILD)/iex_network/iex_network_$(3).lib
top_view_inputs = $(2)/abstract_sdc/timestamp $(1)/iex_cluster.lef \
  $(BUILD)/iex_network/iex_network.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/iex_cluster_$(corner).lib $(BUILD)/iex_network/iex_network_$(corner).lib)

top_abstract = \
	echo "layout: $(1) view of iex in $(3), log in $(3)/abstract_$(1).log"; \
	( LAYOUT_RESULTS=$(3) LAYOUT_CORNER=$(1) LAYOUT_SDC=$(3)/abstract_sdc/$(notdir $(call synth_sdc,iex)) \
	  LAYOUT_LEFS="$(call top_view_lefs,$(4))" LAYOUT_LIBS="$(call top_view_libs,$(2),$(4),$(1))" \
	  LAYOUT_RC=$(KIT_RC_TCL) LAYOUT_RCX=$(KIT_RCX_RULES) $(PNR) flow/common/abstract.tcl 2>&1; \
	  echo $$? > $(3)/abstract_$(1).status ) > $(3)/abstract_$(1).log; \
	grep -E '^abstract' $(3)/abstract_$(1).log || true; \
	test "$$(cat $(3)/abstract_$(1).status)" = 0 || { echo "layout: $(1) view of iex in $(3) failed"; exit 1; }

define top_view_rule
$(3)/iex_$(1).lib: $(call top_view_inputs,$(4),$(3))
	@$$(call top_abstract,$(1),$(2),$(3),$(4))
endef

$(eval $(call top_view_rule,slow,LAYOUT_LIBS_SS,$(BUILD)/iex,$(BUILD)/iex_cluster))
$(eval $(call top_view_rule,typical,LAYOUT_LIBS_TT,$(BUILD)/iex,$(BUILD)/iex_cluster))
$(eval $(call top_view_rule,fast,LAYOUT_LIBS_FF,$(BUILD)/iex,$(BUILD)/iex_cluster))
$(BUILD)/iex/iex.lef: $(BUILD)/iex/iex_slow.lib

# views of the top built on the ECO cluster, from its own copy of the constraints without driving cells
$(ECO_TOP)/views.inputs: $(ECO_TOP)/final.odb layout-always
	@{ $(PNR_VERSION); echo "pnr $(PNR)"; \
	   sha256sum $(ECO_TOP)/final.odb constraints/iex_func.sdc constraints/iex_common.sdc flow/common/abstract.tcl \
	     $(LAYOUT_KIT_FILES) $(KIT_LIBS_TT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: view inputs of the second stepping's top changed"; fi

$(ECO_TOP)/abstract_sdc/timestamp: $(ECO_TOP)/views.inputs
	@mkdir -p $(@D)
	@for file in constraints/iex_func.sdc constraints/iex_common.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@touch $@

$(eval $(call top_view_rule,slow,LAYOUT_LIBS_SS,$(ECO_TOP),$(ECO_LAYOUT)))
$(eval $(call top_view_rule,typical,LAYOUT_LIBS_TT,$(ECO_TOP),$(ECO_LAYOUT)))
$(eval $(call top_view_rule,fast,LAYOUT_LIBS_FF,$(ECO_TOP),$(ECO_LAYOUT)))
$(ECO_TOP)/iex.lef: $(ECO_TOP)/iex_slow.lib

views: route-iex_cluster route-iex_network route-iex $(BUILD)/iex/iex.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/iex/iex_$(corner).lib)

eco-views: eco-route-iex_cluster eco-route-iex $(ECO_TOP)/iex.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP)/iex_$(corner).lib)

# Copy each level of every product into the hand-off folder and list every file with its hash, the commit
# and the sign-off run that passed on it. The network is the same build in both revisions and the
# low-power derivative.
handoff_levels = \
  --level base iex_cluster $(BUILD)/iex_cluster signoff/iex_cluster.toml flow/iex_cluster/route.tcl \
  --level base iex_network $(BUILD)/iex_network signoff/iex_network.toml flow/iex_network/route.tcl \
  --level base iex $(BUILD)/iex signoff/iex.toml flow/iex/route.tcl \
  --level eco iex_cluster $(ECO_LAYOUT) signoff/iex_cluster_eco.toml flow/iex_cluster/eco.tcl \
  --level eco iex $(ECO_TOP) signoff/iex_eco.toml flow/iex/eco.tcl \
  --shared eco iex_network base \
  --level lp iex_cluster $(BUILD)/lp/iex_cluster signoff/iex_cluster_lp.toml flow/iex_cluster/route.tcl \
  --level lp iex $(BUILD)/lp/iex signoff/iex_lp.toml flow/iex/eco.tcl \
  --shared lp iex_network base \
  --level grade_1066 iex_cluster $(GRADE_BUILD)/iex_cluster signoff/iex_cluster_1066.toml flow/iex_cluster/route.tcl \
  --level grade_1066 iex_network $(GRADE_BUILD)/iex_network signoff/iex_network_1066.toml flow/iex_network/route.tcl \
  --level grade_1066 iex $(GRADE_BUILD)/iex signoff/iex_1066.toml flow/iex/route.tcl \
  --sdc-suffix grade_1066 _1066

# the speed grade's build, beside the base's
GRADE_BUILD = build/grade_1066

# The interface checker goes to the core's integration bench, and the spare-cell table to later changes in
# metal.
handoff_extras = \
  --extra iex_interface_checker.sv tb/iex_interface_checker.sv "interface checker of rules 7 and 8 for the core's bench" \
  --extra spare_cells.csv $(BUILD)/spare_cells.csv "spare-cell groups of every routed level, both revisions and the speed grade"

$(BUILD)/spare_cells.csv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(GRADE_BUILD)/$(level)/final.def) \
  $(ECO_LAYOUT)/final.def scripts/spare_cells.py
	@$(or $(PYTHON_EXE),python3) -B scripts/spare_cells.py $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/$(level)/final.def) \
	  --level iex_cluster-eco=$(ECO_LAYOUT)/final.def \
	  $(foreach level,$(LEVELS),--level $(level)-1066=$(GRADE_BUILD)/$(level)/final.def) \
	  --csv $@ --run "layouts of commit $$(git rev-parse --short HEAD)"

# the documents' copy of the spare-cell table
.PHONY: spare-table
spare-table: $(BUILD)/spare_cells.csv
	@cp $< doc/spare_cells.csv
	@echo "spare-table: doc/spare_cells.csv written from $<"

# The second stepping's mask list goes with its views, so that a hand-off whose second stepping changes a
# base layer cannot be made.
handoff_masks = \
  --file eco masks/iex_cluster.csv $(MASK_DIR)/iex_cluster.csv "mask layers in which the second stepping's cluster differs from the base's" \
  --file eco masks/iex.csv $(MASK_DIR)/iex.csv "mask layers in which the second stepping's top differs from the base's" \
  --file eco masks/iex_cluster.png $(MASK_DIR)/iex_cluster.png "the second stepping's changed wiring over the cluster"

handoff: views eco-views lp-views grade-views $(BUILD)/spare_cells.csv
	@$(MAKE) --no-print-directory mask-diff
	@$(or $(PYTHON_EXE),python3) -B scripts/handoff_manifest.py --out $(HANDOFF) $(handoff_levels) \
	  --runs $(BUILD)/signoff --own-checks base $(BUILD)/own_checks/signoff_base.log \
	  --own-checks eco $(BUILD)/own_checks/signoff_eco.log --own-checks lp $(BUILD)/own_checks/signoff_lp.log \
	  --own-checks grade_1066 $(GRADE_BUILD)/own_checks/signoff_grade_1066.log $(handoff_extras) $(handoff_masks)

# the speed grade's levels and the top's views, in its own build folder
.PHONY: grade-views
grade-views:
	@$(MAKE) --no-print-directory views GRADE=1066

# The project's own checks on the second stepping: the ECO cluster, the top built on it and the patched
# RTL, the ECO's equivalence and bounds, and its mask layers against the base's, with the failing cases of
# the last two. The network's checks are left to the base, whose build both revisions share.
OWN_CHECKS_ECO := own-scan-iex_cluster own-scan-iex own-reset-x-rtl own-reset-x-netlist own-flat-timing \
  own-floorplan-iex_cluster own-floorplan-iex own-vt-iex_cluster own-vt-iex own-partition-clock-iex_cluster \
  own-ir-feed own-budgets eco-equiv eco-bounds test-eco-bounds mask-diff test-mask-diff

own-checks-eco: eco-rtl
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_ECO)" OWN_DIR=$(BUILD)/own_checks/eco \
	  OWN_LAYOUT_DIR_iex_cluster=$(ECO_LAYOUT) OWN_LAYOUT_DIR_iex=$(ECO_TOP) \
	  OWN_SIGNOFF_DIR_iex_cluster=$(BUILD)/signoff/iex_cluster-eco BUDGETS_CONFIG_iex_cluster=signoff/iex_cluster_eco.toml \
	  OWN_RTL_SOURCES="$(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_SOURCES))"

# Every level of both revisions from its sources to GDS, then the sign-off command on each level and the
# project's own checks on each revision. The sign-off runs stay on a line without $(MAKE), so that make -n
# lists them and does not start them. The logs of the own checks are kept for the hand-off's manifest.
SIGNOFF_FAILED = $(BUILD)/own_checks/signoff.failed
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 1

# One sign-off run a configuration, which gives its own verdict; a failed run is listed and the others go
# on. A top waits for the runs of its partitions, whose results its levels check reads, and the base top's
# own IR check takes copies of their current files first, for the fault runs.
signoff-iex$(GRADE_SUFFIX): signoff-iex_cluster$(GRADE_SUFFIX) signoff-iex_network$(GRADE_SUFFIX)
signoff-iex_eco: signoff-iex_cluster_eco signoff-iex_network
signoff-iex_lp: signoff-iex_cluster_lp signoff-iex_network

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	@mkdir -p $(BUILD)/own_checks
	@$(if $(filter iex$(GRADE_SUFFIX),$*),$(MAKE) --no-print-directory own-ir-stage)
	@echo "signoff: $* $(SIGNOFF_ARGS)"
	@signoff run signoff/$*.toml $(SIGNOFF_ARGS) > $(BUILD)/own_checks/signoff_$*.log 2>&1 \
	  || echo "signoff/$*.toml" >> $(SIGNOFF_FAILED); tail -1 $(BUILD)/own_checks/signoff_$*.log

signoff_runs = $(if $(GRADE),grade$(GRADE_SUFFIX):own-checks,base:own-checks eco:own-checks-eco lp:own-checks-lp)

signoff: views $(if $(GRADE),,eco-views eco-bench eco-synth lp-views)
	@mkdir -p $(BUILD)/own_checks && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_CONFIGS))
	@for run in $(signoff_runs); do \
	  revision=$${run%%:*}; \
	  { $(MAKE) --no-print-directory $${run#*:}; echo $$? > $(BUILD)/own_checks/signoff_$$revision.status; } 2>&1 \
	    | tee $(BUILD)/own_checks/signoff_$$revision.log; \
	  test "$$(cat $(BUILD)/own_checks/signoff_$$revision.status)" = 0 || echo "$${run#*:}" >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: no run failed (each gives its verdict), and $(if $(GRADE),the grade,every product) passed $(if $(GRADE),its,their) own checks"

# The test command of CI.
test:
	@bash scripts/ci_steps.sh
