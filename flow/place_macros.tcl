# Macros into the slots of the floorplan, by master, in name order

set block [ord::get_db_block]

# Macros that take the same write data (the rows of one bank's half line) go next to each other,
# so that each data bit spans two neighbours, not half the column.
proc share_order {names} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm {wd_in[0]}]
    set key $name
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      set key [[$iterm getNet] getName]
    }
    dict lappend groups $key $name
  }
  set order {}
  foreach members [lsort -dictionary -index 0 [dict values $groups]] {
    lappend order {*}$members
  }
  return $order
}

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
  foreach name [share_order [lsort -dictionary $names]] slot $slots {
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
