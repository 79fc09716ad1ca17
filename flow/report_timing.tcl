# Timing of a saved stage at each corner, with placement parasitics, or global-route ones where
# TIMING_PARASITICS is global_routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]
sta::redirect_file_begin $report
foreach corner $::env(CORNERS) {
  puts "== corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
}
report_tns
report_wns
report_worst_slack -max
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "== worst setup paths of $name, slow corner"
  report_checks -path_delay max -corner slow -path_group $name -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -path_group $name -fields {fanout}
}
sta::redirect_file_end
