# Meionite-IEX build

LEVELS := iex_cluster iex_network iex
# GRADE=1066 builds the base revision's 1066 MHz speed grade from its own constraints, in a folder of its own.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# VARIANT=lp builds the low-power derivative, the base revision with its register files' clocks gated, in a
# folder of its own.
VARIANT ?=
BUILD := build$(if $(GRADE),/grade$(GRADE_SUFFIX))$(if $(VARIANT),/$(VARIANT))
SYNTH_DEFINES := $(if $(filter lp,$(VARIANT)),IEX_LOW_POWER)

include tools/tools.mk
-include make/*.mk

.PHONY: help
help:
	@echo "make test | synth [LEVEL=iex_cluster] | equiv-LEVEL [NETLIST=file] | place | signoff | model"
