# Hand-off views, the full sign-off and the test command

HANDOFF := $(BUILD)/handoff
TOP_LEFS = $(LAYOUT_LEFS) $(BUILD)/iex_cluster/iex_cluster.lef $(BUILD)/iex_network/iex_network.lef
top_libs = $(1) $(foreach level,iex_cluster iex_network,$(BUILD)/$(level)/$(level)_$(2).lib)

.PHONY: views handoff signoff test

# The top's own views, one corner per session like the partitions'.
define top_view_rule
$(BUILD)/iex/iex_$(1).lib: $(BUILD)/iex/abstract_sdc/timestamp flow/common/abstract.tcl $(call layout_views,iex_cluster) $(call layout_views,iex_network)
	@$$(call layout_abstract_top,$(1),$(2))
endef

layout_abstract_top = \
	echo "layout: $(1) view of iex, log in $(BUILD)/iex/abstract_$(1).log"; \
	( LAYOUT_RESULTS=$(BUILD)/iex LAYOUT_CORNER=$(1) LAYOUT_SDC=$(BUILD)/iex/abstract_sdc/iex_func.sdc \
	  LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_LIBS="$(call top_libs,$(2),$(1))" LAYOUT_RC=$(KIT_RC_TCL) \
	  LAYOUT_RCX=$(KIT_RCX_RULES) $(PNR) flow/common/abstract.tcl 2>&1; echo $$? > $(BUILD)/iex/abstract_$(1).status ) \
	  > $(BUILD)/iex/abstract_$(1).log; \
	grep -E '^abstract' $(BUILD)/iex/abstract_$(1).log || true; \
	test "$$(cat $(BUILD)/iex/abstract_$(1).status)" = 0 || { echo "layout: $(1) view of iex failed"; exit 1; }

$(eval $(call top_view_rule,slow,$(LAYOUT_LIBS_SS)))
$(eval $(call top_view_rule,typical,$(LAYOUT_LIBS_TT)))
$(eval $(call top_view_rule,fast,$(LAYOUT_LIBS_FF)))
$(BUILD)/iex/iex.lef: $(BUILD)/iex/iex_slow.lib

views: route-iex_cluster route-iex_network route-iex $(foreach corner,slow typical fast,$(BUILD)/iex/iex_$(corner).lib)

# Collect the views that chip integration takes: GDS, LEF, Liberty, netlist, SPEF and SDC of the top.
handoff: views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@cp $(BUILD)/iex/final.gds $(HANDOFF)/iex.gds
	@cp $(BUILD)/iex/iex.lef $(HANDOFF)/iex.lef
	@for corner in slow typical fast; do cp $(BUILD)/iex/iex_$$corner.lib $(HANDOFF)/; done
	@cp $(BUILD)/iex/final.v $(HANDOFF)/iex.v
	@for level in iex_cluster iex_network; do cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level.spef; cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; done
	@cp $(BUILD)/iex/final.spef $(HANDOFF)/iex.spef
	@cp constraints/iex_func.sdc constraints/iex_shift.sdc constraints/iex_common.sdc $(HANDOFF)/
	@echo "handoff: views in $(HANDOFF)"; ls $(HANDOFF)

# Every level from its sources to GDS, then the sign-off command on each level and the project's own checks.
signoff: views
	@status=0; for level in iex_cluster iex_network iex; do \
	  echo "signoff: $$level"; signoff run signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The test command of CI.
test:
	@bash scripts/ci_steps.sh
