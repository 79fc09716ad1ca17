# Functional ECO on a routed top: the patched RTL synthesized as the top is, and its changed logic patched into
# the routed top database. Its inputs are a patch of rtl/ (ECO_RTL_PATCH, with ECO_TESTS_PATCH for tests/ and
# tb/) and the routed top: ECO_BASE_RESULTS holds its 6_final.odb, .sdc and .v, ECO_BASE_SYNTH its synthesized
# netlist. ECO_CUTS names nets of the patched netlist that take the place of released ones (old=new).
# The README's section on ECOs gives the command line.

ECO ?= eco2
ECO_CUTS ?=
ECO_RTL := $(BUILD)/$(ECO)/rtl
ECO_LEVEL := rbp_top_$(ECO)
ECO_DIR := $(BUILD)/$(ECO_LEVEL)

# synthesis with the top's own script and settings, the patched sources in place of its own
$(ECO_LEVEL)_SOURCES := $(patsubst rtl/%,$(ECO_RTL)/%,$(rbp_top_SOURCES))

$(ECO_DIR)/stamps/synth: FORCE $(BUILD)/$(ECO)/sources.done
	@$(call stamp,$($(ECO_LEVEL)_SOURCES) $(rbp_top_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE) $(rbp_top_PARAMETERS))

$(ECO_DIR)/synth.v: rbp_top_SOURCES = $($(ECO_LEVEL)_SOURCES)
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth
	$(call synthesize,rbp_top,$(ECO_DIR)/synth)
	cp $(ECO_DIR)/synth/netlist.v $@

# ECO stage on the routed top: each step saves a database in the ECO's own flow folder and is redone
# when its inputs change
ECO_BASE_RESULTS ?= $(call results,rbp_top)
ECO_BASE_SYNTH ?= $(BUILD)/rbp_top/synth.v
RELEASE_RESULTS = $(ECO_BASE_RESULTS)
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/rbp_top/base
ECO_PREFIX := $(ECO)_
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rbp_top.mk \
  WORK_HOME=$(abspath $(ECO_DIR))/orfs FLOW_BUILD=$(abspath $(BUILD))/rbp_top NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_VARIABLES)
eco_step = $(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/eco_$(1).tcl RUN_LOG_NAME_STEM=eco_$(1) \
  ECO_INPUT=$(2) ECO_STAGE=$(3) ECO_START=6_eco_0_start ECO_LISTS=$(abspath $(ECO_DIR))/lists.tcl \
  ECO_PATCH_TCL=$(abspath $(ECO_DIR))/patch.tcl ECO_PREFIX=$(ECO_PREFIX) > $(ECO_DIR)/eco_$(1).log 2>&1 || \
  { tail -30 $(ECO_DIR)/eco_$(1).log; false; }

ECO_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(rbp_top_MACRO_LEF) $(BUILD)/rbp_port/views/rbp_port.lef
ECO_LIBERTY := $(filter-out %SEQ_RVT_SS_nldm_220123.lib %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SLOW_STDCELL_LIBERTY))

