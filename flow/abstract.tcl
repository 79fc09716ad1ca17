# Partition views: abstract LEF and one timing model per corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_STAGE).odb $::env(ABSTRACT_STAGE).sdc
estimate_parasitics -placement

set views $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
foreach corner $::env(CORNERS) {
  write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
}
