# Constraints again with the tree built, then timing repair at both corners

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The chains are held for hold repair too, so scan_en is left free in the flow.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  source $::env(FLOW_DIR)/sram_clock_advance.tcl
}
repair_timing_helper
detailed_placement
check_placement -verbose