# Netlist patch from the two synthesized netlists and the routed netlist. Changed cones are copied whole:
# with released nets reused in them by cone or by value, 24 of the new registers differed from the patched
# netlist on patterns that random ones never set, which the sign-off command's equivalence check found.
$(ECO_DIR)/stamps/patch: FORCE $(ECO_DIR)/synth.v
	@$(call stamp,$(ECO_BASE_SYNTH) $(ECO_DIR)/synth.v $(RELEASE_RESULTS)/6_final.v flow/eco_netlist.py,$(ECO_PREFIX) $(ECO_CUTS))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch
	$(PYTHON) flow/eco_netlist.py --old $(ECO_BASE_SYNTH) --new $(ECO_DIR)/synth.v \
	  --layout $(RELEASE_RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --ignore-ports 'scan_out*' \
	  --prefix $(ECO_PREFIX) $(if $(ECO_CUTS),--cut $(ECO_CUTS)) --no-reuse --tcl $@ --summary $(ECO_DIR)/patch.json | tee $(ECO_DIR)/patch.log

# the released database as the start
$(ECO_RESULTS)/6_eco_0_start.odb: $(RELEASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_0_start.sdc
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

# edits, placement of the new cells, routing of the touched nets, repair and fill
$(ECO_DIR)/stamps/edit: FORCE $(ECO_DIR)/patch.tcl $(ECO_RESULTS)/6_eco_0_start.odb
	@$(call stamp,$(ECO_DIR)/patch.tcl $(ECO_RESULTS)/6_eco_0_start.odb flow/eco_edit.tcl,)

$(ECO_RESULTS)/6_eco_1_edit.odb: $(ECO_DIR)/stamps/edit
	$(call eco_step,edit,6_eco_0_start,6_eco_1_edit)

$(ECO_DIR)/stamps/place: FORCE $(ECO_RESULTS)/6_eco_1_edit.odb
	@$(call stamp,$(ECO_RESULTS)/6_eco_1_edit.odb flow/eco_place.tcl,)

$(ECO_RESULTS)/6_eco_2_place.odb: $(ECO_DIR)/stamps/place
	$(call eco_step,place,6_eco_1_edit,6_eco_2_place)

$(ECO_DIR)/stamps/route: FORCE $(ECO_RESULTS)/6_eco_2_place.odb
	@$(call stamp,$(ECO_RESULTS)/6_eco_2_place.odb flow/eco_route.tcl,)

$(ECO_RESULTS)/6_eco_3_route.odb: $(ECO_DIR)/stamps/route
	$(call eco_step,route,6_eco_2_place,6_eco_3_route)

$(ECO_DIR)/stamps/repair: FORCE $(ECO_RESULTS)/6_eco_3_route.odb
	@$(call stamp,$(ECO_RESULTS)/6_eco_3_route.odb flow/eco_repair.tcl flow/hooks/pre_fillcell.tcl tools/routed_repair.tcl tools/hold_repair.tcl flow/rbp_top.mk,)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/stamps/repair
	$(call eco_step,repair,6_eco_3_route,6_1_fill)
	cp $(ECO_RESULTS)/6_eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

.PHONY: eco-synth eco-patch eco-edit eco-place eco-route
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/patch.tcl
eco-edit: $(ECO_RESULTS)/6_eco_1_edit.odb
eco-place: $(ECO_RESULTS)/6_eco_2_place.odb
eco-route: $(ECO_RESULTS)/6_eco_3_route.odb

# final database, DEF, netlist, parasitics and GDS by the flow's own finishing steps
$(ECO_DIR)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(orfs_eco) do-6_final.sdc do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; false; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/final.spef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.def $@

# hand-off views: abstract and timing models, each corner in a session of its own, and both modes' constraints
# The ECO's hand-off folder holds both levels, the release's partition beside the ECO's top, with a manifest.
ECO_HANDOFF_ROOT := $(BUILD)/handoff_$(ECO)
ECO_HANDOFF := $(ECO_HANDOFF_ROOT)/rbp_top
$(ECO_DIR)/views/rbp_top.lef: $(ECO_DIR)/final.def flow/abstract.tcl
	mkdir -p $(dir $@)
	for corner in $(VIEW_CORNERS); do \
	  $(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(abspath $(dir $@)) CORNERS=$$corner > /dev/null; \
	done

# Slack before and after in both modes at the slow and fast corners, from each layout's own extraction
$(ECO_DIR)/timing.txt: $(ECO_DIR)/final.def flow/eco_timing.tcl constraints/rbp_top_func.sdc constraints/rbp_top_shift.sdc
	rm -f $@.new
	for run in before:$(abspath $(RELEASE_RESULTS)) after:$(abspath $(ECO_RESULTS)); do \
	  for mode in func shift; do \
	    $(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=timing_$${run%%:*}_$$mode \
	      TIMING_ODB=$${run#*:}/6_final.odb TIMING_SPEF=$${run#*:}/6_final.spef TIMING_SDC=$(CURDIR)/constraints/rbp_top_$$mode.sdc \
	      TIMING_LABEL=$${run%%:*} TIMING_MODE=$$mode TIMING_OUT=$(abspath $@).part > /dev/null; \
	    cat $@.part >> $@.new; \
	  done; \
	done
	rm -f $@.part
	mv $@.new $@

# Next state of every register of the finished layout against the patched synthesized netlist, on random
# patterns: it caught a scan stitch that had moved a functional inverter, which the layout's checks passed.
$(ECO_DIR)/compare.txt: $(ECO_DIR)/final.def flow/eco_compare.py flow/eco_netlist.py
	$(PYTHON) flow/eco_compare.py --synth $(ECO_DIR)/synth.v --layout $(ECO_DIR)/final.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) > $@.new || { cat $@.new; false; }
	mv $@.new $@

$(ECO_DIR)/eco_report.txt: $(ECO_DIR)/timing.txt $(ECO_DIR)/views/rbp_top.lef $(ECO_DIR)/compare.txt flow/eco_report.py
	$(PYTHON) flow/eco_report.py --before $(RELEASE_RESULTS)/6_final.def --after $(ECO_DIR)/final.def \
	  --patch $(ECO_DIR)/patch.json --lists $(ECO_DIR)/lists.tcl --timing $(ECO_DIR)/timing.txt \
	  --equivalence $(ECO_DIR)/equivalence.txt \
	  --repair-log $(ECO_DIR)/eco_repair.log --route-log $(ECO_DIR)/eco_route.log -o $@
	cat $@

.PHONY: eco-layout eco-handoff
eco-layout: $(ECO_DIR)/eco_report.txt

eco-handoff: $(ECO_DIR)/views/rbp_top.lef flow/handoff_sdc.tcl
	rm -rf $(ECO_HANDOFF_ROOT)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DIR)/final.gds $(ECO_HANDOFF)/rbp_top.gds
	cp $(ECO_DIR)/final.v $(ECO_HANDOFF)/rbp_top.v
	cp $(ECO_DIR)/final.spef $(ECO_HANDOFF)/rbp_top.spef
	cp $(ECO_DIR)/views/rbp_top.lef $(addprefix $(ECO_DIR)/views/rbp_top_,$(addsuffix .lib,$(VIEW_CORNERS))) $(ECO_HANDOFF)/
	for mode in func shift; do \
	  $(orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode CORNERS=slow \
	    HANDOFF_SDC=$(CURDIR)/constraints/rbp_top_$$mode.sdc HANDOFF_OUT=$(abspath $(ECO_HANDOFF))/rbp_top_$$mode.sdc > /dev/null; \
	done
	cp -r $(call HANDOFF_DIR,rbp_port) $(ECO_HANDOFF_ROOT)/rbp_port
	$(PYTHON) flow/handoff_manifest.py $(ECO_HANDOFF_ROOT) --commit $(LAYOUT_COMMIT)

# The finished ECO layout against the patched RTL, by the release's equivalence script on a staged copy
ECO_EQUIVALENCE := $(ECO_DIR)/equivalence
$(ECO_DIR)/equivalence.txt: $(ECO_DIR)/final.def
	rm -rf $(ECO_EQUIVALENCE)
	mkdir -p $(ECO_EQUIVALENCE)/rbp_top/orfs/results/asap7/rbp_top/base
	cp -a $(ECO_DIR)/synth $(ECO_EQUIVALENCE)/rbp_top/synth
	cp $(ECO_DIR)/final.odb $(ECO_EQUIVALENCE)/rbp_top/orfs/results/asap7/rbp_top/base/6_final.odb
	BUILD=$(ECO_EQUIVALENCE) FLOW_HOME=$(FLOW_HOME) tools/eqcheck.sh rbp_top 6_final > $@.new
	mv $@.new $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/equivalence.txt
