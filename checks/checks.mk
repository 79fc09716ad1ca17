# Own checks of the finished layouts, run by make signoff after both levels are routed

CHECKS_BUILD = $(BUILD)/checks2
CHECKS_JOBS = 3
CHECKS_PENDING = --pending signoff/pending
CHECKS_TOP_MEASURES = slack,clocks,r10
CHECKS_PORT_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_port_MACRO_LEF)
CHECKS_TOP_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_top_MACRO_LEF) $(BUILD)/rbp_port/views/rbp_port.lef

# Files of each finished level. A functional ECO of the top points the top's at its own layout.
rbp_port_FINAL_DEF = $(BUILD)/rbp_port/final.def
rbp_port_FINAL_NETLIST = $(call results,rbp_port)/6_final.v
rbp_port_FINAL_SPEF = $(call results,rbp_port)/6_final.spef
rbp_port_FINAL_DB = $(call results,rbp_port)/6_final.odb
rbp_top_FINAL_DEF = $(BUILD)/rbp_top/final.def
rbp_top_FINAL_NETLIST = $(call results,rbp_top)/6_final.v
rbp_top_FINAL_SPEF = $(call results,rbp_top)/6_final.spef
rbp_top_FINAL_DB = $(call results,rbp_top)/6_final.odb

# The flow's own netlist of a finished level, or else one written from its final DEF
checks_netlist = $(or $(wildcard $($(1)_FINAL_NETLIST)),$(CHECKS_BUILD)/$(1)/final.v)
checks_write_netlist = [ -f $($(1)_FINAL_NETLIST) ] || \
  NETLIST_LEFS="$(2)" NETLIST_DEF=$($(1)_FINAL_DEF) NETLIST_FILE=$(CHECKS_BUILD)/$(1)/final.v \
  $(LAYOUT) -no_init -no_splash -exit -threads 1 checks/write_netlist.tcl > $(CHECKS_BUILD)/$(1)/netlist.log 2>&1 || \
  { echo "FAIL: no netlist of $(1) from $($(1)_FINAL_DEF) (see $(CHECKS_BUILD)/$(1)/netlist.log)"; false; }

# Every check runs, each result is kept beside its log, and the target fails if any check failed.
checks_run = $(PYTHON) $(1) | tee $(CHECKS_BUILD)/$(2).txt

.PHONY: signoff-checks signoff-checks-port signoff-checks-top
signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory signoff-checks-port || status=1; \
	$(MAKE) --no-print-directory signoff-checks-top || status=1; \
	exit $$status

# partition: floorplan, cells, and its clock trees alone
signoff-checks-port:
	mkdir -p $(CHECKS_BUILD)/rbp_port
	status=0; \
	$(call checks_run,checks/floorplan_scan.py --level rbp_port --def $(BUILD)/rbp_port/final.def \
	  --settings flow/rbp_port.mk $(CHECKS_PENDING),rbp_port/floorplan_scan) || status=1; \
	$(call checks_run,checks/cell_share.py --level rbp_port --def $(BUILD)/rbp_port/final.def \
	  $(CHECKS_PENDING),rbp_port/cell_share) || status=1; \
	$(call checks_write_netlist,rbp_port,$(CHECKS_PORT_LEFS)) || status=1; \
	$(call checks_run,checks/flat_timing.py --sta $(LAYOUT) --top rbp_port --partitions '' --measure clocks \
	  --top-netlist $(call checks_netlist,rbp_port) --top-spef $(call results,rbp_port)/6_final.spef \
	  --sdc 'constraints/rbp_port_{mode}.sdc' --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/rbp_port/timing \
	  $(CHECKS_PENDING),rbp_port/flat_timing) || status=1; \
	exit $$status

