# East-edge registers fenced into the strip between the staging column and their pins

set block [ord::get_db_block]

# Follows a port through buffers and inverters to the flops that launch or capture it.
proc edge_flops {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[$bterm getIoType] == "OUTPUT"}]
        if {$output != [$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^(SDFH|DFFHQN)} $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend found $inst
          set pin [expr {$output ? "A" : "Y"}]
          set through [[$inst findITerm $pin] getNet]
          if {$through != "NULL"} {
            lappend next $through
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set members [dict create]
foreach bterm [$block getBTerms] {
  if {[string match mesh_* [$bterm getName]] && [$bterm getNet] != "NULL"} {
    foreach inst [edge_flops $bterm] {
      dict set members [$inst getName] $inst
    }
  }
}

set dbu [ord::microns_to_dbu 1.0]
lassign $floorplan_east_strip left right
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_edge]
odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_edge]
dict for {name inst} $members {
  $group addInst $inst
}
puts "east edge: [dict size $members] cells fenced into x $left to $right um"

# Each east-edge flop sits level with its pin, packed along the strip's row segments (after the
# taps, which would leave uncut any row that already held a cell), so that a bus leaves the
# column in the order of its pins.
set sites [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set margin [ord::microns_to_dbu 0.54]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax] && [$box xMin] >= round($left * $dbu) - [ord::microns_to_dbu 2.16]} {
    set low [expr {([$box xMin] + $margin + $sites - 1) / $sites * $sites}]
    dict set rows [$box yMin] [list $low [expr {[$box xMax] - $margin}] [$row getOrient]]
  }
}
set heights [lsort -integer [dict keys $rows]]

set targets {}
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]] || [$bterm getNet] == "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [edge_flops $bterm] {
    if {[regexp {^SDFH|^DFFHQN} [[$inst getMaster] getName]] && ![info exists placed_flop([$inst getName])]} {
      set placed_flop([$inst getName]) 1
      lappend targets [list $inst $pin_y]
    }
  }
}

set used [dict create]
set last [expr {[llength $heights] - 1}]
foreach target [lsort -integer -index 1 $targets] {
  lassign $target inst pin_y
  set width [expr {([[$inst getMaster] getWidth] + $sites - 1) / $sites * $sites}]
  set nearest 0
  foreach y $heights {
    if {$y <= $pin_y} {
      incr nearest
    }
  }
  set nearest [expr {max(0, $nearest - 1)}]
  set found 0
  for {set step 0} {$step <= 2 * $last && !$found} {incr step} {
    set index [expr {$nearest + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
    if {$index < 0 || $index > $last} {
      continue
    }
    set y [lindex $heights $index]
    lassign [dict get $rows $y] low high orient
    set x [expr {$low + ([dict exists $used $y] ? [dict get $used $y] : 0)}]
    if {$x + $width <= $high} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 915 "east edge: no room in the strip for [$inst getName]"
  }
  dict set used $y [expr {$x + $width - $low}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $group removeInst $inst
}
puts "east edge: [llength $targets] flops placed level with their pins"
