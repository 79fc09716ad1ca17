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
