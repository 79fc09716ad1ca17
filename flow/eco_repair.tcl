# Functional ECO, repair: setup on the extracted wires by Vt swaps and buffers, with only the cells on touched
# nets free, then slew, capacitance, hold and setup again by the flow's routed repair with only new cells and
# cells that changed width free; then antenna check, fill and supply connections. Released cells keep their
# width and place: with sizing allowed as well, the repair moved 122 of them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_START).sdc
source $::env(ECO_LISTS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set free [dict create]
foreach name $eco_added {
  dict set free $name 1
}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getSigType] == "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set free [[$iterm getInst] getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# setup of the new logic on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
repair_timing -setup -sequence vt_swap,buffer -verbose

# Released cells that kept their size go back to their places and are held from now on, so that only
# new and resized cells move.
set new [dict create]
foreach name $eco_added {
  dict set new $name 1
}
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $new $name]} {
    continue
  }
  lassign [dict get $before $name] master x y orient
  set width [[$inst getMaster] getWidth]
  if {$master != [[$inst getMaster] getName] && $width != [[[ord::get_db] findMaster $master] getWidth]} {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  if {[$inst getPlacementStatus] == "PLACED"} {
    if {[$inst getLocation] != [list $x $y] || [$inst getOrient] != $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco repair: $returned cells returned to their places"
detailed_placement
source $::env(FLOW_DIR)/hooks/pre_fillcell.tcl

foreach inst $held {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# cells that the repair added or resized
set repair_added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repair_added $name
  } elseif {[lindex [dict get $before $name] 0] != [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco repair: [llength $repair_added] cells added, $resized resized"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
