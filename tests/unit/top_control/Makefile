# Unit testbench of the allocator, queue context, free-space tracker and ring node
# The offset check must fail on two bad copies of the allocator made in the build folder: make bad-offset bad-drop

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/topctl
FILES := tests/unit/top_control/files.f
TOP := top_control_tb
SEED ?= 1

.PHONY: all lint verilator four-state bad-offset bad-drop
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
	  || { grep -m8 -E '%Error|error:|Killed|No space left' $(BUILD)/build.log; false; }
	cd $(ROOT) && $(BUILD)/obj/$(TOP) +verilator+seed+$(SEED) > $(BUILD)/verilator.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/verilator.log
	grep -qx 'BENCH PASS' $(BUILD)/verilator.log

four-state:
	@test -n '$(value four_state_run)' || { echo "tools/tools.mk defines no four_state_run"; false; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(call four_state_run,$(FILES),$(TOP),$(SEED),) > $(BUILD)/four_state.log 2>&1 || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/four_state.log
	grep -qx 'BENCH PASS' $(BUILD)/four_state.log

# bad-offset sends tail bits 6:1 instead of 5:0. bad-drop keeps the port's previous offset on a drop.
bad-offset: EDIT := s/alloc_rsp_offset\[p\] <= s3_tail\[5:0\];/alloc_rsp_offset[p] <= s3_tail[6:1];/
bad-offset: EXPECT := granted offset
bad-drop: EDIT := s/alloc_rsp_offset\[p\] <= s3_tail\[5:0\];/alloc_rsp_offset[p] <= decide_grant ? s3_tail[5:0] : alloc_rsp_offset[p];/
bad-drop: EXPECT := dropped offset

bad-offset bad-drop:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	sed "$(EDIT)" $(ROOT)/rtl/top/slot_allocator.sv > $(BUILD)/$@/slot_allocator.sv
	! cmp -s $(ROOT)/rtl/top/slot_allocator.sv $(BUILD)/$@/slot_allocator.sv
	sed 's#^rtl/top/slot_allocator.sv$$#$(BUILD)/$@/slot_allocator.sv#' $(ROOT)/$(FILES) > $(BUILD)/$@/files.f
	! $(MAKE) --no-print-directory verilator BUILD=$(BUILD)/$@ FILES=$(BUILD)/$@/files.f
	grep -m5 'FAIL.*$(EXPECT)' $(BUILD)/$@/verilator.log
	@echo "$@: the offset check failed on the bad copy"
