# Unit testbench of the allocator, queue context, free-space tracker and ring node

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/topctl
FILES := tests/unit/top_control/files.f
TOP := top_control_tb
SEED ?= 1

.PHONY: all lint verilator four-state
all: lint verilator four-state

include $(ROOT)/tools/tools.mk

lint:
	cd $(ROOT) && for unit in queue_context free_space slot_allocator top_ring_node; do \
	  verilator --lint-only -Wall tests/unit/top_control/lint.vlt rtl/rbp_pkg.sv rtl/common/rbp_sync2.sv \
	    rtl/common/rbp_sram_256x64.sv rtl/common/rbp_sram_256x32.sv -y sim/macros -y rtl/top \
	    rtl/top/$$unit.sv --top-module $$unit || exit 1; \
	done

verilator:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -f $(FILES) \
	  --top-module $(TOP) -Mdir $(BUILD)/obj -o $(TOP) -j 2 > $(BUILD)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BUILD)/build.log; false; }
	cd $(ROOT) && $(BUILD)/obj/$(TOP) +verilator+seed+$(SEED) > $(BUILD)/verilator.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/verilator.log
	grep -qx 'BENCH PASS' $(BUILD)/verilator.log

four-state:
	@test -n '$(value four_state_run)' || { echo "tools/tools.mk defines no four_state_run"; false; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(call four_state_run,$(FILES),$(TOP),$(SEED),) > $(BUILD)/four_state.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/four_state.log
	grep -qx 'BENCH PASS' $(BUILD)/four_state.log
