# Masham-RBP: synthesis, layout and checks of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(KIT)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff
PYTHON := python3

# the commit of the layouts, named in the hand-off manifest and the generated reports
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# Core period of the layouts' constraints, in ps (constraints/*_func.sdc): both levels are closed at the 1.25 GHz
# grade and signed off at both grades. The layout flow and the own checks read it from the environment, and each
# sign-off mode and hand-off SDC sets its own grade's period.
CORE_PERIOD_PS := 800
export CORE_PERIOD_PS
# synthesis, which is timed against it, and every layout stage are redone when the period changes
GRADE := period $(CORE_PERIOD_PS)

# threads: one level's layout at a time
SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# libraries
VTS := R L SL
SLOW_STDCELL_LIBERTY := $(foreach vt,$(VTS),\
  $(LIBERTY)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIBERTY)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
STDCELL_LEF := $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops map only to cells with a scan twin; scan flops, clock gates and
# latches come from the RTL and the scan stitch alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*

# partition
rbp_port_SOURCES := rtl/rbp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
rbp_port_SDC := constraints/rbp_port_func.sdc
rbp_port_MACROS := fakeregfile_64x64

# top, with the partition as a black box
rbp_top_SOURCES := rtl/rbp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
rbp_top_SDC := constraints/rbp_top_func.sdc
rbp_top_MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x32
rbp_top_BLACKBOXES := rbp_port
rbp_top_FLOORPLAN_ARGS = --partition-lef $(BUILD)/rbp_port/views/rbp_port.lef

LEVELS := rbp_port rbp_top
$(foreach level,$(LEVELS),\
  $(eval $(level)_SLOW_MACRO_LIBERTY := $(foreach m,$($(level)_MACROS),$(LIBERTY)/$(m).lib))\
  $(eval $(level)_MACRO_LEF := $(foreach m,$($(level)_MACROS),$(KIT)/lef/$(m).lef)))

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/power.mk

# flow scripts of a level, by stage
FLOORPLAN_INPUTS = tools/layout_settings.tcl flow/$*.mk flow/common.mk flow/floorplan.py flow/hooks/$*_footprint.tcl flow/place_macros.tcl flow/edge_registers.tcl flow/link_buffers.tcl flow/pin_buffers.tcl \
  flow/pin_edges.tcl flow/$*_pins.tcl flow/$*_pdn.tcl flow/scan_swap.tcl flow/hooks/post_floorplan.tcl \
  $(wildcard flow/hooks/$*_post_tapcell.tcl)
PLACE_INPUTS = flow/$*.mk flow/common.mk flow/fastroute.tcl flow/pin_buffers.tcl flow/partition_outputs.tcl tools/upper_layer_nets.tcl \
  $(wildcard flow/hooks/$*_pre_global_place.tcl)

# Cells barred in layout, on make's command line since the platform sets the list. Scan flops may be resized:
# barred, as the platform has them, a weak scan flop on a long net got a chain of repair buffers instead.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  FLOW_BUILD=$(abspath $(BUILD))/$(1) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_VARIABLES)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# A stamp holds the sums of a stage's inputs and is rewritten only when they change,
# so a stage is redone when the content of its inputs changes, not their dates.
stamp = mkdir -p $(dir $@) && { echo '$(2)'; sha256sum $(1); } > $@.new && \
  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:

# synthesis
$(BUILD)/%/stamps/synth: FORCE
	@$(call stamp,$($*_SOURCES) $($*_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE) $($*_PARAMETERS) $(GRADE))

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	$(call synthesize,$*,$(BUILD)/$*/synth)
	cp $(BUILD)/$*/synth/netlist.v $@

# floorplan: outline, macros, pins, supply grid and scan flops
$(BUILD)/%/stamps/floorplan: FORCE $(BUILD)/%/synth.v
	@$(call stamp,$(BUILD)/$*/synth.v $($*_SDC) $(FLOORPLAN_INPUTS) $(if $($*_FLOORPLAN_ARGS),$(PARTITION_VIEWS)),$(LAYOUT_DONT_USE) $(GRADE))

