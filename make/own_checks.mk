# Project's own sign-off checks

OWN_DIR ?= $(BUILD)/own_checks
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
# -B keeps compiled modules out of scripts/
OWN_RUN = $(OWN_PYTHON) -B
OWN_SIM := tools/simulate.sh
OWN_TIMEOUT ?= 3600

# Sign-off reads the final layout of every level. OWN_STAGE=preview takes the newest layout of each level
# instead (placed or routed, with estimated wires), so that the checks can run while routing is unfinished.
# OWN_LAYOUT_DIR_<level> points a level at another build, such as a revision's.
OWN_STAGE ?= final
own_level_dir = $(or $(OWN_LAYOUT_DIR_$(1)),$(BUILD)/$(1))
own_newest = $(firstword $(wildcard $(call own_level_dir,$(1))/final.$(2)) $(call own_level_dir,$(1))/placed.$(2))
own_layout = $(if $(filter preview,$(OWN_STAGE)),$(call own_newest,$(1),$(2)),$(call own_level_dir,$(1))/final.$(2))
own_level_dirs = $(foreach level,$(1),--level-dir $(level)=$(call own_level_dir,$(level)))
OWN_RTL_SOURCES ?= $(RTL_SOURCES)

own_partitions = $(if $(filter iex,$(1)),iex_cluster iex_network)
own_lefs = $(LAYOUT_LEFS) $(filter %.lef,$(call layout_partitions,$(1)))
own_netlists = $(foreach level,$(1) $(call own_partitions,$(1)),$(call own_layout,$(level),v))

OWN_CELL_MODELS := $(OWN_DIR)/cells/asap7_cells.v
OWN_MODELS := $(OWN_CELL_MODELS) models/fakeregfile_128x64.sv
OWN_RESET_BENCH := tb/iex_reset_x_tb.sv
OWN_FLAT_LIBS := $(addprefix --lib ss:,$(LAYOUT_LIBS_SS)) $(addprefix --lib ff:,$(LAYOUT_LIBS_FF))

OWN_CHECKS := $(addprefix own-scan-,$(LEVELS)) own-reset-x-rtl own-reset-x-netlist own-flat-timing \
  $(addprefix own-floorplan-,$(LEVELS)) $(addprefix own-vt-,$(LEVELS)) \
  $(addprefix own-partition-clock-,iex_cluster iex_network) own-ir-feed own-budgets $(if $(GRADE),own-grade-outlines)
OWN_TESTS := test-own-scan test-own-reset-x test-own-flat-timing test-own-vt test-own-ir-feed

.PHONY: own-checks test-own-checks $(OWN_CHECKS) $(OWN_TESTS) own-scan own-reset-x own-floorplan own-vt own-partition-clock

own-scan: $(addprefix own-scan-,$(LEVELS))
own-reset-x: own-reset-x-rtl own-reset-x-netlist
own-floorplan: $(addprefix own-floorplan-,$(LEVELS))
own-vt: $(addprefix own-vt-,$(LEVELS))
own-partition-clock: $(addprefix own-partition-clock-,iex_cluster iex_network)

# Run every check, whatever fails, and fail at the end if one did.
own-checks:
	@mkdir -p $(OWN_DIR); failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) checks passed on $(OWN_STAGE) data"

test-own-checks: $(OWN_TESTS)

