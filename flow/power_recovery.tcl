# Power recovery on the routed design: downsizing with the changed nets routed again, then Vt swaps by slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_INPUT).odb $::env(POWER_INPUT).sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# constraints of the routed repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
if {[info exists ::env(SHIFT_HOLD_INPUTS)]} {
  set shift_inputs [get_ports $::env(SHIFT_HOLD_INPUTS)]
  if {$::env(SHIFT_HOLD_REFERENCE) == "mean"} {
    set_input_delay {*}[at_mean_arrival $::env(SHIFT_HOLD_CLOCK)] -min 0.0 $shift_inputs
  } else {
    set_input_delay -clock $::env(SHIFT_HOLD_CLOCK) -min 0.0 $shift_inputs
  }
}

# The timer sees extracted wires only through a SPEF, so every extraction is written and read back.
define_process_corner -ext_model_index 0 X
set spef_file $::env(RESULTS_DIR)/$::env(POWER_STAGE).spef
proc read_extracted_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}

set report [open $::env(POWER_REPORT) w]
proc record {label} {
  set setup [worst_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  set line "$label setup_slow [format %.1f $setup] hold_fast [format %.1f $hold]"
  foreach corner {typical slow} {
    sta::redirect_string_begin
    report_power -corner $corner -digits 4
    set text [sta::redirect_string_end]
    regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total
    append line " ${corner}_total_mw [format %.4f [expr {$total * 1e3}]] ${corner}_leakage_mw [format %.4f [expr {$leakage * 1e3}]]"
  }
  puts $::report $line
  flush $::report
  puts "power recovery: $line"
  return [list $setup $hold]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
read_extracted_wires
set start_masters [cell_masters]
lassign [record before] start_setup start_hold

# Floors: the setup slack that the flow reached, less what may be given, and the hold margin of the flow
# or the hold slack that it reached, where that is lower
set setup_floor [expr {$start_setup - $::env(POWER_SETUP_GIVE)}]
set hold_margin $::env(POWER_HOLD_MARGIN)
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
set hold_floor [expr {min($start_hold, $hold_margin)}]
puts $report [format "floors setup %.1f hold %.1f" $setup_floor $hold_floor]

# Slack is judged to a tenth of a ps, as reported: resizing moved the partition's worst hold end by 0.01 ps.
proc meets {slack floor} {
  expr {round($slack * 10) >= round($floor * 10)}
}

proc require_floors {label} {
  lassign [record $label] setup hold
  if {![meets $setup $::setup_floor] || ![meets $hold $::hold_floor]} {
    puts $::report "FAIL: floors broken $label"
    close $::report
    error "power recovery: floors broken $label"
  }
}

# Downsizing on spare slack; only the resized cells may move
global_route -start_incremental
set resize_masters [cell_masters]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Registers and other clock loads keep their size, and so do cells within a guard of either floor, since the
# repair does not look at hold. Resized registers moved the tree's mean arrival, to which the partition's
# input delays are referred, and took its worst hold end 0.3 ps under its floor.
set guarded {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal] && [$net getSigType] == "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend guarded $inst
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {($hold != "" && $hold < $hold_floor + $::env(POWER_HOLD_GUARD))
        || ($setup != "" && $setup < $setup_floor + $::env(POWER_SETUP_GUARD))} {
      lappend guarded $inst
      break
    }
  }
}
foreach inst $guarded {
  $inst setDoNotTouch 1
}
puts $report "cells kept from downsizing: [llength $guarded]"

# The repair reads slack a little worse than the extraction, so it is aimed 1 ps under the floor, which the
# check on the routed wires below still holds. Aimed at the floor itself, it took the top's three worst ends
# as misses. At the top it takes every resize back in any case, since they cost its worst end over 1 ps.
repair_timing -recover_power 100 -setup_margin [expr {$setup_floor - 1.0}] -verbose

foreach inst $guarded {
  $inst setDoNotTouch 0
}

