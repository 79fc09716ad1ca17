# Unit testbench of rbp_port, run from the repository root: make -f tests/unit/port/Makefile
# The offset sweep must fail on two bad copies of the partition made in the build folder, and the
# whole run on a third: make -f tests/unit/port/Makefile bad-offset bad-discard bad-abort-read

BUILD ?= build/port/unit
SEED  ?= 1
HERE  := tests/unit/port
VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module port_tb \
  -j 2 -O1 --x-assign unique --x-initial unique

.PHONY: all bad-offset bad-discard bad-abort-read
all: $(BUILD)/port_tb
	$< +verilator+seed+$(SEED) > $(BUILD)/run.log 2>&1 || true
	grep -m20 '^FAIL' $(BUILD)/run.log || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/run.log
	grep -qx 'BENCH PASS' $(BUILD)/run.log

$(BUILD)/port_tb: $(HERE)/files.f $(shell cat $(HERE)/files.f)
	mkdir -p $(BUILD)
	$(VERILATE) -f $(HERE)/files.f --Mdir $(BUILD) -o port_tb

# bad-offset inverts bit 0 of alloc_rsp_offset at the input register. bad-discard leaves the
# block count of a discarded message to the message behind it, so only a grant behind a drop moves.
bad-offset: SOURCE := rtl/port/rbp_port.sv
bad-offset: EDIT := s/alloc_rsp_offset_q <= alloc_rsp_offset;/alloc_rsp_offset_q <= alloc_rsp_offset ^ 6'd1;/
bad-offset: EXPECT := first byte of .* granted at offset
bad-discard: SOURCE := rtl/port/framer.sv
bad-discard: EDIT := /else if (head_remove) begin/,/head_block/s/head_block <= '0;/head_block <= discard ? head_block + 1'b1 : '0;/
bad-discard: EXPECT := first byte of .* behind a drop

bad-offset bad-discard:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	sed "$(EDIT)" $(SOURCE) > $(BUILD)/$@/$(notdir $(SOURCE))
	! cmp -s $(SOURCE) $(BUILD)/$@/$(notdir $(SOURCE))
	sed 's#^$(SOURCE)$$#$(BUILD)/$@/$(notdir $(SOURCE))#' $(HERE)/files.f > $(BUILD)/$@/files.f
	$(VERILATE) -f $(BUILD)/$@/files.f --Mdir $(BUILD)/$@/obj -o port_tb > $(BUILD)/$@/build.log 2>&1
	$(BUILD)/$@/obj/port_tb +verilator+seed+$(SEED) +sweep > $(BUILD)/$@/run.log 2>&1 || true
	grep -m5 'FAIL.*$(EXPECT)' $(BUILD)/$@/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/$@/run.log
	! grep -qx 'BENCH PASS' $(BUILD)/$@/run.log
	@echo "$@: the offset sweep failed on the bad copy"

# bad-abort-read lets the zero-filled pops of a message cut by an rx reset read the buffer. It is built
# without assertions, so that only the bench's own checks can catch it, and is run at both core periods.
bad-abort-read: SOURCE := rtl/port/framer.sv
bad-abort-read: EDIT := /assign pop_reads /s/ \&\& !slot_aborted\[head_slot\]//
bad-abort-read: EXPECT := behind an aborted one arrives whole

bad-abort-read:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	sed "$(EDIT)" $(SOURCE) > $(BUILD)/$@/$(notdir $(SOURCE))
	! cmp -s $(SOURCE) $(BUILD)/$@/$(notdir $(SOURCE))
	sed 's#^$(SOURCE)$$#$(BUILD)/$@/$(notdir $(SOURCE))#' $(HERE)/files.f > $(BUILD)/$@/files.f
	$(VERILATE) --no-assert -f $(BUILD)/$@/files.f --Mdir $(BUILD)/$@/obj -o port_tb > $(BUILD)/$@/build.log 2>&1
	$(BUILD)/$@/obj/port_tb +verilator+seed+$(SEED) > $(BUILD)/$@/run.log 2>&1 || true
	grep -m5 'FAIL.*$(EXPECT)' $(BUILD)/$@/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/$@/run.log
	! grep -qx 'BENCH PASS' $(BUILD)/$@/run.log
	$(BUILD)/$@/obj/port_tb +verilator+seed+$(SEED) +core_half_ps=400 > $(BUILD)/$@/run_400.log 2>&1 || true
	grep -m5 'FAIL.*$(EXPECT)' $(BUILD)/$@/run_400.log
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/$@/run_400.log
	! grep -qx 'BENCH PASS' $(BUILD)/$@/run_400.log
	@echo "$@: the run failed on the bad copy at both core periods"
