# Reset testbench of the elastic buffer, run from the repository root: make -f tests/unit/buffer/Makefile
# Each start (every reset, the rx reset alone, the core reset alone, and the rx reset alone against a
# flush the core side is about to release) meets a random start state once per seed.

BUILD ?= build/buffer/unit
SEEDS ?= 1 2 3 4
STARTS ?= all rx core release

.PHONY: all
all: $(BUILD)/buffer_tb
	@failed=0; runs=0; for start in $(STARTS); do for seed in $(SEEDS); do \
	  log=$(BUILD)/$${start}_$$seed.log; runs=$$((runs + 1)); \
	  $(BUILD)/buffer_tb +verilator+seed+$$seed +verilator+rand+reset+2 +start=$$start > $$log 2>&1; \
	  printf '%-8s seed %-3s %s %s\n' $$start $$seed "$$(grep -h '^- link ready' $$log)" \
	    "$$(grep -m1 -e '^FAIL' -e '%Error' -e 'watchdog' $$log)"; \
	  grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); \
	done; done; \
	echo "$$((runs - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/buffer_tb: tests/unit/buffer/files.f $(shell cat tests/unit/buffer/files.f)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module buffer_tb \
	  -f tests/unit/buffer/files.f --Mdir $(BUILD) -o buffer_tb -j 2 -O1 --x-assign unique --x-initial unique \
	  > $(BUILD)/build.log 2>&1 || { grep -m8 -E '%Error|error:|Killed|No space left' $(BUILD)/build.log; false; }
