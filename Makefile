# Meionite-IEX build

LEVELS := iex_cluster iex_network iex
# GRADE=1066 builds the base revision's 1066 MHz speed grade from its own constraints, in a folder of its own.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/grade$(GRADE_SUFFIX))

include tools/tools.mk
-include make/*.mk

.PHONY: help
help:
	@echo "make test | synth [LEVEL=iex_cluster] | equiv-LEVEL [NETLIST=file] | place | signoff | model"
