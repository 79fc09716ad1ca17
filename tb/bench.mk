# Top-level testbench: every run in Verilator, and the same runs in the four-state simulator

BENCH_DIR := $(BUILD)/bench
# drop_counts is left out of the sign-off command's list (design.json): its 65,536 drops a port take about
# 590 us of simulation, which at the pace of the workload's run on the final netlist (52 us in 435 s) is about
# 80 minutes a run, and the command repeats every run eight times on the netlists.
BENCH_TESTS := workload lengths shared_queue snoops releases ring rx_reset core_reset ring_reset reset_min order snoop_flood drop_counts
BENCH_PERIOD_NS := 0.8888
BENCH_SEED ?= 1
BENCH_START ?= 0
BENCH_JOBS := 2

BENCH_RTL := rtl/rbp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS := $(sort $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv))
# The bench runs under a wrapper that also counts the snoop flood's waits at the partitions' pins, which the
# sign-off command's bench may not reach.
BENCH_TOP := tb_pop_pins
BENCH_FILES := $(addprefix tb/,rbp_tb_pkg.sv clock_source.sv link_model.sv mesh_model.sv ring_controller.sv tb_rbp_top.sv \
  tb_pop_pins.sv)
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# A run passes when its last BENCH line is BENCH PASS, whatever the simulator prints after it. A failing run listed in signoff/pending is reported but does not stop make.
define bench_verdicts
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(1)/$$test.log; \
	  verdict=$$(grep '^BENCH ' $$log 2>/dev/null | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf '%-14s pass %s\n' $$test "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  elif grep -q "^rbp_top:bench:run/test=$$test\b" signoff/pending 2>/dev/null; then \
	    printf '%-14s open %s\n' $$test "$$(grep -m1 -e 'ERROR' -e 'BENCH FAIL' $$log)"; \
	  else \
	    printf '%-14s FAIL %s\n' $$test "$$(grep -m1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_JOBS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m8 -E '%Error|error:|Killed|No space left' $(BENCH_DIR)/build.log; false; }

bench: $(BENCH_DIR)/obj/bench
	printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(BENCH_DIR)/obj/bench +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+$(BENCH_START) +test={} +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/{}.log 2>&1 || true'
	$(call bench_verdicts,$(BENCH_DIR))

# The four-state runs take their command from the tools' make include.
$(BENCH_DIR)/bench.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-four-state: $(BENCH_DIR)/bench.f
	@test -n '$(value four_state_run)' || { echo "tools/tools.mk defines no four_state_run, so the four-state runs cannot start"; false; }
	mkdir -p $(BENCH_DIR)/four_state
	printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(call four_state_run,$(BENCH_DIR)/bench.f,tb_rbp_top,$(BENCH_SEED),+test={} +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/four_state/{}.log 2>&1 || true'
	$(call bench_verdicts,$(BENCH_DIR)/four_state)

# the snoop flood run alone
.PHONY: flood
flood:
	$(MAKE) --no-print-directory BENCH_TESTS=snoop_flood bench

# The workload at Verilator seeds 1 to 48, each held to the bar of 511.5 Gb/s
SEEDS := $(shell seq 1 48)
SEEDS_DIR = $(BENCH_DIR)/seeds
SEEDS_JOBS := 4

.PHONY: seeds
seeds: $(BENCH_DIR)/obj/bench
	mkdir -p $(SEEDS_DIR)
	printf '%s\n' $(SEEDS) | xargs -P $(SEEDS_JOBS) -I{} sh -c \
	  '$(BENCH_DIR)/obj/bench +verilator+seed+{} +verilator+rand+reset+$(BENCH_START) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(SEEDS_DIR)/{}.log 2>&1 || true'
	@for seed in $(SEEDS); do \
	  log=$(SEEDS_DIR)/$$seed.log; \
	  verdict=$$(grep '^BENCH ' $$log | tail -1); \
	  echo "$$seed $$(sed -n 's/^FIGURE rx_gbps //p' $$log | tail -1) $${verdict:-none}"; \
	done | tee $(SEEDS_DIR)/figures.txt | awk ' \
	  { print; if ($$2 ~ /^[0-9.]+$$/) { sum += $$2; n++; if (n == 1 || $$2 < low) { low = $$2; at = $$1 } } \
	    if ($$2 !~ /^[0-9.]+$$/ || $$3 != "BENCH" || $$4 != "PASS") bad++ } \
	  END { if (n > 0) printf "lowest %.2f Gb/s at seed %s, mean %.2f Gb/s over %d seeds\n", low, at, sum / n, n; \
	        if (bad > 0 || n == 0 || low < 511.5) { printf "FAIL: %d of 48 runs failed or gave no figure, bar 511.5 Gb/s\n", bad; exit 1 } }'

# The pop scheduler's unit test under a snoop flood
.PHONY: unit-pop-flood
unit-pop-flood:
	$(MAKE) --no-print-directory -f tests/unit/pop_flood/Makefile BUILD=$(abspath $(BUILD))/pop_flood/unit

.PHONY: bench bench-four-state
