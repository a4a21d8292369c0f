# Checks of a placed level, run by CI after the placement of the cluster

.PHONY: $(addprefix check-placed-,$(LEVELS)) test-check-placed

CHECK_PLACED_SDC ?= $(call synth_sdc,$*)

$(addprefix check-placed-,$(LEVELS)): check-placed-%: $(BUILD)/%/placed.odb
	@echo "check: placed $* against $(CHECK_PLACED_SDC), its macros and supplies"
	@LAYOUT_LEVEL=$* LAYOUT_RESULTS=$(BUILD)/$* LAYOUT_NETLIST=$(BUILD)/$*/synth.v \
	  LAYOUT_SDC=$(CHECK_PLACED_SDC) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_LIBS_SS="$(LAYOUT_LIBS_SS)" LAYOUT_LIBS_FF="$(LAYOUT_LIBS_FF)" LAYOUT_RC=$(KIT_RC_TCL) \
	  LAYOUT_TRACKS=$(LAYOUT_TRACKS) LAYOUT_PARTITIONS="$(call layout_partition_dirs,$*)" \
	  $(PNR) flow/common/check_placed.tcl > $(BUILD)/$*/check_placed.log 2>&1; status=$$?; \
	  grep '^check:' $(BUILD)/$*/check_placed.log; exit $$status

# The check must fail on constraints with a port that does not exist.
test-check-placed: $(BUILD)/iex_cluster/placed.odb
	@if $(MAKE) --no-print-directory check-placed-iex_cluster CHECK_PLACED_SDC=tests/cases/check_placed_bad.sdc; then \
	  echo "test-check-placed: the bad constraints passed"; exit 1; \
	else echo "test-check-placed: the bad constraints failed the check, as they must"; fi