$(BUILD)/%/floorplan.def: $(BUILD)/%/stamps/floorplan
	$(PYTHON) flow/floorplan.py $* $(BUILD)/$*/synth.v $(BUILD)/$*/floorplan $($*_FLOORPLAN_ARGS)
	mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth.v $(call results,$*)/1_2_yosys.v
	echo "source $(CURDIR)/$($*_SDC)" > $(call results,$*)/1_2_yosys.sdc
	$(call orfs,$*) do-1_synth do-floorplan
	$(call write_def,$(call results,$*)/2_floorplan.odb,$@)

# The top is redone from its floorplan whenever a partition view changes, its timing models included.
PARTITION_VIEWS = $(addprefix $(BUILD)/rbp_port/views/,rbp_port.lef rbp_port_slow.lib rbp_port_typical.lib rbp_port_fast.lib)
$(BUILD)/rbp_top/stamps/floorplan: $(BUILD)/rbp_port/views/rbp_port.lef

# global placement
$(BUILD)/%/stamps/global_placed: FORCE $(BUILD)/%/floorplan.def
	@$(call stamp,$(call results,$*)/2_floorplan.odb $(PLACE_INPUTS),$(GRADE))

$(BUILD)/%/global_placed.def: $(BUILD)/%/stamps/global_placed
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,$(call results,$*)/3_3_place_gp.odb,$@)

# legal placement after repair, the level's placed design
$(BUILD)/%/stamps/placed: FORCE $(BUILD)/%/global_placed.def
	@$(call stamp,$(call results,$*)/3_3_place_gp.odb flow/$*.mk flow/common.mk flow/report_timing.tcl flow/hooks/post_detail_place.tcl,$(GRADE))

$(BUILD)/%/placed.def: $(BUILD)/%/stamps/placed
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(call results,$*)/3_place.odb,$@)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  TIMING_STAGE=3_place TIMING_REPORT=$(abspath $(BUILD))/$*/reports/place_timing.rpt

# clock tree with the scan chains stitched, routing and the finished layout
CTS_INPUTS = flow/$*.mk flow/common.mk flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/scan_stitch.tcl tools/hold_repair.tcl \
  $($*_CTS_INPUTS) $($*_SDC)
rbp_top_CTS_INPUTS := flow/merge_loop.tcl

$(BUILD)/%/stamps/cts: FORCE $(BUILD)/%/placed.def
	@$(call stamp,$(call results,$*)/3_place.odb $(CTS_INPUTS),$(GRADE))

$(BUILD)/%/cts.def: $(BUILD)/%/stamps/cts
	$(call orfs,$*) do-cts
	$(call write_def,$(call results,$*)/4_cts.odb,$@)

$(BUILD)/%/stamps/route: FORCE $(BUILD)/%/cts.def
	@$(call stamp,$(call results,$*)/4_cts.odb flow/$*.mk flow/common.mk flow/hooks/pre_global_route.tcl flow/hooks/pre_fillcell.tcl tools/hold_repair.tcl tools/routed_repair.tcl $($*_ROUTE_INPUTS),$(GRADE)$(if $($*_ROUTE_INPUTS), shift hold margin $(SHIFT_HOLD_ECO_MARGIN)))

# Hold in shift mode by an ECO on the routed partition (flow/shift_hold_eco.tcl), which takes the place of the
# routed database: make SHIFT_HOLD_ECO=1. It is not in the release flow: it mends the partition's one shift-mode
# end under 10 ps, but the top laid out again on the changed partition views came out with a core_clk insertion
# of 341.2 ps, over the 335 ps target (run record "The 1.25 GHz speed grade", trials K and L).
SHIFT_HOLD_ECO :=
SHIFT_HOLD_ECO_MARGIN := 10
rbp_port_ROUTE_INPUTS := $(if $(SHIFT_HOLD_ECO),flow/shift_hold_eco.tcl constraints/rbp_port_shift.sdc)
shift_hold_eco_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold_eco.tcl RUN_LOG_NAME_STEM=5_4_shift_hold_eco \
	  ECO_INPUT=5_route ECO_STAGE=5_4_shift_hold SHIFT_SDC=$(CURDIR)/constraints/$(1)_shift.sdc \
	  SHIFT_HOLD_ECO_MARGIN=$(SHIFT_HOLD_ECO_MARGIN) $(2) > $(BUILD)/$(1)/shift_hold_eco.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/shift_hold_eco.log; false; }
