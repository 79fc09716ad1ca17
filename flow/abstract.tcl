# Partition views: the abstract LEF, and the timing model of the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The views leave out the input driver, which the top supplies itself.
set ::timing_views 1

# Once the tree is built the views carry its latency: in the clock-to-output arcs and as the insertion delay
# of each clock pin, which the top's tree balances against.
if {$::env(ABSTRACT_STAGE) != "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The finished layout carries its extracted wires; earlier stages are estimated.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
