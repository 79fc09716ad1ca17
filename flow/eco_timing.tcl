# Worst setup and hold slack of one layout and mode at the slow and fast corners, from its own extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

set channel [open $::env(TIMING_OUT) w]
foreach corner {slow fast} {
  puts $channel "$::env(TIMING_LABEL) $::env(TIMING_MODE) $corner setup [format %.1f [worst_slack -corner $corner -max]]"
  puts $channel "$::env(TIMING_LABEL) $::env(TIMING_MODE) $corner hold [format %.1f [worst_slack -corner $corner -min]]"
}
close $channel
if {[info exists ::env(TIMING_PATHS)]} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(TIMING_PATHS)
  report_checks -path_delay max -corner slow -fields {fanout cap slew} >> $::env(TIMING_PATHS)
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $::env(TIMING_PATHS)
}
