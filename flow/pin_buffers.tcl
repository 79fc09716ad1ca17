# Port buffers fixed beside their pins

# Free stretches of every row, in database units: each row's span less the cells fixed on it (taps, and
# cells fixed by these scripts). Cells the placer still moves are not counted.
proc row_gaps {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] getType] == "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach cell $cells {
      lassign $cell low high
      if {$high <= $start || $low >= [$box xMax]} {
        continue
      }
      if {$low > $start} {
        lappend gaps [list $y $start $low [$row getOrient] [$box xMin]]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} {
      lappend gaps [list $y $start [$box xMax] [$row getOrient] [$box xMin]]
    }
  }
  return $gaps
}

# Places each buffer of a {buffer port} pair at the free site nearest its port's pin and fixes it there, so
# that neither the placer nor the legaliser draws it toward its other pins.
proc place_beside_pins {pairs} {
  set targets {}
  foreach pair $pairs {
    lassign $pair inst bterm
    set pin [$bterm getBBox]
    lappend targets [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  return [place_near $targets]
}

# Places each cell of an {instance x y} target, in database units, at the free site nearest that point, fixed.
# Returns the largest distance in um.
proc place_near {targets} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  set height [ord::microns_to_dbu 0.27]
  set gaps [row_gaps $block]
  set farthest 0
  foreach target $targets {
    lassign $target inst pin_x pin_y
    set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site * $site}]

    set best {}
    set best_cost {}
    set index -1
    foreach gap $gaps {
      incr index
      lassign $gap y low high orient origin
      set rise [expr {abs($y + $height / 2 - $pin_y)}]
      if {$best_cost != {} && $rise >= $best_cost} {
        continue
      }
      # site-aligned start nearest the pin within the gap
      set first [expr {$origin + ($low - $origin + $site - 1) / $site * $site}]
      set last [expr {$origin + ($high - $width - $origin) / $site * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {$rise + abs($x + $width / 2 - $pin_x)}]
      if {$best_cost == {} || $cost < $best_cost} {
        set best [list $index $x $y $orient]
        set best_cost $cost
      }
    }
    if {$best == {}} {
      utl::error FLW 916 "no free site for [$inst getName]"
    }
    lassign $best index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, $best_cost)}]

    # the gap shrinks to what is left on either side of the buffer
    lassign [lindex $gaps $index] y low high orient origin
    set left [list $y $low $x $orient $origin]
    set right [list $y [expr {$x + $width}] $high $orient $origin]
    set gaps [lreplace $gaps $index $index $left $right]
  }
  return [expr {double($farthest) / [ord::microns_to_dbu 1.0]}]
}

# The buffer that a port's net reaches first: for an input its only load, for an output its driver.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return {}
}
