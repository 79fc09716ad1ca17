# SRAM clock pins taken up the register tree

# Each SRAM needs 50 ps of hold on every input at every corner, and balanced with its writers it took
# thousands of hold buffers. Its clock pin is moved from its leaf net up the tree, to the first net that
# the clock reaches SRAM_CLOCK_LEAD ahead of the median of the registers that write it, as planned. The
# read side, with 218 ps of clock to output, pays for that. A net whose driver stands more than
# SRAM_CLOCK_REACH um away is not taken, since the long branch to the SRAM broke the clock slew limit.
proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != "" && $arrival != "-INF" && $arrival != "-inf"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set reach [expr {$::env(SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set writers [median_arrival [get_fanin -to $inputs -startpoints_only]]
  set clock_pin [$inst findITerm clk]
  set before [get_property [get_pins $name/clk] arrival_max_rise]
  if {$writers == ""} {
    puts "SRAM $name: no clocked writers, clock left at [format %.1f $before] ps"
    continue
  }
  set target [expr {$writers - $lead}]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set upper [[$input getNet] getFirstOutput]
    if {$upper == "NULL"} {
      break
    }
    lassign [$upper getAvgXY] found driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach} {
      break
    }
    set net [$input getNet]
    if {[get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] <= $target} {
      break
    }
  }
  if {$net != [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  set after [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "SRAM %s: writers at %.1f ps, clock %.1f ps before and %.1f ps after" $name $writers $before $after]
}
