# Functional ECO, placement: the new cells legalized into the space that the fill leaves, every other cell held

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_START).sdc
source $::env(ECO_LISTS)

set block [ord::get_db_block]
remove_fillers

set new [dict create]
foreach name $eco_added {
  dict set new $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "eco place: [llength $eco_added] new cells legalized, [llength $held] cells held"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