# top: floorplan, cells of every level, and timing and clock trees with the four partition copies flat
signoff-checks-top:
	mkdir -p $(CHECKS_BUILD)/rbp_top
	status=0; \
	$(call checks_run,checks/floorplan_scan.py --level rbp_top --def $(rbp_top_FINAL_DEF) \
	  --settings flow/rbp_top.mk --lef $(BUILD)/rbp_port/views/rbp_port.lef $(CHECKS_PENDING),rbp_top/floorplan_scan) || status=1; \
	$(call checks_run,checks/cell_share.py --level rbp_top --def $(rbp_top_FINAL_DEF) \
	  --partition-def $(rbp_port_FINAL_DEF) --lef $(BUILD)/rbp_port/views/rbp_port.lef \
	  $(CHECKS_PENDING),rbp_top/cell_share) || status=1; \
	$(call checks_run,checks/link_buffers.py --top-def $(rbp_top_FINAL_DEF) --partition-def $(rbp_port_FINAL_DEF) \
	  --lef $(BUILD)/rbp_port/views/rbp_port.lef $(CHECKS_PENDING),rbp_top/link_buffers) || status=1; \
	$(call checks_write_netlist,rbp_port,$(CHECKS_PORT_LEFS)) || status=1; \
	$(call checks_write_netlist,rbp_top,$(CHECKS_TOP_LEFS)) || status=1; \
	$(call checks_run,checks/flat_timing.py --sta $(LAYOUT) --top rbp_top --measure $(CHECKS_TOP_MEASURES) \
	  --top-netlist $(call checks_netlist,rbp_top) --top-spef $(rbp_top_FINAL_SPEF) \
	  --port-netlist $(call checks_netlist,rbp_port) --port-spef $(rbp_port_FINAL_SPEF) \
	  --sdc 'constraints/rbp_top_{mode}.sdc' --sdc 'constraints/rbp_top_flat_{mode}.tcl' \
	  --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/rbp_top/timing $(CHECKS_PENDING),rbp_top/flat_timing) || status=1; \
	exit $$status

# A trial of the flat top on its latest unrouted layout, without wires, at the slow corner; no part of sign-off
CHECKS_TRIAL_DEF = $(lastword $(wildcard $(BUILD)/rbp_top/placed.def $(BUILD)/rbp_top/cts.def))

.PHONY: checks-top-trial
checks-top-trial:
	mkdir -p $(CHECKS_BUILD)/rbp_top/trial
	$(call checks_write_netlist,rbp_port,$(CHECKS_PORT_LEFS))
	NETLIST_LEFS="$(CHECKS_TOP_LEFS)" NETLIST_DEF=$(CHECKS_TRIAL_DEF) NETLIST_FILE=$(CHECKS_BUILD)/rbp_top/trial/top.v \
	  $(LAYOUT) -no_init -no_splash -exit -threads 1 checks/write_netlist.tcl > $(CHECKS_BUILD)/rbp_top/trial/netlist.log 2>&1
	$(call checks_run,checks/flat_timing.py --sta $(LAYOUT) --top rbp_top --corners SS --no-parasitics \
	  --top-netlist $(CHECKS_BUILD)/rbp_top/trial/top.v --top-spef none \
	  --port-netlist $(call checks_netlist,rbp_port) --port-spef none \
	  --sdc 'constraints/rbp_top_{mode}.sdc' --sdc 'constraints/rbp_top_flat_{mode}.tcl' \
	  --jobs 2 --out $(CHECKS_BUILD)/rbp_top/trial,rbp_top/trial/flat_timing)

# Hold report of both finished levels, one timer session per level, mode and corner, written into doc/
HOLD_REPORT_BUILD = $(BUILD)/hold_report
HOLD_REPORT_JOBS = 3
HOLD_REPORT_RST = doc/hold_report.rst
HOLD_REPORT_CLOCK_TABLE = doc/tables/clock_insertion.rst

.PHONY: hold-report
hold-report:
	mkdir -p $(HOLD_REPORT_BUILD) $(CHECKS_BUILD)/rbp_port $(CHECKS_BUILD)/rbp_top $(dir $(HOLD_REPORT_CLOCK_TABLE))
	$(call checks_write_netlist,rbp_port,$(CHECKS_PORT_LEFS))
	$(call checks_write_netlist,rbp_top,$(CHECKS_TOP_LEFS))
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/hold_report.py --sta $(LAYOUT) --commit $(LAYOUT_COMMIT) \
	  --port-db $(rbp_port_FINAL_DB) --top-db $(rbp_top_FINAL_DB) \
	  --port-netlist $(call checks_netlist,rbp_port) --port-spef $(rbp_port_FINAL_SPEF) \
	  --top-netlist $(call checks_netlist,rbp_top) --top-spef $(rbp_top_FINAL_SPEF) \
	  --port-sdc 'constraints/rbp_port_{mode}.sdc' \
	  --top-sdc 'constraints/rbp_top_{mode}.sdc' --top-sdc 'constraints/rbp_top_flat_{mode}.tcl' \
	  --jobs $(HOLD_REPORT_JOBS) --out $(HOLD_REPORT_BUILD) \
	  --rst $(HOLD_REPORT_RST) --clock-table $(HOLD_REPORT_CLOCK_TABLE)
