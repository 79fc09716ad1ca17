# Constraints again with the tree built, the scan chains, then timing repair at both corners

# Clocks that reach a single pin close to their port keep no tree.
if {[info exists ::env(UNBUFFERED_CLOCKS)]} {
  foreach clock_port $::env(UNBUFFERED_CLOCKS) {
    set tree_buffers {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_port]] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend tree_buffers $cell
      }
    }
    if {[llength $tree_buffers] > 0} {
      remove_buffers $tree_buffers
    }
  }
}

# Clock roots beside their pins: the link's clock meets its first buffer within the distance that the top's
# link buffer check allows, where the tree builder put it at the centre of its registers (36.8 um in).
if {[info exists ::env(PIN_CLOCK_BUFFERS)]} {
  source $::env(FLOW_DIR)/pin_buffers.tcl
  set pairs {}
  foreach name $::env(PIN_CLOCK_BUFFERS) {
    set bterm [[ord::get_db_block] findBTerm $name]
    lappend pairs [list [port_buffer $bterm] $bterm]
  }
  puts "clock root buffers: [llength $pairs] at most [place_beside_pins $pairs] um from their pins"
}

# Long clock nets on the top layers: the trunk from the south pin to the north bank reached the latest registers
# at 352 ps against the 350 ps limit with its wires on M4 and M5, where M6 and M7 have about 60% of their
# resistance.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && [info exists ::env(UPPER_LAYER_NETS_TCL)]} {
  set upper_layer_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK" || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [ord::microns_to_dbu 1.0]}]
    if {$span > $::env(CLOCK_TRUNK_SPAN)} {
      lappend upper_layer_nets [$net getName]
    }
  }
  set upper_layers $::env(CLOCK_TRUNK_LAYERS)
  source $::env(UPPER_LAYER_NETS_TCL)
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The chains are held for hold repair too, so scan_en is left free in the flow. test_mode is left free too, so
# that repair gives its net (the clock gates' test enables and the reset bypass muxes) the edges that sign-off
# asks of every net: held constant, it was skipped and reached 367 ps at the slow corner.
unset_case_analysis [get_ports {scan_en test_mode}]

# Scan chains in order of the tree's arrival, ahead of repair
source [file join [file dirname [file dirname [info script]]] scan_stitch.tcl]

# Hold repair may use the kit's delay cells, which the platform bars; each gives several times the delay
# of a BUFx2 for its area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
  source $::env(HOLD_REPAIR_TCL)
}

estimate_parasitics -placement
if {[info exists ::env(MERGE_LOOP_REGISTERS)]} {
  source $::env(FLOW_DIR)/merge_loop.tcl
}
repair_timing_helper

# Inputs held for shift mode
# In shift the tester may change an input at the clock's edge itself, with no hold budget (at the pin for the
# links, at the mean arrival for the ring), where functional mode gives it one. Their hold is repaired for that
# case under the functional clock, which has the same tree and hold uncertainty, and the constraints are read
# again after.
if {[info exists ::env(SHIFT_HOLD_INPUTS)]} {
  set shift_inputs [get_ports $::env(SHIFT_HOLD_INPUTS)]
  if {$::env(SHIFT_HOLD_REFERENCE) == "mean"} {
    set_input_delay {*}[at_mean_arrival $::env(SHIFT_HOLD_CLOCK)] -min 0.0 $shift_inputs
  } else {
    set_input_delay -clock $::env(SHIFT_HOLD_CLOCK) -min 0.0 $shift_inputs
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
}

detailed_placement
check_placement -verbose
