# Meionite-IEX build

LEVELS := iex_cluster iex_network iex
BUILD := build

include tools/tools.mk
-include make/*.mk

.PHONY: help
help:
	@echo "make test | synth [LEVEL=iex_cluster] | equiv-LEVEL [NETLIST=file] | place | signoff | model"
