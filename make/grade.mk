# The 1066 MHz speed grade of the base revision (make ... GRADE=1066)

# The grade keeps the base's outline at every level: the network's is fixed for every product (make/layout.mk),
# and the cluster's and the top's come out the same.

# The grade's top takes its pins from the base top's routed layout, which must be built first.
PINS_FROM_iex := $(if $(GRADE),build/iex/final.def)

# Compare the outline of every routed level with the base's.
.PHONY: own-grade-outlines
own-grade-outlines:
	@failed=0; for level in $(LEVELS); do \
	  base=$$(grep -m1 '^DIEAREA' $(or $(GRADE_BASE_BUILD),build)/$$level/final.def); \
	  grade=$$(grep -m1 '^DIEAREA' $(call own_level_dir,$$level)/final.def); \
	  if [ -z "$$base" ] || [ -z "$$grade" ]; then echo "grade_outlines: FAIL: $$level: no outline read"; failed=1; \
	  elif [ "$$base" = "$$grade" ]; then echo "grade_outlines: $$level: $$grade, as the base"; \
	  else echo "grade_outlines: FAIL: $$level: $$grade, the base has $$base"; failed=1; fi; \
	done; exit $$failed

# Where the grade's setup paths fall short: every level alone and the top flat, timed with the grade's
# constraints, the worst path to each failing endpoint sorted into classes. With BUILD=build it times the
# base's layouts against the grade's clock.
GAP_DIR = $(OWN_DIR)/timing_gap
GAP_PATHS ?= 4000
GAP_BELOW ?= 0

.PHONY: timing-gap
timing-gap:
	@mkdir -p $(GAP_DIR)
	@for level in iex_cluster iex_network; do \
	  $(OWN_RUN) scripts/flat_timing.py $$level --level-dir $$level=$(call own_level_dir,$$level) --stage $(OWN_STAGE) \
	    --mode func=constraints/$${level}$(GRADE_SUFFIX)_func.sdc $(addprefix --lib ss:,$(LAYOUT_LIBS_SS)) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --rc $(KIT_RC_TCL) --judge slack --paths $(GAP_PATHS) --pnr "$(PNR)" \
	    --work $(GAP_DIR) --timeout $(OWN_TIMEOUT) | grep -E "setup TNS|FAIL|value|session|func at"; \
	done; true
	@$(OWN_RUN) scripts/flat_timing.py iex $(addprefix --partition ,$(call own_partitions,iex)) \
	  $(call own_level_dirs,iex $(call own_partitions,iex)) --stage $(OWN_STAGE) --mode func=$(call synth_sdc,iex) \
	  $(addprefix --lib ss:,$(LAYOUT_LIBS_SS)) $(addprefix --lef ,$(call own_lefs,iex)) --rc $(KIT_RC_TCL) \
	  --judge slack --paths $(GAP_PATHS) --pnr "$(PNR)" --work $(GAP_DIR) --timeout $(OWN_TIMEOUT) \
	  | grep -E "setup TNS|FAIL|func at ss, "; true
	@$(OWN_RUN) scripts/timing_gap.py --below $(GAP_BELOW) --csv $(GAP_DIR)/classes.csv \
	  $(foreach level,iex_cluster iex_network iex,--report $(level)=$(GAP_DIR)/$(level)_func_ss.paths)

# Worst setup slack from and to each port of a partition alone, against the budgets that its layout was
# closed to, and with PORT_BUDGETS=signoff against those of its sign-off: the room that the partition
# leaves for a change of share.
PORT_BUDGETS ?= layout
.PHONY: $(addprefix port-slack-,iex_cluster iex_network)
$(addprefix port-slack-,iex_cluster iex_network): port-slack-%:
	@PORT_LIBS="$(LAYOUT_LIBS_SS)" PORT_NETLIST=$(call own_level_dir,$*)/final.v PORT_SPEF=$(call own_level_dir,$*)/final.spef \
	  PORT_TOP=$* PORT_SDC="$(call synth_sdc,$*)$(if $(filter signoff,$(PORT_BUDGETS)), $(call budgets_sdc,$*))" \
	  $(PNR) scripts/port_slack.tcl 2>&1 | grep '^port_slack' \
	  || { echo "port_slack: FAIL: no report for $*"; exit 1; }

# the grade's routed top, as the base's picture
.PHONY: grade-picture
grade-picture:
	@test -s build/grade_1066/iex/final.gds || { echo "picture: build the grade first (make views GRADE=1066)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/gds_picture.py build/grade_1066/iex/final.gds $(PICTURE_DIR)/iex_1066_routed.png --width 900 --levels 1 \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --layers 20/0,30/0,40/0,50/0,60/0,70/0
