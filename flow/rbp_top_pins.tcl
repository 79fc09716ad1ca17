# Top pins: links west in line with their partitions, mesh east, ring, clocks and test south

source [file join [file dirname [info script]] pin_edges.tcl]

set block [ord::get_db_block]

# Each link port sits level with the partition pin that its net reaches.
set west {}
foreach name [ports_matching rx*] {
  set net [[$block findBTerm $name] getNet]
  set placed 0
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
        set box [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [ord::microns_to_dbu 1.0]}]
        place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list 0 $y] \
          -force_to_die_boundary
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    lappend west $name
  }
}
if {[llength $west] > 0} {
  utl::error FLW 913 "top pins: link ports without a partition pin: $west"
}

set east [ports_matching mesh_*]

# South edge, from the west: the scan chains that pass through the partitions, then the ring's outputs,
# which partition 3 drives, so that both reach their pins below the partition column. The top's own chains,
# test controls, resets and the ring's inputs follow.
set south {}
set partitions [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] rbp_port]]
for {set chain 0} {$chain < 2 * $partitions} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring [lsort -dictionary [lmap name [ports_matching ring_in_*] {string range $name 8 end}]]
set south [concat $south [lmap bit $ring {string cat ring_out_ $bit}] ring_clk ring_rst_n core_rst_n scan_en test_mode]
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  if {[lsearch -exact $south $name] < 0} {
    lappend south $name
  }
}
set south [concat $south [lmap bit $ring {string cat ring_in_ $bit}]]

# core_clk enters at the middle of the east edge, beside the mesh stop that shares it, or on the south edge
# below the middle of the die (CORE_CLOCK_EDGE), so that its trunk runs straight to the middle.
set die [$block getDieArea]
if {$::env(CORE_CLOCK_EDGE) == "east"} {
  set east [linsert $east [expr {[llength $east] / 2}] core_clk]
} else {
  lassign [dict get $floorplan_spans south] low high
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [ord::microns_to_dbu 1.0]}]
  set pitch [expr {($high - $low) / ([llength $south] + 1)}]
  set index [expr {max(0, min([llength $south], round(($middle - $low) / $pitch - 0.5)))}]
  set south [linsert $south $index core_clk]
}

set placed [expr {[llength [ports_matching rx*]] + [llength $east] + [llength $south]}]
set ports [llength [ports_matching *]]
if {$placed != $ports} {
  utl::error FLW 914 "top pins: $placed of $ports ports have an edge"
}

lassign [dict get $floorplan_spans east] low high
place_edge_pins east {M4} $east $low $high
lassign [dict get $floorplan_spans south] low high
place_edge_pins south {M5} $south $low $high
