# Functional ECO, routing: the touched nets routed again, the rest of the wiring kept

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_START).sdc
source $::env(ECO_LISTS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
global_route -start_incremental

set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco route: $rerouted nets routed again"

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
