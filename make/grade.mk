# The 1066 MHz speed grade of the base revision (make ... GRADE=1066)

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

# Worst setup slack from and to each port of a partition alone, against its own budgets: the room that the
# partition leaves for a change of share.
.PHONY: $(addprefix port-slack-,iex_cluster iex_network)
$(addprefix port-slack-,iex_cluster iex_network): port-slack-%:
	@PORT_LIBS="$(LAYOUT_LIBS_SS)" PORT_NETLIST=$(call own_level_dir,$*)/final.v PORT_SPEF=$(call own_level_dir,$*)/final.spef \
	  PORT_TOP=$* PORT_SDC=$(call synth_sdc,$*) $(PNR) scripts/port_slack.tcl 2>&1 | grep '^port_slack' \
	  || { echo "port_slack: FAIL: no report for $*"; exit 1; }
