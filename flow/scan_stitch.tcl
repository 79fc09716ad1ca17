# Scan chains stitched after the clock tree, in order of clock arrival

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set output_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_output_master [$db findMaster BUFx4f_ASAP7_75t_R]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock pin back through gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# A tied output can share its net with other tied ports, and the chain then gives it a net of its own. The
# port's net carries the port's name, which the netlist writer needs to connect the port without an assign.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net != "NULL" && [llength [$net getBTerms]] > 1} {
    if {[$net getName] == $name} {
      $net rename "scan_tie_[$net getId]"
    }
    $bterm disconnect
    set net NULL
  }
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  } elseif {[$net getName] != $name && [$block findNet $name] == "NULL"} {
    $net rename $name
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Port at the far end of a chain of buffers and inverters ahead of the net, or ""
proc upstream_port {net} {
  for {set depth 0} {$net != "NULL" && $depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Net that a chain's last element drives: ahead of the port buffer where placement put one
proc chain_end_net {port} {
  set net [port_net $port]
  set driver [driver_iterm $net]
  while {$driver != "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_iterm $net]
  }
  return $net
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The RTL ties each scan output low; its tie cell goes before the chain drives the port.
proc free_output_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set connected 0
    foreach other [$inst getITerms] {
      if {[$other getNet] != "NULL" && ![$other isSpecial]} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rising-edge arrival at a clock pin in ps, the earliest path at the corner
proc clock_arrival {iterm corner} {
  set pin [sta::find_pin [$iterm getName /]]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} {
      continue
    }
    if {$path_corner != $corner} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival == "" || $time < $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival == ""} {
    utl::error FLW 905 "scan stitch: no propagated clock at [$iterm getName /] at the $corner corner"
  }
  return $arrival
}

# Tour through {item x y} entries, each step to the nearest one left
proc nearest_tour {points from} {
  set tour {}
  lassign $from x y
  while {[llength $points] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set d [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend tour [lindex $point 0]
    lassign [lrange $point 1 2] x y
  }
  return $tour
}

# Latest clock first, so that no link captures later than it launches. Leaves are
# kept whole, and leaves that arrive within the window are toured by location.
proc arrival_order {insts from window corner} {
  set leaves [dict create]
  set arrivals [dict create]
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    set leaf [[driver_iterm [$clock getNet]] getInst]
    dict lappend leaves $leaf $inst
    dict lappend arrivals $leaf [clock_arrival $clock $corner]
  }
  set ranked {}
  dict for {leaf times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set xs [lmap inst [dict get $leaves $leaf] {lindex [center $inst] 0}]
    set ys [lmap inst [dict get $leaves $leaf] {lindex [center $inst] 1}]
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $mean]
  }
  set ranked [lsort -real -decreasing -index 3 $ranked]

  set groups {}
  set group {}
  set top ""
  foreach leaf $ranked {
    if {$top != "" && $top - [lindex $leaf 3] > $window} {
      lappend groups $group
      set group {}
      set top ""
    }
    if {$top == ""} {
      set top [lindex $leaf 3]
    }
    lappend group $leaf
  }
  lappend groups $group

  set order {}
  set at $from
  foreach group $groups {
    foreach leaf [nearest_tour $group $at] {
      set points [lmap inst [dict get $leaves $leaf] {list $inst {*}[center $inst]}]
      foreach inst [nearest_tour $points $at] {
        lappend order $inst
        set at [center $inst]
      }
    }
  }
  puts [format "scan stitch: %d flops, %d leaves from %.1f to %.1f ps in %d arrival groups" [llength $insts] \
    [dict size $leaves] [lindex $ranked end 3] [lindex $ranked 0 3] [llength $groups]]
  return $order
}


# scan flops by clock root
set domains [dict create]
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  } elseif {[string match DFFHQN* $master]} {
    incr unscanned
  }
}
dict for {root insts} $domains {
  puts "scan stitch: [llength $insts] scan flops on $root"
}

# Chains of hardened blocks join the ports that feed their scan inputs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      continue
    }
    set port [upstream_port [$iterm getNet]]
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> chain]} {
      utl::error FLW 902 "scan stitch: [$inst getName]/$pin is not fed by a scan input port"
    }
    set block_out [$inst findITerm "scan_out\[$bit\]"]
    set out_net [chain_end_net "scan_out\[$chain\]"]
    if {[$block_out getNet] != $out_net} {
      if {[$block_out getNet] != "NULL"} {
        $block_out disconnect
      }
      free_output_net $out_net
      $block_out connect $out_net
    }
    puts "scan stitch: chain $chain passes [$inst getName]"
  }
}

# Chains of this level: "index:root,root" entries. A root named by several
# chains is shared out between them in vertical strips of equal count.
set chains_of_root [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain roots
  foreach root [split $roots ,] {
    dict lappend chains_of_root $root $chain
  }
}
set segments [dict create]
dict for {root chains} $chains_of_root {
  if {![dict exists $domains $root]} {
    utl::error FLW 903 "scan stitch: no scan flops on $root"
  }
  set insts [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} [dict get $domains $root]]
  set count [llength $chains]
  set total [llength $insts]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    dict set segments [lindex $chains $i],$root [lrange $insts $first $last]
  }
  dict unset domains $root
}
if {[dict size $domains] > 0} {
  utl::error FLW 904 "scan stitch: scan flops on [dict keys $domains] belong to no chain"
}

# Arrivals are those of the slow corner: in a session of both corners the timer keeps clock paths at the
# clock pins for that corner alone. The tree's buffers scale alike at both corners, so the order of its
# leaves is the one that hold repair sees at the fast corner. Shift clocks enter at the functional clock
# ports and run through the same tree. Leaves within 8 ps of each other, the hold uncertainty, count as one
# arrival and are ordered by location, to keep the scan wires short.
set arrival_corner slow
set arrival_window 8.0
sta::worst_slack_cmd min

set lockups 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain roots
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set from [port_location $in_port]
  set net [port_net $in_port]
  set previous NULL
  set length 0
  foreach root [split $roots ,] {
    set order [arrival_order [dict get $segments $chain,$root] $from $arrival_window $arrival_corner]

    # Lockup latch, open while the upstream clock is low, where the chain changes tree
    if {$previous != "NULL"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$root"]
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_$chain\_$root\_q"]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net $inst QN]
      set previous $inst
      incr length
    }
    set from [center $previous]
  }

  set out_net [chain_end_net $out_port]
  free_output_net $out_net

  # A tied output that placement left without its port buffer gets a strong one that repair keeps, like the
  # level's other outputs.
  set at_port [expr {[llength [$out_net getBTerms]] > 0}]
  set buffer [odb::dbInst_create $block [expr {$at_port ? $port_output_master : $output_master}] "scan_out_buffer_$chain"]
  lassign [center $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  if {$at_port} {
    $buffer setDoNotTouch 1
    $out_net setDoNotTouch 1
  }
  puts "scan stitch: chain $chain ($roots) holds $length flops"
}

puts "scan stitch: $lockups lockup latches, $unscanned synchroniser flops left out"

# Buffers that placement put behind a partition's scan output, which the stitch has moved to its chain's port,
# are left without a driver; they go, and so does what only they fed.
set dropped 0
for {set pass 0} {$pass < 64} {incr pass} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input == "NULL" || [llength [$input getBTerms]] > 0 || [driver_iterm $input] != "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net [list $input $output] {
      if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
    incr found
  }
  incr dropped $found
  if {$found == 0} {
    break
  }
}
puts "scan stitch: $dropped buffers left without a driver taken out"

# supply pins of the new latches and buffers
global_connect