shift_hold_eco = rm -f $(call results,$(1))/5_4_shift_hold.odb && $(call shift_hold_eco_run,$(1)) && \
	grep '^shift hold eco' $(BUILD)/$(1)/shift_hold_eco.log && \
	cp $(call results,$(1))/5_4_shift_hold.odb $(call results,$(1))/5_route.odb

# The ECO's own check must fail on the routed partition before any repair: make shift-hold-check-bad
.PHONY: shift-hold-check-bad
shift-hold-check-bad:
	! $(call shift_hold_eco_run,rbp_port,SHIFT_HOLD_ECO_CHECK_ONLY=1)
	grep -m1 'ends under $(SHIFT_HOLD_ECO_MARGIN) ps' $(BUILD)/rbp_port/shift_hold_eco.log
	@echo "shift-hold-check-bad: the check failed on the routed partition"

$(BUILD)/%/routed.def: $(BUILD)/%/stamps/route
	$(call orfs,$*) do-route
	$(if $($*_ROUTE_INPUTS),$(call shift_hold_eco,$*))
	$(call write_def,$(call results,$*)/5_route.odb,$@)

$(BUILD)/%/final.def: $(BUILD)/%/routed.def
	$(call orfs,$*) do-finish do-gds
	cp $(call results,$*)/6_final.def $@
	cp $(call results,$*)/6_final.gds $(BUILD)/$*/final.gds

# Timing views and abstract LEF of level $(1) from stage $(2) into folder $(3), each corner in a session of its own
VIEW_CORNERS := slow typical fast
write_views = mkdir -p $(3) && for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_STAGE=$(2) VIEWS_DIR=$(abspath $(3)) CORNERS=$$corner > /dev/null; \
	done

# Partition views for the top: from the placed partition while the top is placed, from the finished one for sign-off.
VIEW_STAGE := 3_place
VIEW_DEF_3_place := placed.def
VIEW_DEF_6_final := final.def

$(BUILD)/rbp_port/stamps/views: FORCE $(BUILD)/rbp_port/$(VIEW_DEF_$(VIEW_STAGE))
	@$(call stamp,$(call results,rbp_port)/$(VIEW_STAGE).odb flow/abstract.tcl $(rbp_port_SDC),$(VIEW_STAGE) $(GRADE))

$(BUILD)/rbp_port/views/rbp_port.lef: $(BUILD)/rbp_port/stamps/views
	$(call write_views,rbp_port,$(VIEW_STAGE),$(dir $@))

