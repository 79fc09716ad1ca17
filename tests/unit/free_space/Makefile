# Unit testbench of the free-space tracker, run from the repository root: make -f tests/unit/free_space/Makefile
# The handshake check must fail on a bad copy of the tracker made in the build folder:
# make -f tests/unit/free_space/Makefile bad-match

BUILD ?= build/free_space/unit
SEED  ?= 1
HERE  := tests/unit/free_space
SOURCE := rtl/top/free_space.sv
VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module free_space_tb \
  -j 2 -O1 --x-assign unique --x-initial unique

.PHONY: all bad-match
all: $(BUILD)/free_space_tb
	$< +verilator+seed+$(SEED) > $(BUILD)/run.log 2>&1 || true
	grep -m20 '^FAIL' $(BUILD)/run.log || true
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/run.log
	grep -qx 'BENCH PASS' $(BUILD)/run.log

$(BUILD)/free_space_tb: $(HERE)/files.f $(shell cat $(HERE)/files.f)
	mkdir -p $(BUILD)
	$(VERILATE) -f $(HERE)/files.f --Mdir $(BUILD) -o free_space_tb > $(BUILD)/build.log 2>&1 \
	  || { grep -m8 -E '%Error|error:|Killed|No space left' $(BUILD)/build.log; false; }

# bad-match never matches a release against entry 0 of the release buffer, so a release to the queue
# waiting there takes a second entry. The bad copy runs on past the tracker's duplicate-entry assertion,
# because the draw's netlist carries no assertions and the ports must show the fault.
bad-match: EDIT := s/entry_queue\[i\] == capture_queue/(i != 0 \&\& entry_queue[i] == capture_queue)/
bad-match: EXPECT := releases of two queues .* held off

bad-match:
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@
	sed "$(EDIT)" $(SOURCE) > $(BUILD)/$@/free_space.sv
	! cmp -s $(SOURCE) $(BUILD)/$@/free_space.sv
	sed 's#^$(SOURCE)$$#$(BUILD)/$@/free_space.sv#' $(HERE)/files.f > $(BUILD)/$@/files.f
	$(VERILATE) --no-stop-fail -f $(BUILD)/$@/files.f --Mdir $(BUILD)/$@/obj -o free_space_tb > $(BUILD)/$@/build.log 2>&1
	$(BUILD)/$@/obj/free_space_tb +verilator+seed+$(SEED) > $(BUILD)/$@/run.log 2>&1 || true
	grep -m5 'FAIL.*$(EXPECT)' $(BUILD)/$@/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/$@/run.log
	! grep -qx 'BENCH PASS' $(BUILD)/$@/run.log
	@echo "$@: the handshake check failed on the bad copy"
