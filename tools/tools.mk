# Tools of the flow: synthesis, layout, simulation and equivalence

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of level $(1) into $(2)
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	@echo "synthesis of $(1)"
	@SYNTH_OUT=$(abspath $(2)) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$($(1)_SOURCES)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
	SYNTH_SDC=$(abspath $($(1)_SDC)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBERTY="$(SLOW_STDCELL_LIBERTY)" \
	SYNTH_MACRO_LIBERTY="$($(1)_SLOW_MACRO_LIBERTY)" \
	SYNTH_LEF="$(TECH_LEF) $(STDCELL_LEF) $($(1)_MACRO_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }
endef

# layout runs through the flow scripts with the router as its OpenROAD
LAYOUT_VARIABLES := OPENROAD_EXE=$(LAYOUT) LAYOUT_SETTINGS_TCL=$(CURDIR)/tools/layout_settings.tcl \
  ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl UPPER_LAYER_NETS_TCL=$(CURDIR)/tools/upper_layer_nets.tcl

versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

# equivalence of level $(1) after flow stage $(2)
equivalence = BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) tools/eqcheck.sh $(1) $(2)

# four-state run of file list $(1), top $(2), seed $(3) and plusargs $(4)
four_state_run = $(SIMULATOR) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)

# untimed four-state run of a gate-level file list $(1), top $(2), seed $(3), on two threads
gate_level_run = $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 2 -f $(1) --top $(2) --seed $(3)

# four-state run of file list $(1), top $(2), seed $(3) and plusargs $(4), on two threads
four_state_check = $(SIMULATOR) sim --timescale 1ns/1ps --threads 2 -f $(1) --top $(2) --seed $(3) $(4)