# Hand-off views of a finished level: layout, abstract, timing models, netlist, parasitics and both modes'
# constraints written out resolved. The kit's extraction rules hold one corner, so one SPEF serves all three.
HANDOFF_DIR = $(BUILD)/handoff/$(1)
define handoff
	rm -rf $(call HANDOFF_DIR,$(1))
	mkdir -p $(call HANDOFF_DIR,$(1))
	cp $(BUILD)/$(1)/final.gds $(call HANDOFF_DIR,$(1))/$(1).gds
	cp $(call results,$(1))/6_final.v $(call HANDOFF_DIR,$(1))/$(1).v
	cp $(call results,$(1))/6_final.spef $(call HANDOFF_DIR,$(1))/$(1).spef
	cp $(BUILD)/$(1)/views/$(1).lef $(addprefix $(BUILD)/$(1)/views/$(1)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(call HANDOFF_DIR,$(1))/
	for grade in 1125:888.8 1250:800; do for mode in func shift; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$${grade%%:*} CORNERS=slow \
	    CORE_PERIOD_PS=$${grade#*:} HANDOFF_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc \
	    HANDOFF_OUT=$(abspath $(call HANDOFF_DIR,$(1)))/$(1)_$${mode}_$${grade%%:*}.sdc > /dev/null; \
	done; done
endef

# make handoff finishes both levels first; make handoff-views collects the finished layouts as they stand,
# with the top's own views written anew. The partition's views must come from its finished layout.
.PHONY: handoff handoff-views
handoff: $(BUILD)/rbp_port/final.def $(BUILD)/rbp_port/views/rbp_port.lef $(BUILD)/rbp_top/final.def
	$(MAKE) handoff-views

handoff-views:
	@head -1 $(BUILD)/rbp_port/stamps/views | grep -qx '6_final $(GRADE)' || \
	  { echo "FAIL: the partition's views are not from its finished layout; run make VIEW_STAGE=6_final handoff"; false; }
	$(call write_views,rbp_top,6_final,$(BUILD)/rbp_top/views)
	$(call handoff,rbp_port)
	$(call handoff,rbp_top)
	$(PYTHON) flow/handoff_manifest.py $(BUILD)/handoff --commit $(LAYOUT_COMMIT)

# Tables of the integration notes from the finished top: outline, pins by edge, supply straps and scan chains
.PHONY: integration-tables
integration-tables:
	$(MAKE) STAGE=final scan-trace-top
	$(PYTHON) flow/integration_tables.py --def $(BUILD)/rbp_top/final.def --chains $(SCAN_DIR)/final/rbp_top/chains.json \
	  --commit $(LAYOUT_COMMIT) --out doc/tables

# Pictures: drawn fine enough that the cells show, then scaled down and reduced to a few colours
PICTURE_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(foreach m,$(rbp_port_MACROS) $(rbp_top_MACROS),$(KIT)/lef/$(m).lef)
doc/images/rbp_top_placed.png: PICTURE_LEFS += $(BUILD)/rbp_port/views/rbp_port.lef
doc/images/rbp_port_placed.png: PICTURE_RESOLUTION := 0.08
doc/images/rbp_top_placed.png: PICTURE_RESOLUTION := 0.2
doc/images/rbp_port_placed.png: PICTURE_SCALE := 70%
doc/images/rbp_top_placed.png: PICTURE_SCALE := 45%

doc/images/rbp_top_routed.png: PICTURE_LEFS += $(BUILD)/rbp_port/views/rbp_port.lef
doc/images/rbp_port_routed.png: PICTURE_RESOLUTION := 0.08
doc/images/rbp_top_routed.png: PICTURE_RESOLUTION := 0.2
doc/images/rbp_port_routed.png: PICTURE_SCALE := 70%
doc/images/rbp_top_routed.png: PICTURE_SCALE := 45%

doc/images/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $(BUILD))/$*/picture_routed.png \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1
	convert $(BUILD)/$*/picture_routed.png -resize $(PICTURE_SCALE) -colors 32 $@

doc/images/%_placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $(BUILD))/$*/picture.png \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	convert $(BUILD)/$*/picture.png -resize $(PICTURE_SCALE) -colors 32 $@

# Global route alone, where a change is judged before detailed routing, with its timing at each corner
global_route = $(call orfs,$(1)) do-5_1_grt && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=grt_timing \
    TIMING_STAGE=5_1_grt TIMING_PARASITICS=global_routing TIMING_REPORT=$(abspath $(BUILD))/$(1)/reports/grt_timing.rpt
# Setup slack by path class at a saved stage (CLASS_STAGE, CLASS_PARASITICS), for the run records
CLASS_STAGE := 5_1_grt
CLASS_PARASITICS := global_routing
timing_classes = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/timing_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
  TIMING_STAGE=$(CLASS_STAGE) TIMING_PARASITICS=$(CLASS_PARASITICS) 2>&1 | grep '^CLASS\|^WINDOW' | tee $(BUILD)/$(1)/reports/classes_$(CLASS_STAGE).txt
.PHONY: timing-classes
timing-classes:
	mkdir -p $(BUILD)/rbp_port/reports $(BUILD)/rbp_top/reports
	$(call timing_classes,rbp_port)
	$(call timing_classes,rbp_top)

