# A functional ECO of the top: patched sources, their bench and unit test, and the own checks of its layout.
# ECO_RTL_PATCH (and ECO_TESTS_PATCH, if the tests change) name the ECO's patches on make's command line.

ECO_SOURCES = $(BUILD)/$(ECO)
ECO_RTL_PATCH ?=
ECO_TESTS_PATCH ?=
ECO_JOBS := 4

# The patches apply to copies of rtl/, tb/ and tests/, so the release's own files never change.
ECO_ORIGINALS := $(sort $(shell find rtl tb tests -type f -not -path '*/__pycache__/*'))

$(ECO_SOURCES)/stamps/sources: FORCE
	@$(call stamp,$(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(ECO_ORIGINALS),)

$(ECO_SOURCES)/sources.done: $(ECO_SOURCES)/stamps/sources
	@test -n '$(ECO_RTL_PATCH)' || { echo "FAIL: no ECO patch: give ECO_RTL_PATCH=FILE"; false; }
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests
	cp -r rtl tb tests $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 -s -F 0 --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(if $(ECO_TESTS_PATCH),patch -d $(ECO_SOURCES) -p1 -s -F 0 --forward --no-backup-if-mismatch < $(ECO_TESTS_PATCH))
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/sources.done

# The patched files are listed only once they exist, so the recipes below expand these after eco-sources.
ECO_RTL = $(ECO_SOURCES)/rtl/rbp_pkg.sv $(sort $(wildcard $(ECO_SOURCES)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SOURCES)/rtl/port/*.sv)) $(sort $(wildcard $(ECO_SOURCES)/rtl/top/*.sv))
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCES)/tb/,rbp_tb_pkg.sv clock_source.sv link_model.sv mesh_model.sv ring_controller.sv \
  tb_rbp_top.sv tb_pop_pins.sv)

ECO_BENCH_DIR = $(ECO_SOURCES)/bench
ECO_BENCH_TESTS = $(BENCH_TESTS)
eco_bench = $(MAKE) --no-print-directory BENCH_DIR=$(ECO_BENCH_DIR) BENCH_JOBS=$(ECO_JOBS) BENCH_TOP=tb_pop_pins \
  BENCH_RTL='$(ECO_RTL)' BENCH_FILES='$(ECO_BENCH_FILES)'

.PHONY: eco-bench eco-flood eco-unit eco-seeds
eco-bench: eco-sources
	$(eco_bench) BENCH_TESTS='$(ECO_BENCH_TESTS)' bench

eco-flood: eco-sources
	$(eco_bench) BENCH_TESTS=snoop_flood bench

eco-unit: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tests/unit/pop_flood/Makefile BUILD=$(abspath $(ECO_SOURCES))/pop_flood

# The workload at Verilator seeds 1 to 48, each held to the bar of 511.5 Gb/s
ECO_SEEDS := $(shell seq 1 48)
ECO_SEEDS_DIR = $(ECO_BENCH_DIR)/seeds

eco-seeds: eco-sources
	$(eco_bench) $(ECO_BENCH_DIR)/obj/bench
	mkdir -p $(ECO_SEEDS_DIR)
	printf '%s\n' $(ECO_SEEDS) | xargs -P $(ECO_JOBS) -I{} sh -c \
	  '$(ECO_BENCH_DIR)/obj/bench +verilator+seed+{} +verilator+rand+reset+$(BENCH_START) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(ECO_SEEDS_DIR)/{}.log 2>&1 || true'
	@for seed in $(ECO_SEEDS); do \
	  log=$(ECO_SEEDS_DIR)/$$seed.log; \
	  verdict=$$(grep '^BENCH ' $$log | tail -1); \
	  echo "$$seed $$(sed -n 's/^FIGURE rx_gbps //p' $$log | tail -1) $${verdict:-none}"; \
	done | tee $(ECO_SEEDS_DIR)/figures.txt | awk ' \
	  { print; if ($$2 ~ /^[0-9.]+$$/) { sum += $$2; n++; if (n == 1 || $$2 < low) { low = $$2; at = $$1 } } \
	    if ($$2 !~ /^[0-9.]+$$/ || $$3 != "BENCH" || $$4 != "PASS") bad++ } \
	  END { if (n > 0) printf "lowest %.2f Gb/s at seed %s, mean %.2f Gb/s over %d seeds\n", low, at, sum / n, n; \
	        if (bad > 0 || n == 0 || low < 511.5) { printf "FAIL: %d of 48 runs failed or gave no figure, bar 511.5 Gb/s\n", bad; exit 1 } }'

# Own checks of the ECO's layout, with the release's partition around it. The checks' targets take the
# top's files from these variables and write under the ECO's folder.
ECO_TOP_FILES = rbp_top_FINAL_DEF=$(ECO_DIR)/final.def rbp_top_FINAL_NETLIST=$(ECO_DIR)/final.v \
  rbp_top_FINAL_SPEF=$(ECO_DIR)/final.spef rbp_top_FINAL_DB=$(ECO_DIR)/final.odb
eco_checks = $(MAKE) --no-print-directory $(ECO_TOP_FILES) CHECKS_BUILD=$(ECO_SOURCES)/checks

.PHONY: eco-checks eco-checks-top eco-hold-report eco-scan eco-xcheck eco-xcheck-synth eco-xcheck-final
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-checks-top || status=1; \
	$(MAKE) --no-print-directory eco-hold-report || status=1; \
	$(MAKE) --no-print-directory eco-scan || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-xcheck-synth || status=1; \
	$(MAKE) --no-print-directory eco-xcheck-final || status=1; \
	exit $$status

# floorplan and scan, cell shares, link buffers, and flat timing with skew and insertion
eco-checks-top:
	@for input in $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef; do \
	  test -f $$input || { echo "FAIL: missing $$input"; exit 1; }; \
	done
	$(eco_checks) signoff-checks-top

ECO_HOLD_REPORT_RST = $(ECO_SOURCES)/hold_report/hold_report.rst
ECO_HOLD_REPORT_TABLES = $(ECO_SOURCES)/hold_report/tables

eco-hold-report:
	@test -f $(ECO_DIR)/final.odb || { echo "FAIL: missing $(ECO_DIR)/final.odb"; exit 1; }
	mkdir -p $(ECO_HOLD_REPORT_TABLES)
	$(eco_checks) HOLD_REPORT_BUILD=$(ECO_SOURCES)/hold_report HOLD_REPORT_RST=$(ECO_HOLD_REPORT_RST) \
	  HOLD_REPORT_CLOCK_TABLE=$(ECO_HOLD_REPORT_TABLES)/clock_insertion.rst hold-report

# the integration notes' tables from ECO 1's layout
.PHONY: eco-integration-tables
eco-integration-tables:
	$(MAKE) --no-print-directory STAGE=final SCAN_DIR=$(ECO_SOURCES)/scan rbp_top_SCAN_DEF=$(ECO_DIR)/final.def scan-trace-top
	$(PYTHON) flow/integration_tables.py --def $(ECO_DIR)/final.def --chains $(ECO_SOURCES)/scan/final/rbp_top/chains.json \
	  --commit $(LAYOUT_COMMIT) --out doc/tables

eco-scan:
	$(MAKE) --no-print-directory STAGE=final SCAN_DIR=$(ECO_SOURCES)/scan rbp_top_SCAN_DEF=$(ECO_DIR)/final.def scan-sim-top

# the patched RTL, and the ECO's synthesized and final netlists, each from an all-unknown start
eco-xcheck: eco-sources
	$(MAKE) --no-print-directory XCHECK_DIR=$(ECO_SOURCES)/xcheck XCHECK_RTL='$(ECO_RTL)' xcheck

eco-xcheck-synth:
	$(MAKE) --no-print-directory XCHECK_DIR=$(ECO_SOURCES)/xcheck \
	  XCHECK_SYNTH_NETLISTS='$(BUILD)/rbp_port/synth.v $(ECO_DIR)/synth.v' xcheck-synth

eco-xcheck-final:
	$(MAKE) --no-print-directory XCHECK_DIR=$(ECO_SOURCES)/xcheck XCHECK_FINAL_TOP_NETLIST=$(ECO_DIR)/final.v xcheck-final
