# Equivalence of a level's netlist with its RTL

# scan outputs exist only after stitching, so both sides drop them
EQUIV_REMOVED_PORTS := scan_out

# every cell that layout may add, SLVT flops included
equiv_libs = $(KIT_LIBS_SS) $(call synth_macro_libs,$(1))

# library list in the job's own form: 'a', 'b'
comma := ,
empty :=
space := $(empty) $(empty)
equiv_quoted_libs = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(call equiv_libs,$(1)),'$(lib)')))

.PHONY: $(addprefix equiv-,$(LEVELS))

# Prove NETLIST (by default the level's synthesized netlist) equal to the RTL. The checker refuses links and
# inputs beside its job, so it runs behind the build link with its inputs one folder below.
$(addprefix equiv-,$(LEVELS)): equiv-%: $(if $(NETLIST),$(NETLIST),$(BUILD)/%/synth.v)
	@set -e; dir=$$(realpath $(BUILD))/$*/equiv; netlist=$(if $(NETLIST),$(NETLIST),$(BUILD)/$*/synth.v); \
	echo "equiv: $* netlist $$netlist in $$dir"; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	echo "equiv: writing the reference from $(RTL_LIST)"; \
	$(EQUIV_REFERENCE) --top $* $(addprefix --lib ,$(call equiv_libs,$*)) \
	  $(addprefix --blackbox ,$(call synth_blackboxes,$*)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $$dir/in/findings.txt -o $$dir/in/ref.v -f $(RTL_LIST) > $$dir/reference.log 2>&1 \
	  || { cat $$dir/reference.log; exit 1; }; \
	echo "equiv: copying the netlist and the synthesis stages"; \
	$(EQUIV_PORTS) $$netlist $$dir/in/net.v $* $(EQUIV_REMOVED_PORTS); \
	cp -r $(BUILD)/$*/stages $$dir/in/stages; \
	sed -e "s|@LIBS@|$(call equiv_quoted_libs,$*)|" -e "s|@THREADS@|$(THREADS)|" $(call EQUIV_JOB,$*) > $$dir/job.yaml; \
	echo "equiv: checking, log in $$dir/equiv.log"; \
	cd $$dir && $(EQUIV) job.yaml > run.log 2>&1 && status=0 || status=$$?; \
	grep -i "verdict" run.log || tail -20 run.log; \
	if [ $$status -ne 0 ]; then echo "equiv: $* FAILED (exit $$status)"; exit 1; fi; \
	echo "equiv: $* passed"
