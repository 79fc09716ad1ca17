# Hold ECO in shift mode on the routed level, as a stage of its own after routing
#
# Shift mode times hold between trees that functional mode keeps apart, where a scan chain crosses from one to
# the other, and so also the functional crossings between them. The flow repairs hold under the functional
# constraints, and in release 1.4 the partition's u_ingress.ready into the ring's ready synchroniser was left at
# +0.26 ps at the fast corner in shift mode. Here the ends under the margin in shift mode get delay cells on
# the extracted wires. Every other cell stays where it is, and only the nets whose pins changed are routed again.
# With SHIFT_HOLD_ECO_CHECK_ONLY=1 nothing is changed and the stage only fails on ends under the margin.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# the shift constraints alone, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set margin $::env(SHIFT_HOLD_ECO_MARGIN)
define_process_corner -ext_model_index 0 X

# Extracted wires, as the finish reads them: the extraction reaches timing through a SPEF.
proc extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(ECO_STAGE)_$name.spef
  write_spef $spef
  read_spef $spef
}

proc shift_hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [$path endpoint]] [sta::format_time [$path slack] 2]]
  }
  return $ends
}

extracted before
set before [shift_hold_ends $margin]
puts "shift hold eco: [llength $before] ends under $margin ps before: $before"
if {[info exists ::env(SHIFT_HOLD_ECO_CHECK_ONLY)] && $::env(SHIFT_HOLD_ECO_CHECK_ONLY)} {
  if {[llength $before] > 0} {
    error "shift hold eco: [llength $before] ends under $margin ps"
  }
  exit 0
}

if {[llength $before] > 0} {
  # The kit's delay cells, which the platform bars, as after the tree
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
    source $::env(HOLD_REPAIR_TCL)
  }

  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
  }

  remove_fillers
  repair_timing -hold -hold_margin $margin

  # the new cells and the nets on their pins
  set new_cells {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      continue
    }
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "shift hold eco: [llength $new_cells] cells added: [lmap inst $new_cells {list [$inst getName] [[$inst getMaster] getName]}]"

  # Only the new cells move in legalisation.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -start_incremental
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "shift hold eco: [dict size $touched] nets routed again"

  set_propagated_clock [all_clocks]
  set drc_report $::env(REPORTS_DIR)/shift_hold_eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[file exists $drc_report] && [regexp -all {violation type} [read [open $drc_report]]] > 0} {
    error "shift hold eco: routing violations in $drc_report"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extracted after
  set after [shift_hold_ends $margin]
  puts "shift hold eco: [llength $after] ends under $margin ps after: $after"
  if {[llength $after] > 0} {
    error "shift hold eco: [llength $after] ends still under $margin ps"
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_STAGE).sdc
