# Pop scheduler under a snoop flood, run from the repository root: make -f tests/unit/pop_flood/Makefile
# With n ports wanting one bank, each must get a read edge within 4 (n - 1) + 2 cycles, and within 18
# cycles when three or four ports want it with no snoop at all. The sets of ports in MEMBER_SETS are bit masks:
# 9 is ports 0 and 3, which the turning order puts last before each other; 11 and 13 add port 1 or port 2.

BUILD    ?= build/pop_flood/unit
PORTS    ?= 2 3 4
QUIET_PORTS ?= 3 4
MEMBER_SETS ?= 9 11 13
HERE     := tests/unit/pop_flood
VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 1 -O1

.PHONY: all
all: $(BUILD)/pop_flood_tb
	@failed=0; for ports in $(PORTS); do \
	  log=$(BUILD)/ports$$ports.log; \
	  $< +ports=$$ports > $$log 2>&1; \
	  grep -E '^port |^FAIL' $$log; \
	  if grep -qx 'BENCH PASS' $$log; then echo "$$ports ports: pass"; else echo "$$ports ports: FAIL"; failed=1; fi; \
	done; \
	for members in $(MEMBER_SETS); do \
	  log=$(BUILD)/members$$members.log; \
	  $< +members=$$members > $$log 2>&1; \
	  grep -E '^port |^FAIL' $$log; \
	  if grep -qx 'BENCH PASS' $$log; then echo "ports of mask $$members: pass"; else echo "ports of mask $$members: FAIL"; failed=1; fi; \
	done; \
	for ports in $(QUIET_PORTS); do \
	  log=$(BUILD)/quiet$$ports.log; \
	  $< +ports=$$ports +quiet > $$log 2>&1; \
	  grep -E '^port |^FAIL' $$log; \
	  if grep -qx 'BENCH PASS' $$log; then echo "$$ports ports, no snoop: pass"; else echo "$$ports ports, no snoop: FAIL"; failed=1; fi; \
	done; exit $$failed

$(BUILD)/pop_flood_tb: $(HERE)/files.f $(shell cat $(HERE)/files.f)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module pop_flood_tb -f $(HERE)/files.f --Mdir $(dir $@) -o pop_flood_tb
