# Pins spread evenly along one edge of the die

# Places the ports in order along part of an edge, alternating over the layers.
proc place_edge_pins {edge layers names low high} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {($high - $low) / $count}]
  set dbu [ord::microns_to_dbu 1.0]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$low + ($i + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name [lindex $names $i] -layer [lindex $layers [expr {$i % [llength $layers]}]] \
      -location $location -force_to_die_boundary
  }
}

# Port names of the level that match a glob pattern, buses in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch {POWER GROUND} [$bterm getSigType]] < 0} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
