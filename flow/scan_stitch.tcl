# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set output_master [$db findMaster BUFx2_ASAP7_75t_R]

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
  for {set depth 0} {$net != "NULL" && $depth < 32} {incr depth} {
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

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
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

# Serpentine order in horizontal bands, bottom to top; the band height
# sqrt(3 A / n) keeps the expected wire of a strip tour short.
proc serpentine {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[center $inst]]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band [expr {max(1, sqrt(3.0 * $width * $height / [llength $points]))}]
  set keyed {}
  foreach p $points {
    set row [expr {int(([lindex $p 2] - $bottom) / $band)}]
    set x [lindex $p 1]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list [lindex $p 0] $row $x]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap k $keyed {lindex $k 0}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Up one half and down the other, for a chain whose ends are on one edge.
proc u_order {insts} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} $insts]
  set half [expr {[llength $sorted] / 2}]
  set up [serpentine [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lreverse [serpentine [lrange $sorted $half end]]]
  return [concat $up $down]
}

proc order_segment {insts from to} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set die [[ord::get_db_block] getDieArea]
  set same_edge [expr {[distance $from $to] < 0.25 * ([$die dy] + [$die dx])}]
  if {$same_edge} {
    set order [u_order $insts]
  } else {
    set order [serpentine $insts]
  }
  if {[distance $from [center [lindex $order end]]] < [distance $from [center [lindex $order 0]]]} {
    set order [lreverse $order]
  }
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
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
      utl::error FLW 902 "scan stitch: [$inst getName]/$pin is not fed by a scan input port"
    }
    regexp {^scan_in\[([0-9]+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain
    set block_out [$inst findITerm "scan_out\[$bit\]"]
    if {[$block_out getNet] != "NULL"} {
      $block_out disconnect
    }
    set out_net [port_net "scan_out\[$chain\]"]
    free_output_net $out_net
    $block_out connect $out_net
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

set lockups 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain roots
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set from [port_location $in_port]
  set to [port_location $out_port]
  set net [port_net $in_port]
  set previous NULL
  set length 0
  foreach root [split $roots ,] {
    set order [order_segment [dict get $segments $chain,$root] $from $to]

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
  set out_net [port_net $out_port]
  free_output_net $out_net
  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
  lassign [center $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts "scan stitch: chain $chain ($roots) holds $length flops"
}

puts "scan stitch: $lockups lockup latches, $unscanned synchroniser flops left out"

# supply pins of the new latches and buffers
global_connect
