# Repair on the routed design before the fill: constraints with the tree built, as after the tree

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Inputs held for shift mode, as after the tree (flow/hooks/post_cts.tcl): the stricter hold stays in force
# through the routed repair, which otherwise left a ring input 1.1 ps short at the fast corner.
if {[info exists ::env(SHIFT_HOLD_INPUTS)]} {
  set shift_inputs [get_ports $::env(SHIFT_HOLD_INPUTS)]
  if {$::env(SHIFT_HOLD_REFERENCE) == "mean"} {
    set_input_delay {*}[at_mean_arrival $::env(SHIFT_HOLD_CLOCK)] -min 0.0 $shift_inputs
  } else {
    set_input_delay -clock $::env(SHIFT_HOLD_CLOCK) -min 0.0 $shift_inputs
  }
}

# Slew, capacitance, hold and setup on extracted wires, with the changes routed, by the tools' own script
if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
  source $::env(HOLD_REPAIR_TCL)
}
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}
