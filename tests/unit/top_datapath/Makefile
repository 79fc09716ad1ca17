# Unit testbench of the top's datapath, run from the repository root: make -f tests/unit/top_datapath/Makefile

BUILD       ?= build/top_datapath/unit
SEEDS       ?= 1 2 3
BANK_COUNTS := 1 2 4
HERE        := tests/unit/top_datapath
VERILATE    := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 -O1

.PHONY: all order pointer-reset pointer-reset-bad $(addprefix banks,$(BANK_COUNTS))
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
	$< +test=pointer_reset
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

# Pointer resets with messages in flight, at two and four banks, and a copy of the egress that judges every booked
# line against a tail update, whatever message booked it, in which the order assertion must fire.
pointer-reset: $(BUILD)/banks2/top_datapath_tb $(BUILD)/banks4/top_datapath_tb
	$(BUILD)/banks2/top_datapath_tb +test=pointer_reset
	$(BUILD)/banks4/top_datapath_tb +test=pointer_reset

$(BUILD)/reset_bad/east_egress.sv: rtl/top/east_egress.sv
	mkdir -p $(dir $@)
	sed 's/return !distance\[MESSAGE_SERIAL_BITS-1\];/return 1'"'"'b1;/' $< > $@
	grep -q "return 1'b1;" $@

$(BUILD)/reset_bad/top_datapath_tb: $(BUILD)/reset_bad/east_egress.sv $(HERE)/files.f $(shell cat $(HERE)/files.f)
	sed 's|^rtl/top/east_egress.sv|$<|' $(HERE)/files.f > $(dir $@)files.f
	$(VERILATE) --top-module top_datapath_tb -f $(dir $@)files.f --Mdir $(dir $@) -o top_datapath_tb

pointer-reset-bad: $(BUILD)/reset_bad/top_datapath_tb
	! $< +test=pointer_reset > $(BUILD)/reset_bad/run.log 2>&1
	grep -q "Assertion failed in top_datapath_tb.u_egress" $(BUILD)/reset_bad/run.log
	@echo "the order assertion fired once a later message's line at an aliased pointer was judged"
