# Macros into the slots of the floorplan, by master, in name order

set block [ord::get_db_block]
set by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    dict lappend by_master [[$inst getMaster] getName] [$inst getName]
  }
}

dict for {master names} $by_master {
  if {![dict exists $floorplan_slots $master]} {
    utl::error FLW 911 "macro placement: no slots for $master"
  }
  set slots [dict get $floorplan_slots $master]
  if {[llength $slots] != [llength $names]} {
    utl::error FLW 912 "macro placement: [llength $names] $master against [llength $slots] slots"
  }
  foreach name [lsort -dictionary $names] slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# Keep-outs as wide as the rows' halo, so that no cell is placed where no row runs.
set dbu [ord::microns_to_dbu 1.0]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  }
}
