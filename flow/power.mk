# Power recovery on the routed database, between routing and the finish (flow/power_recovery.tcl)

# Floors in ps: the setup slack that the routed level reached, less what may be given away, and the level's
# routed hold margin, or this one where it sets none. Giving away 20 ps of the partition's setup slack saved
# only 0.001 mW more in the sign-off power check, but with none given, rerouting the resized cells cost the
# partition 1.2 ps that the routed repair did not win back, and the stage failed. 5 ps leaves room for that.
POWER_SETUP_GIVE := 5
POWER_HOLD_MARGIN := 12

# cells with slack within this of a floor keep their size
POWER_HOLD_GUARD := 5
POWER_SETUP_GUARD := 20

# Vt swaps: cells with this much slack above the floor, in batches, a batch under the least size dropped
# when it breaks a floor
POWER_SWAP_SLACK := 25
POWER_SWAP_BATCH := 500
POWER_SWAP_LEAST := 8

POWER_VARIABLES := CORNERS="slow fast typical" POWER_SETUP_GIVE=$(POWER_SETUP_GIVE) POWER_HOLD_MARGIN=$(POWER_HOLD_MARGIN) \
  POWER_HOLD_GUARD=$(POWER_HOLD_GUARD) POWER_SETUP_GUARD=$(POWER_SETUP_GUARD) \
  POWER_SWAP_SLACK=$(POWER_SWAP_SLACK) POWER_SWAP_BATCH=$(POWER_SWAP_BATCH) POWER_SWAP_LEAST=$(POWER_SWAP_LEAST)

$(BUILD)/%/stamps/power: FORCE $(BUILD)/%/routed.def
	@$(call stamp,$(call results,$*)/5_route.odb $($*_SDC) flow/power_recovery.tcl flow/power.mk flow/$*.mk flow/common.mk \
	  flow/hooks/pre_fillcell.tcl tools/hold_repair.tcl tools/routed_repair.tcl,$(POWER_VARIABLES) $(LAYOUT_THREADS))

$(BUILD)/%/recovered.def: $(BUILD)/%/stamps/power
	mkdir -p $(BUILD)/$*/reports
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=power_recovery \
	  POWER_INPUT=5_route POWER_STAGE=5_4_power POWER_REPORT=$(abspath $(BUILD))/$*/reports/power_recovery.txt \
	  $(POWER_VARIABLES) > $(BUILD)/$*/power_recovery.log 2>&1 || { tail -30 $(BUILD)/$*/power_recovery.log; false; }
	cp $(call results,$*)/5_route.sdc $(call results,$*)/5_4_power.sdc
	$(call write_def,$(call results,$*)/5_4_power.odb,$@)
	cat $(BUILD)/$*/reports/power_recovery.txt

# The finish takes the recovered database in place of the routed one. The kit has no metal fill rules, so
# the fill step would only copy its input.
finish_recovered = cp $(call results,$(1))/5_4_power.odb $(call results,$(1))/6_1_fill.odb && \
  cp $(call results,$(1))/5_route.sdc $(call results,$(1))/6_1_fill.sdc && \
  $(call orfs,$(1)) do-6_final.sdc do-6_report do-gds

.PHONY: power-port power-top
power-port: $(BUILD)/rbp_port/recovered.def
power-top: $(BUILD)/rbp_top/recovered.def
