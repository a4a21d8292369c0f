# Team tools and their command lines

# pin threads, since results repeat exactly only at a fixed count
THREADS ?= 8

# synthesis: the script reads its settings from the environment (SYNTH_*)
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# equivalence: reference writer, netlist preparation and checker
EQUIV_REFERENCE = gatesyn ref --threads $(THREADS) --ignore-assertions
EQUIV_PORTS = tclsh tools/equiv_ports.tcl
EQUIV_JOB = tools/equiv_$(1).yaml
EQUIV = eqcheck --config
EQUIV_VERSION = eqcheck --version
# the reference writer's definition of macro $(1), for a build option such as VARIANT=lp
EQUIV_DEFINE = -D $(1)

# placement and routing, with OpenROAD's command line
PNR = laypnr -threads $(THREADS) -no_splash -no_init -exit
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION = laypnr --version

# simulation
SIM = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate
SIM_VERSION = poppy --version
# mark of a failed assertion in the simulator's log, on the line that gives its file and line
SIM_ASSERTION_FAILED = [ProcAssertFail]

# the tree builder's own bounds on skew and slew, which OpenROAD's does not take
PNR_CTS_OPTIONS ?= -max_skew 30 -max_slew 50