# kit's cell models under the netlists' names, outside the repository
$(OWN_CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@$(OWN_RUN) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --suffix L --suffix SL -o $@

# Shift through every chain of a level, with scan_en (and at the top scan_mode) held at 1. At the top the
# chains run through the partitions' netlists.
own_scan_clocks = $(if $(filter iex,$(1)),clk ahb_hclk,clk)
own_scan_holds = scan_en=1 $(if $(filter iex,$(1)),scan_mode=1)

$(addprefix own-scan-,$(LEVELS)): own-scan-%: $(OWN_CELL_MODELS)
	@THREADS=$(THREADS) $(OWN_RUN) scripts/scan_flush.py $* $(addprefix --netlist ,$(call own_netlists,$*)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --model ,$(OWN_MODELS)) \
	  $(addprefix --clock ,$(call own_scan_clocks,$*)) $(addprefix --hold ,$(call own_scan_holds,$*)) \
	  --work $(OWN_DIR)/scan/$* --simulator $(OWN_SIM) --timeout $(OWN_TIMEOUT)

# The check must fail on a chain whose second flop has its scan enable tied low, and on that chain only.
test-own-scan: $(OWN_CELL_MODELS)
	@echo "test: scan_flush on tests/cases/scan_flush_bad.v, which must fail"
	@mkdir -p $(OWN_DIR)/test; \
	THREADS=$(THREADS) $(OWN_RUN) scripts/scan_flush.py scan_case --netlist tests/cases/scan_flush_bad.v \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --model $(OWN_CELL_MODELS) --clock clk --hold scan_en=1 \
	  --work $(OWN_DIR)/test/scan --simulator $(OWN_SIM) > $(OWN_DIR)/test/scan.log; \
	status=$$?; cat $(OWN_DIR)/test/scan.log; \
	if [ $$status -ne 1 ]; then echo "test: scan_flush ended with $$status, not 1"; exit 1; fi; \
	grep -q "^scan_flush: FAIL: scan_in\[1\] -> scan_out\[1\]: 3 flops" $(OWN_DIR)/test/scan.log \
	  && grep -q "^scan_flush: pass: scan_in\[0\]" $(OWN_DIR)/test/scan.log \
	  || { echo "test: scan_flush did not single out the broken chain"; exit 1; }; \
	echo "test: scan_flush failed the broken chain, as it must"

# Reset the top from X with both resets at their minimum length, on the RTL and on the final netlists.
own-reset-x-rtl:
	@THREADS=$(THREADS) $(OWN_RUN) scripts/reset_x.py $(OWN_RTL_SOURCES) models/fakeregfile_128x64.sv \
	  $(OWN_RESET_BENCH) --work $(OWN_DIR)/reset_x/rtl --simulator $(OWN_SIM) --timeout $(OWN_TIMEOUT)

own-reset-x-netlist: $(OWN_CELL_MODELS)
	@THREADS=$(THREADS) $(OWN_RUN) scripts/reset_x.py --gates rtl/iex_pkg.sv $(OWN_MODELS) \
	  $(call own_netlists,iex) $(OWN_RESET_BENCH) --work $(OWN_DIR)/reset_x/netlist --simulator $(OWN_SIM) \
	  --timeout $(OWN_TIMEOUT)

# The check must fail on a report register whose global valid bit holds itself without a reset.
test-own-reset-x:
	@echo "test: reset_x with tests/cases/reset_x_bad_report.sv, which must fail"
	@mkdir -p $(OWN_DIR)/test; \
	THREADS=$(THREADS) $(OWN_RUN) scripts/reset_x.py \
	  $(patsubst rtl/iex_report_register.sv,tests/cases/reset_x_bad_report.sv,$(RTL_SOURCES)) \
	  models/fakeregfile_128x64.sv $(OWN_RESET_BENCH) --work $(OWN_DIR)/test/reset_x --simulator $(OWN_SIM) \
	  > $(OWN_DIR)/test/reset_x.log; \
	status=$$?; cat $(OWN_DIR)/test/reset_x.log; \
	if [ $$status -ne 1 ]; then echo "test: reset_x ended with $$status, not 1"; exit 1; fi; \
	grep -q "reset_x: FAIL at .* rpt_glb_valid is xx" $(OWN_DIR)/test/reset_x.log \
	  || { echo "test: reset_x missed the unknown rpt_glb_valid"; exit 1; }; \
	echo "test: reset_x failed the unreset report register, as it must"

# Time the top flat with every partition instance, one session for each mode and corner, and measure the
# clock from its port to every flop through the hierarchy.
own-flat-timing:
	@$(OWN_RUN) scripts/flat_timing.py iex $(addprefix --partition ,$(call own_partitions,iex)) \
	  $(call own_level_dirs,iex $(call own_partitions,iex)) --stage $(OWN_STAGE) --mode func=$(call synth_sdc,iex) \
	  --mode shift=constraints/iex_shift.sdc $(OWN_FLAT_LIBS) $(addprefix --lef ,$(call own_lefs,iex)) \
	  --rc $(KIT_RC_TCL) --max-insertion 595 --max-skew 100 --pnr "$(PNR)" --work $(OWN_DIR)/flat \
	  --timeout $(OWN_TIMEOUT)

# Insertion of each partition from its clock pin to its flops, within its 280 ps share of the budget
$(addprefix own-partition-clock-,iex_cluster iex_network): own-partition-clock-%:
	@$(OWN_RUN) scripts/flat_timing.py $* $(call own_level_dirs,$*) --stage $(OWN_STAGE) \
	  --mode func=$(call synth_sdc,$*) $(OWN_FLAT_LIBS) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --rc $(KIT_RC_TCL) --judge clock --max-insertion 280 --pnr "$(PNR)" --work $(OWN_DIR)/partition_clock \
	  --timeout $(OWN_TIMEOUT)

# The check must fail on cluster constraints that leave no setup margin and load the clock net with 1 pF.
test-own-flat-timing:
	@echo "test: flat_timing with tests/cases/flat_timing_bad.sdc, which must fail"
	@mkdir -p $(OWN_DIR)/test; \
	$(OWN_RUN) scripts/flat_timing.py iex_cluster $(call own_level_dirs,iex_cluster) --stage $(OWN_STAGE) \
	  --mode func=tests/cases/flat_timing_bad.sdc $(addprefix --lib ss:,$(LAYOUT_LIBS_SS)) \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --rc $(KIT_RC_TCL) --max-insertion 595 --max-skew 100 --pnr "$(PNR)" \
	  --work $(OWN_DIR)/test/flat > $(OWN_DIR)/test/flat.log; \
	status=$$?; grep -v "^flat_timing: func at ss: clock" $(OWN_DIR)/test/flat.log; \
	if [ $$status -ne 1 ]; then echo "test: flat_timing ended with $$status, not 1"; exit 1; fi; \
	grep -q "FAIL: func at ss: setup WNS" $(OWN_DIR)/test/flat.log \
	  && grep -q "FAIL: func at ss: clock clk insertion" $(OWN_DIR)/test/flat.log \
	  || { echo "test: flat_timing missed the setup or the insertion miss"; exit 1; }; \
	echo "test: flat_timing failed the bad constraints, as it must"

# Utilization, channels, pin sides and chains of the layout, by the floorplan check
# On the routed layout, with utilization judged at placement as its target is. The second stepping keeps
# the base's placement (its frozen check), so its placed design is the base's.
$(addprefix own-floorplan-,$(LEVELS)): own-floorplan-%:
	@$(OWN_RUN) scripts/check_floorplan.py $* $(call own_layout,$*,def) --flow flow/$* \
	  --placed $(BUILD)/$*/placed.def $(addprefix --lef ,$(call own_lefs,$*))

# SLVT share of each level's logic cells
$(addprefix own-vt-,$(LEVELS)): own-vt-%:
	@$(OWN_RUN) scripts/vt_mix.py $(call own_layout,$*,def) $(addprefix --lef ,$(call own_lefs,$*)) \
	  --flavour SL --max-percent 32

# The check must fail on a level whose cells are 40% SLVT.
test-own-vt:
	@echo "test: vt_mix on tests/cases/vt_mix_bad.def, which must fail"
	@mkdir -p $(OWN_DIR)/test; \
	$(OWN_RUN) scripts/vt_mix.py tests/cases/vt_mix_bad.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --flavour SL --max-percent 32 > $(OWN_DIR)/test/vt.log; \
	status=$$?; cat $(OWN_DIR)/test/vt.log; \
	if [ $$status -ne 1 ]; then echo "test: vt_mix ended with $$status, not 1"; exit 1; fi; \
	grep -q "FAIL: SL is 40.0% of 10 cells" $(OWN_DIR)/test/vt.log \
	  || { echo "test: vt_mix counted the wrong cells"; exit 1; }; \
	echo "test: vt_mix failed the SLVT-heavy level, as it must"

# Static IR drop of the top's grid. Each partition pin shape's current, as the partition's own sign-off run on
# the same layout wrote it in ir/NET.current.csv, is drawn from the vias of the top that land on that shape.
# The even spread of each partition's current over its landings is printed beside it for comparison.
# OWN_SIGNOFF_DIR_<level> points a level at another run, such as the second stepping's.
# The check reads copies of those runs' reports and current files under $(OWN_DIR)/ir_runs, because the
# sign-off command's copy of the build for its fault runs leaves the large files of other runs out. A
# copy is renewed whenever the run's current files are there, and kept otherwise.
own_signoff_dir = $(or $(OWN_SIGNOFF_DIR_$(1)),build/signoff/$(1)$(if $(GRADE),-$(GRADE)))
own_ir_runs = $(OWN_DIR)/ir_runs
own_ir_feed = $(OWN_RUN) scripts/ir_feed.py --rc $(KIT_RC_TCL) --rcx $(KIT_RCX_RULES) --max-drop-pct 2.3 \
  $(foreach level,$(call own_partitions,iex),--lef $(call own_level_dir,$(level))/$(level).lef \
    --run $(level)=$(own_ir_runs)/$(level) --layout $(level)=$(call own_layout,$(level),def))

.PHONY: own-ir-stage
own-ir-stage:
	@$(foreach level,$(call own_partitions,iex),\
	  run=$(call own_signoff_dir,$(level)); copy=$(own_ir_runs)/$(level); \
	  if [ -f $$run/ir/VDD.current.csv ] && [ -f $$run/ir/VSS.current.csv ]; then \
	    mkdir -p $$copy/ir && cp $$run/report.json $$copy/ && cp $$run/ir/VDD.current.csv $$run/ir/VSS.current.csv $$copy/ir/ \
	      && echo "own-ir-stage: $(level): current files of $$run copied to $$copy"; \
	  elif [ -f $$copy/ir/VDD.current.csv ]; then echo "own-ir-stage: $(level): $$run has no current files, $$copy kept"; \
	  else echo "own-ir-stage: FAIL: $(level): no current files in $$run or $$copy"; exit 1; fi;)

own-ir-feed: own-ir-stage
	@$(own_ir_feed) --odb $(call own_layout,iex,odb) --pnr "$(PNR)" --work $(OWN_DIR)/ir_feed \
	  --timeout $(OWN_TIMEOUT)

# Fault of the IR check for the sign-off command's fault runs: take seven of every eight M7-M8 supply vias
# out of the top's database. The database is overwritten, so the target refuses to run without FAULT_RUN=1.
.PHONY: fault-thin-top-grid
fault-thin-top-grid:
	@test "$(FAULT_RUN)" = 1 || { echo "fault: this overwrites $(call own_layout,iex,odb); set FAULT_RUN=1"; exit 1; }
	@FAULT_ODB=$(call own_layout,iex,odb) FAULT_OUT=$(call own_layout,iex,odb).fault FAULT_KEEP=8 \
	  timeout $(OWN_TIMEOUT) $(PNR) tests/faults/thin_top_grid.tcl > $(call own_layout,iex,odb).fault.log 2>&1; \
	status=$$?; grep '^thin_top_grid' $(call own_layout,iex,odb).fault.log; \
	test $$status = 0 || { echo "fault: thinning the grid failed, log in $(call own_layout,iex,odb).fault.log"; exit 1; }
	@mv $(call own_layout,iex,odb).fault $(call own_layout,iex,odb)

# The check must fail on the top's grid with seven of every eight M7-M8 vias taken out, and must refuse a
# grid with none left, where the partitions hang from no strap. It must also refuse a cluster current file
# without the rows of one VDD pin shape, and name that shape. The copy of the cluster's run is given after
# the default run, which it replaces.
OWN_IR_DROPPED_SHAPE := 6
test-own-ir-feed: own-ir-stage
	@echo "test: ir_feed on the top's grid thinned of M7-M8 vias, which must fail"
	@work=$(OWN_DIR)/test/ir_feed; mkdir -p $$work; \
	IR_FEED_ODB=$(call own_layout,iex,odb) IR_FEED_DUMP=$$work/supply.dump \
	  timeout $(OWN_TIMEOUT) $(PNR) scripts/ir_feed_dump.tcl > $$work/dump.log \
	  || { cat $$work/dump.log; echo "test: the dump of the top's grid failed"; exit 1; }; \
	for keep in 8 0; do \
	  awk -v keep=$$keep '$$1 == "viadef" && $$4 == "V7" { cut[$$2] = 1 } \
	    $$1 == "via" && ($$3 in cut) && (keep == 0 || ++count % keep) { next } { print }' \
	    $$work/supply.dump > $$work/thinned_$$keep.dump; \
	  $(own_ir_feed) --dump $$work/thinned_$$keep.dump --work $$work > $$work/thinned_$$keep.log; \
	  echo $$? > $$work/thinned_$$keep.status; \
	done; \
	cat $$work/thinned_8.log; \
	if [ "$$(cat $$work/thinned_8.status)" -ne 1 ]; then \
	  echo "test: ir_feed ended with $$(cat $$work/thinned_8.status), not 1"; exit 1; fi; \
	grep -q "^ir_feed: FAIL: VDD: worst drop" $$work/thinned_8.log \
	  && grep -q "^ir_feed: FAIL: VSS: worst drop" $$work/thinned_8.log \
	  || { echo "test: ir_feed passed a net of the thinned grid"; exit 1; }; \
	tail -n 1 $$work/thinned_0.log; \
	if [ "$$(cat $$work/thinned_0.status)" -ne 2 ] \
	  || ! grep -q "FAIL: VDD: .* loaded nodes have no path to an M9 strap" $$work/thinned_0.log; then \
	  echo "test: ir_feed did not refuse the grid without M7-M8 vias"; exit 1; fi; \
	echo "test: ir_feed on a cluster run without VDD pin shape $(OWN_IR_DROPPED_SHAPE), which must be refused"; \
	run=$(own_ir_runs)/iex_cluster; rows=$$work/pin_rows; \
	rm -rf $$rows; mkdir -p $$rows/ir; \
	ln -s $$(cd $$run && pwd)/report.json $$rows/report.json; \
	ln -s $$(cd $$run && pwd)/ir/VSS.current.csv $$rows/ir/VSS.current.csv; \
	$(OWN_RUN) tests/faults/drop_pin_rows.py $$run/ir/VDD.current.csv \
	  $(call own_level_dir,iex_cluster)/iex_cluster.lef VDD $(OWN_IR_DROPPED_SHAPE) --out $$rows/ir/VDD.current.csv \
	  || { echo "test: taking out the rows failed"; exit 1; }; \
	$(own_ir_feed) --run iex_cluster=$$rows --dump $$work/supply.dump --work $$work > $$work/pin_rows.log; \
	status=$$?; grep "FAIL" $$work/pin_rows.log; \
	if [ $$status -ne 2 ] || ! grep -q \
	  "^ir_feed: FAIL: iex_cluster: .*/VDD.current.csv has no row on VDD pin shape $(OWN_IR_DROPPED_SHAPE) of " \
	  $$work/pin_rows.log; then echo "test: ir_feed did not refuse the missing pin shape by name"; exit 1; fi; \
	echo "test: ir_feed failed the thinned grid, refused the cut one and the missing pin shape, as it must"
