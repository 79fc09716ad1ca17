# Breakdown of a finished release's repair area, wires, power and scan hold cells, for the recovery record.
# RECOVERY_BUILD holds the level folders and RECOVERY_SIGNOFF the sign-off runs, and the figures go to RECOVERY_OUT.

RECOVERY_BUILD ?= $(BUILD)
RECOVERY_SIGNOFF ?= $(RECOVERY_BUILD)/signoff
RECOVERY_OUT ?= $(RECOVERY_BUILD)/recovery
RECOVERY_TOP ?= rbp_top_eco1
RECOVERY_SAMPLE ?= 40
RECOVERY_SEED ?= 12

# The ECO's top keeps release 1.1's synthesized names, and the cells that only its own synthesis names are
# the ECO's logic. A top without an ECO takes its own synth.v alone.
RECOVERY_TOP_SYNTH ?= $(RECOVERY_BUILD)/rbp_top/synth.v+$(RECOVERY_BUILD)/$(RECOVERY_TOP)/synth.v
RECOVERY_ARRIVALS ?= $(RECOVERY_BUILD)/eco1/checks/rbp_top/timing/shift_FF.log

recovery_empty :=
recovery_list = $(subst $(recovery_empty) $(recovery_empty),$(recovery_comma),$(strip $(1)))
recovery_comma := ,

RECOVERY_LEFS = $(STDCELL_LEF) $(rbp_top_MACRO_LEF) $(rbp_port_MACRO_LEF) $(RECOVERY_BUILD)/rbp_port/views/rbp_port.lef
RECOVERY_PORT = rbp_port $(RECOVERY_BUILD)/rbp_port/final.def $(RECOVERY_BUILD)/rbp_port/synth.v $(rbp_port_MACROS)
RECOVERY_TOP_LEVEL = rbp_top $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.def $(RECOVERY_TOP_SYNTH) \
  $(call recovery_list,rbp_port $(rbp_top_MACROS))
RECOVERY_CACHE = $(RECOVERY_OUT)/cache

.PHONY: recovery-report recovery-breakdown recovery-unbuffer recovery-power recovery-scan
recovery-report: recovery-breakdown recovery-unbuffer recovery-power recovery-scan
	$(PYTHON) flow/recovery_tables.py --out $(RECOVERY_OUT) > $(RECOVERY_OUT)/tables.txt
	cat $(RECOVERY_OUT)/tables.txt

recovery-breakdown:
	mkdir -p $(RECOVERY_OUT)
	$(PYTHON) flow/repair_breakdown.py --level $(RECOVERY_PORT) --level $(RECOVERY_TOP_LEVEL) --top rbp_top \
	  --spef $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.spef --lef $(RECOVERY_LEFS) \
	  --sample $(RECOVERY_SAMPLE) --seed $(RECOVERY_SEED) --cache $(RECOVERY_CACHE) --out $(RECOVERY_OUT) \
	  > $(RECOVERY_OUT)/breakdown.log

# Each sampled net is timed at the slow corner with and without its repair buffers, the partitions as their views.
recovery-unbuffer: recovery-breakdown
	$(PYTHON) flow/unbuffer_sample.py --sample $(RECOVERY_OUT)/sample_nets.json \
	  --netlist $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.v --spef $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.spef \
	  --sdc $(rbp_top_SDC) --sta $(LAYOUT) \
	  --liberty $(SLOW_STDCELL_LIBERTY) $(rbp_top_SLOW_MACRO_LIBERTY) $(RECOVERY_BUILD)/rbp_port/views/rbp_port_slow.lib \
	  --out $(RECOVERY_OUT)/unbuffer > $(RECOVERY_OUT)/unbuffer.log

recovery-power:
	mkdir -p $(RECOVERY_OUT)
	$(PYTHON) flow/power_groups.py \
	  --level $(RECOVERY_SIGNOFF)/rbp_port $(RECOVERY_BUILD)/rbp_port/final.def $(RECOVERY_BUILD)/rbp_port/synth.v \
	    $(rbp_port_MACROS) signoff/rbp_port.limits.toml - \
	  --level $(RECOVERY_SIGNOFF)/$(RECOVERY_TOP) $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.def $(RECOVERY_TOP_SYNTH) \
	    $(call recovery_list,rbp_port $(rbp_top_MACROS)) signoff/rbp_top.limits.toml $(RECOVERY_SIGNOFF)/rbp_port \
	  --out $(RECOVERY_OUT)/power_groups.json > $(RECOVERY_OUT)/power.log

# The clock arrivals come from the flat fast-corner shift-mode session of the top's own checks. The scan
# waits for the breakdown, which writes the parsed DEF that both read.
recovery-scan: recovery-breakdown
	$(PYTHON) flow/scan_link_hold.py --top-def $(RECOVERY_BUILD)/$(RECOVERY_TOP)/final.def --top-synth $(RECOVERY_TOP_SYNTH) \
	  --port-def $(RECOVERY_BUILD)/rbp_port/final.def --port-synth $(RECOVERY_BUILD)/rbp_port/synth.v \
	  --lef $(RECOVERY_LEFS) --arrivals $(RECOVERY_ARRIVALS) --cache $(RECOVERY_CACHE) --out $(RECOVERY_OUT) \
	  > $(RECOVERY_OUT)/scan.log
