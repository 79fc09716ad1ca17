# Unit testbench of the top's datapath, run from the repository root: make -f tests/unit/top_datapath/Makefile

BUILD       ?= build/top_datapath/unit
SEEDS       ?= 1 2 3
BANK_COUNTS := 1 2 4
HERE        := tests/unit/top_datapath
VERILATE    := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 -O1

.PHONY: all order $(addprefix banks,$(BANK_COUNTS))
all: $(addprefix banks,$(BANK_COUNTS)) order

# every staging bank count runs the directed cases and the random traffic
$(BUILD)/banks%/top_datapath_tb: $(HERE)/files.f $(shell cat $(HERE)/files.f)
	mkdir -p $(dir $@)
	$(VERILATE) -GBANKS=$* --top-module top_datapath_tb -f $(HERE)/files.f --Mdir $(dir $@) -o top_datapath_tb

$(addprefix banks,$(BANK_COUNTS)): banks%: $(BUILD)/banks%/top_datapath_tb
	$< +test=directed
	$< +test=throughput
	$< +test=flood
	$< +test=order
	for seed in $(SEEDS); do $< +test=random +seed=$$seed || exit 1; done

# The order assertion must pass the good booking and fire on the bad one.
$(BUILD)/order/egress_order_tb: $(HERE)/egress_files.f $(shell cat $(HERE)/egress_files.f)
	mkdir -p $(dir $@)
	$(VERILATE) --top-module egress_order_tb -f $(HERE)/egress_files.f --Mdir $(dir $@) -o egress_order_tb

order: $(BUILD)/order/egress_order_tb
	$< +order=good
	! $< +order=bad > $(BUILD)/order/bad.log 2>&1
	grep -q "Assertion failed in egress_order_tb.u_egress" $(BUILD)/order/bad.log
	@echo "the order assertion fired on a line booked after its tail update"
