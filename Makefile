BUILD    ?= build
PYTHON   ?= /usr/bin/python3
YOSYS    ?= yosys
NEXTPNR  ?= nextpnr-ecp5
SEED     ?= 1
# verilator through a wrapper that removes its precompiled headers after each build
VERILATOR ?= $(CURDIR)/flow/verilator.sh

export PYTHONPATH := $(CURDIR)

.PHONY: all ci lint test model synth pack pnr bit release clean
all: ci

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
