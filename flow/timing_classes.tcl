# Setup slack of a saved stage by path class, at the slow corner, and the clock window of the port registers
# TIMING_STAGE names the stage; parasitics come from placement, global routes or the stage's SPEF
# (TIMING_PARASITICS = placement, global_routing or spef).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} {
  set parasitics $::env(TIMING_PARASITICS)
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef { read_spef $::env(RESULTS_DIR)/6_final.spef }
  default { error "unknown TIMING_PARASITICS $parasitics" }
}

# Classes by query: each is a list of report_checks arguments
set design $::env(DESIGN_NAME)
set classes [dict create]
if {$design eq "rbp_top"} {
  set srams [get_cells -filter "ref_name =~ fakeram*"]
  set partitions [get_cells -filter "ref_name == rbp_port"]
  dict set classes sram_outputs [list -from $srams]
  dict set classes sram_inputs [list -to $srams]
  set sram_gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_clock_gate.u_cell]
  if {[llength $sram_gates]} {
    dict set classes sram_gate_enables [list -to [get_pins -of_objects $sram_gates -filter "name == ENA"]]
  }
  dict set classes partition_lines [list -through [get_pins -of_objects $partitions -filter "name =~ line_*"]]
  dict set classes partition_requests [list -through [get_pins -of_objects $partitions -filter "name =~ alloc_req_* || name =~ sched_*"]]
  dict set classes partition_inputs [list -to $partitions]
  dict set classes merge_loop [list -from [get_cells $::env(MERGE_LOOP_REGISTERS)] -to [get_cells $::env(MERGE_LOOP_ENDS)]]
  dict set classes allocator [list -to [get_cells u_allocator.*]]
  dict set classes pop_scheduler [list -to [get_cells u_scheduler.*]]
  dict set classes east_outputs [list -to [get_ports mesh_* -filter "direction == output"]]
  dict set classes east_inputs [list -from [get_ports mesh_* -filter "direction == input"]]
  set port_inputs [get_ports mesh_* -filter "direction == input"]
  set port_outputs [get_ports mesh_* -filter "direction == output"]
} else {
  set regfiles [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
  dict set classes regfile_outputs [list -from $regfiles]
  dict set classes regfile_inputs [list -to $regfiles]
  dict set classes east_inputs [list -from [get_ports {alloc_enable alloc_rsp_* sched_pop}]]
  dict set classes east_outputs [list -to [get_ports {alloc_req_* sched_avail sched_header line_*}]]
  dict set classes link [list -from [get_ports rx_flit_*]]
  set port_inputs [get_ports {alloc_enable alloc_rsp_* sched_pop}]
  set port_outputs [get_ports {alloc_req_* sched_avail sched_header line_*}]
}
dict set classes core_clk_all [list -to [all_registers -clock core_clk -data_pins]]

# Per class: failing ends, their total, the worst slack and the ends within 25 ps
foreach name [dict keys $classes] {
  set ends [find_timing_paths -path_delay max -corner slow {*}[dict get $classes $name] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 25 -sort_by_slack]
  set failing 0
  set total 0.0
  set near 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    incr near
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set worst_ends [find_timing_paths -path_delay max -corner slow {*}[dict get $classes $name] \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst none
  set worst_pin none
  if {[llength $worst_ends]} {
    set first [lindex $worst_ends 0]
    set worst [format %.1f [expr {[$first slack] * 1e12}]]
    set worst_pin [get_full_name [$first pin]]
  }
  puts [format "CLASS %-20s worst %8s ps  failing %5d  tns %9.1f ps  within_25ps %5d  at %s" \
    $name $worst $failing $total $near $worst_pin]
}

# Clock arrival of the registers on the east-edge port paths against the mean over core_clk's registers
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set mean [expr {$count ? $sum / $count : 0.0}]

set port_registers [concat \
  [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]]
set spread 0.0
set spread_pin none
foreach cell $port_registers {
  foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    if {abs($arrival - $mean) > $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set spread_pin [get_full_name $pin]
    }
  }
}
puts [format "WINDOW port registers %d, mean core_clk arrival %.1f ps over %d registers, farthest %.1f ps at %s" \
  [llength $port_registers] $mean $count $spread $spread_pin]