set held {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $resize_masters $name]}]
  if {!$changed} {
    set before [[ord::get_db] findMaster [dict get $resize_masters $name]]
    set changed [expr {[$before getWidth] != [[$inst getMaster] getWidth]
      || [regsub {_(SL|L|R)$} [$before getName] {}] != [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}]
      || [dict get $locations $name] != [$inst getLocation]}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  } elseif {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Removed buffers leave nets whose pins changed without a changed cell on them, so their wiring goes too.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The repair also takes the wires off nets whose changes it took back, so bare nets are counted.
proc unwired_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
puts $report "nets without wires before detailed routing: [unwired_nets]"

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/power_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
read_extracted_wires
lassign [record after_resize] setup hold

# The flow's routed repair, only where the floors are broken on the routed wires
if {![meets $setup $setup_floor] || ![meets $hold $hold_floor]} {
  puts $report [format "routed repair: setup %.1f hold %.1f against floors %.1f and %.1f" $setup $hold $setup_floor $hold_floor]
  source $::env(FLOW_DIR)/hooks/pre_fillcell.tcl
  read_extracted_wires
  require_floors after_repair
}

# Cells that keep their Vt: the clock network, clock gates, latches, kept cells and the merge loop
set loop_patterns {}
if {[info exists ::env(MERGE_LOOP_REGISTERS)]} {
  set loop_patterns $::env(MERGE_LOOP_REGISTERS)
}
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(ICG|DHL|DLL)} [$master getName]] || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} {
    return 0
  }
  foreach pattern $::loop_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net isDoNotTouch] || ([$iterm isOutputSignal] && [$net getSigType] == "CLOCK")} {
      return 0
    }
  }
  return 1
}

proc higher_vt {name} {
  if {[regsub {_SL$} $name _L higher] || [regsub {_L$} $name _R higher]} {
    if {[[ord::get_db] findMaster $higher] != "NULL"} {
      return $higher
    }
  }
  return ""
}

proc slack_of {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack != "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc timing_holds {} {
  expr {[meets [worst_slack -corner slow -max] $::setup_floor] && [meets [worst_slack -corner fast -min] $::hold_floor]}
}

# A batch that breaks a floor is undone and tried again in halves; batches of a few cells that still
# break it are dropped.
proc swap_batch {swaps} {
  foreach swap $swaps {
    lassign $swap name from to
    replace_cell $name $to
  }
  if {[timing_holds]} {
    return [llength $swaps]
  }
  foreach swap $swaps {
    lassign $swap name from to
    replace_cell $name $from
  }
  if {[llength $swaps] <= $::env(POWER_SWAP_LEAST)} {
    return 0
  }
  set half [expr {[llength $swaps] / 2}]
  expr {[swap_batch [lrange $swaps 0 $half-1]] + [swap_batch [lrange $swaps $half end]]}
}

# Vt swaps by slack on the final wires, which they keep, one step a pass and the cells with most slack first
set swap_slack [expr {$setup_floor + $::env(POWER_SWAP_SLACK)}]
for {set pass 1} {$pass <= 2} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![swappable $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set higher [higher_vt $master]
    if {$higher == ""} {
      continue
    }
    set slack [slack_of $inst]
    if {$slack > $swap_slack} {
      lappend candidates [list [$inst getName] $master $higher $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 3 [lsort -index 0 $candidates]]
  set swapped 0
  for {set first 0} {$first < [llength $candidates]} {incr first $::env(POWER_SWAP_BATCH)} {
    incr swapped [swap_batch [lrange $candidates $first [expr {$first + $::env(POWER_SWAP_BATCH) - 1}]]]
  }
  puts $report [format "vt pass %d: %d of %d cells with slack over %.1f swapped" $pass $swapped [llength $candidates] $swap_slack]
}
puts $report "nets left without wires: [unwired_nets]"
require_floors after_vt

# cells changed, by kind
set counts [dict create vt 0 resized 0 added 0 removed 0]
set end_masters [cell_masters]
dict for {name master} $end_masters {
  if {![dict exists $start_masters $name]} {
    dict incr counts added
  } elseif {[dict get $start_masters $name] != $master} {
    if {[regsub {_(SL|L|R)$} [dict get $start_masters $name] {}] == [regsub {_(SL|L|R)$} $master {}]} {
      dict incr counts vt
    } else {
      dict incr counts resized
    }
  }
}
dict for {name master} $start_masters {
  if {![dict exists $end_masters $name]} {
    dict incr counts removed
  }
}
puts $report "cells $counts"
close $report

check_antennas -report_file $::env(REPORTS_DIR)/power_antenna.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(POWER_STAGE).odb