.PHONY: global-route-port global-route-top
global-route-port: $(BUILD)/rbp_port/cts.def
	$(call global_route,rbp_port)
global-route-top: $(BUILD)/rbp_top/cts.def
	$(call global_route,rbp_top)

.PHONY: synth floorplan place synth-port floorplan-port place-port synth-top floorplan-top place-top
synth-port: $(BUILD)/rbp_port/synth.v
floorplan-port: $(BUILD)/rbp_port/floorplan.def
place-port: $(BUILD)/rbp_port/placed.def
synth-top: $(BUILD)/rbp_top/synth.v
floorplan-top: $(BUILD)/rbp_top/floorplan.def
place-top: $(BUILD)/rbp_top/placed.def
synth: synth-port synth-top
floorplan: floorplan-port floorplan-top
place: place-port place-top

# CI: the partition through its clock tree, where the scan chains are stitched, held to its constraints in
# both modes
check_placed = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$(3) \
  CHECK_STAGE=$(2) CHECK_MODE=$(3) CHECK_SDC=$(CURDIR)/constraints/$(1)_$(3).sdc $(4)

.PHONY: ci-flow
ci-flow: $(BUILD)/rbp_port/cts.def
	$(call check_placed,rbp_port,4_cts,shift)
	$(call check_placed,rbp_port,4_cts,func,CHECK_OTHER_MODES=shift)

.PHONY: images routed-images
images: doc/images/rbp_port_placed.png doc/images/rbp_top_placed.png
routed-images: doc/images/rbp_port_routed.png doc/images/rbp_top_routed.png

# Staging bank trials: the top synthesized with 1, 2 and 4 banks, counted with four partitions
STAGING_TRIALS := 1 2 4
.PHONY: staging-trials
staging-trials: $(BUILD)/rbp_port/synth.v
	for banks in $(STAGING_TRIALS); do \
	  dir=$(BUILD)/staging_trials/banks$$banks; \
	  mkdir -p $$dir; \
	  sed 's/localparam int STAGING_BANKS = [0-9]*;/localparam int STAGING_BANKS = '$$banks';/' rtl/rbp_pkg.sv \
	    > $$dir/rbp_pkg.sv; \
	  $(MAKE) --no-print-directory BUILD=$$dir \
	    rbp_top_SOURCES="$$dir/rbp_pkg.sv $(filter-out rtl/rbp_pkg.sv,$(rbp_top_SOURCES))" $$dir/rbp_top/synth.v; \
	done
	partition=$$($(PYTHON) flow/floorplan.py rbp_port $(BUILD)/rbp_port/synth.v --count); \
	for banks in $(STAGING_TRIALS); do \
	  top=$$($(PYTHON) flow/floorplan.py rbp_top $(BUILD)/staging_trials/banks$$banks/rbp_top/synth.v --count); \
	  echo "banks $$banks partition $$partition top $$top"; \
	done | tee $(BUILD)/staging_trials/counts.txt

# sign-off: every level to GDS with its hand-off views, the sign-off command on each, the own target checks,
# the hold report and the integration notes' tables, the scan shift simulation of both finished levels and the
# four-state reset check of the RTL and of the synthesized netlists. Each part runs even when one before it fails, and make fails at the end if any did.
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff signoff-layouts
signoff-layouts:
	$(MAKE) $(BUILD)/rbp_port/final.def
	$(MAKE) VIEW_STAGE=6_final $(BUILD)/rbp_port/views/rbp_port.lef
	$(MAKE) VIEW_STAGE=6_final $(BUILD)/rbp_top/final.def
	$(MAKE) VIEW_STAGE=6_final handoff
	$(PYTHON) flow/power_sources.py $(BUILD)/rbp_top/final.def -o signoff/rbp_top.power.toml

# Cells of each finished level by origin: synthesis or the layout step that added them, held to the level's
# target of routed cells
CELL_TARGET_rbp_port := 15000
CELL_TARGET_rbp_top := 62000

