# Unit testbench of rbp_port, run from the repository root: make -f tests/unit/port/Makefile

BUILD ?= build/port/unit
SEED  ?= 1

.PHONY: all
all: $(BUILD)/port_tb
	$(BUILD)/port_tb +verilator+seed+$(SEED)

$(BUILD)/port_tb: tests/unit/port/files.f $(shell cat tests/unit/port/files.f)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module port_tb \
	  -f tests/unit/port/files.f --Mdir $(BUILD) -o port_tb -j 2 -O1 --x-assign unique --x-initial unique