.PHONY: cell-growth
cell-growth:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	{ echo "Cells by origin, from the final DEF against the synthesized netlist (flow/cell_growth.py)"; \
	  echo "== rbp_port"; \
	  $(PYTHON) flow/cell_growth.py --synth $(BUILD)/rbp_port/synth.v --def $(BUILD)/rbp_port/final.def --macros $(rbp_port_MACROS) \
	    --max $(CELL_TARGET_rbp_port) --level rbp_port $(CHECKS_PENDING) || status=1; \
	  echo "== rbp_top"; \
	  $(PYTHON) flow/cell_growth.py --synth $(BUILD)/rbp_top/synth.v --def $(BUILD)/rbp_top/final.def \
	    --macros rbp_port $(rbp_top_MACROS) --max $(CELL_TARGET_rbp_top) --level rbp_top $(CHECKS_PENDING) || status=1; \
	} > $(SIGNOFF_OUT)/cell_growth.txt; \
	cat $(SIGNOFF_OUT)/cell_growth.txt; \
	exit $$status

# The sign-off runs of each grade go on beside the own checks, the partition's first, since the top's checks that
# every level's GDS was judged by a run of its own at its grade. The hold report, the integration tables and the hand-off views come
# from the finished layouts. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, after a change
# that moves them.
SIGNOFF_FLAGS :=
SIGNOFF_LEVELS := rbp_port rbp_port_1250 rbp_top rbp_top_1250
signoff_run = if signoff run signoff/$(1).toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo 0; else echo 1; fi > $(SIGNOFF_OUT)/$(1).status

signoff: signoff-layouts
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).status)
	failed=0; \
	{ $(call signoff_run,rbp_port); $(call signoff_run,rbp_top); } & runs=$$!; \
	{ $(call signoff_run,rbp_port_1250); $(call signoff_run,rbp_top_1250); } & runs_1250=$$!; \
	$(MAKE) signoff-checks-port || failed=1; \
	$(MAKE) signoff-checks-top || failed=1; \
	$(MAKE) cell-growth || failed=1; \
	$(MAKE) hold-report || failed=1; \
	$(MAKE) integration-tables || failed=1; \
	$(MAKE) scan-sim-port STAGE=final || failed=1; \
	$(MAKE) scan-sim-top STAGE=final || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) xcheck-synth || failed=1; \
	$(MAKE) xcheck-final || failed=1; \
	$(MAKE) unit-pop-flood || failed=1; \
	$(MAKE) seeds || failed=1; \
	$(MAKE) seeds BENCH_PERIOD_NS=0.8 BENCH_DIR=$(BUILD)/bench_1250 || failed=1; \
	wait $$runs $$runs_1250; \
	cat $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).log); \
	for level in $(SIGNOFF_LEVELS); do [ "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 ] || failed=1; done; \
	exit $$failed

.PHONY: model
model:
	$(MAKE) -C model/protocol check

-include tb/bench.mk
-include tb/scan.mk
-include checks/checks.mk
include eco/eco.mk
include eco/verify.mk
.PHONY: bench

# the partition's netlist with its chains stitched, after the clock tree, against the RTL
.PHONY: equivalence-port
equivalence-port:
	$(call equivalence,rbp_port,4_cts)

# Design files of the 1.25 GHz grade, generated from the 1.125 GHz ones by flow/speed_grade.py
GRADE_DESIGNS := design.json:designs/rbp_top_1250.json designs/rbp_port.json:designs/rbp_port_1250.json
.PHONY: designs check-designs
designs:
	for pair in $(GRADE_DESIGNS); do $(PYTHON) flow/speed_grade.py $${pair%%:*} $${pair#*:} --core-period-ns 0.8; done
check-designs:
	for pair in $(GRADE_DESIGNS); do $(PYTHON) flow/speed_grade.py $${pair%%:*} $${pair#*:} --core-period-ns 0.8 --check; done

# the test command that CI runs
.PHONY: test
test:
	bash .ci/steps.sh

.PHONY: all
all: place images

# figures of the recovery record: cells, repair, wire model, power and scan-link hold of a build
include flow/recovery.mk
