# Functional ECO, netlist edits: the changed logic copied in, changed pins rewired, registers added and
# removed with their scan links, and the logic left without loads swept

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_START).sdc
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]
set added {}
set removed {}

proc eco_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$kind == "net"} {
    if {$net == "NULL"} {
      utl::error FLW 910 "eco: no net $name in the layout"
    }
    return $net
  }
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc move_iterm {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

# copied gates
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin kind net} $connections {
    move_iterm [$inst findITerm $pin] [eco_net $kind $net]
  }
  lappend added $inst
}

# New registers take the scan twin of the synthesized flop, as the scan swap does.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master connections references
  regsub {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin kind net} $connections {
    move_iterm [$inst findITerm $pin] [eco_net $kind $net]
  }
  set reference [$block findInst [lindex $references 0]]
  move_iterm [$inst findITerm SE] [[$reference findITerm SE] getNet]
  lappend added $inst
  lappend new_registers [list $inst $references]
}

# changed pins
foreach rewire $eco_reconnect {
  lassign $rewire inst_name pin kind net_name
  set net [eco_net $kind $net_name]
  if {$inst_name == "port"} {
    set bterm [$block findBTerm $pin]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    touch $net
  } else {
    move_iterm [[$block findInst $inst_name] findITerm $pin] $net
  }
}

# Start locations: each new cell at the centre of the placed pins on its nets, pass after pass so that
# cells fed only by other new cells follow them. A cell reached by none goes to the centre of the others.
set located [dict create]
for {set pass 0} {$pass < 50} {incr pass} {
  set progress 0
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm isSpecial] || [$net getSigType] == "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour == $inst} {
          continue
        }
        if {[dict exists $located [$neighbour getName]] || ([$neighbour isPlaced] && [lsearch -exact $added $neighbour] < 0)} {
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {![dict exists $located [$inst getName]]} {
        incr progress
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
  if {$pass >= 5 && $progress == 0} {
    break
  }
}
set xs {}
set ys {}
foreach inst $added {
  if {[dict exists $located [$inst getName]]} {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach inst $added {
  if {![dict exists $located [$inst getName]]} {
    if {[llength $xs] == 0} {
      utl::error FLW 911 "eco: no start location for [$inst getName]"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# Clock of each new register from the nearest register of its module on the same clock
foreach entry $new_registers {
  lassign $entry inst references
  lassign [center $inst] x y
  set best ""
  foreach name $references {
    set reference [$block findInst $name]
    lassign [center $reference] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
      set clock [[$reference findITerm CLK] getNet]
    }
  }
  move_iterm [$inst findITerm CLK] $clock
}

# Loads on a register's output that carry its scan chain on: scan inputs, lockup latches and the scan
# output port, straight or through buffers, inverters and delay cells that serve only the chain. Behind a
# buffer or inverter that also drives logic, which stays, the chain's own loads are taken instead.
proc chain_cell {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] == "SI" || ([string match DLL* $master] && [[$iterm getMTerm] getName] == "D")} {
    return end
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return repeater
  }
  return logic
}

proc chain_only {net} {
  set inputs 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    switch [chain_cell $iterm] {
      end {}
      repeater {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output == "NULL" || ![chain_only $output]} {
          return 0
        }
      }
      default {
        return 0
      }
    }
  }
  return [expr {$inputs + [llength [$net getBTerms]] > 0}]
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [chain_cell $iterm] {
      end {
        lappend loads $iterm
      }
      repeater {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output == "NULL"} {
          continue
        }
        if {[chain_only $output]} {
          lappend loads $iterm
        } else {
          lappend loads {*}[chain_loads $output]
        }
      }
    }
  }
  return $loads
}

# Scan: each new register takes a removed register's place in its chain, nearest first; removed registers
# left over are bypassed, and new registers left over follow the nearest register of their module.
set removed_insts {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 912 "eco: no register $name to remove"
  }
  lappend removed_insts $inst
}
set unplaced [lmap entry $new_registers {lindex $entry 0}]
set scan_report {}
foreach old $removed_insts {
  set scan_in [[$old findITerm SI] getNet]
  set links [chain_loads [[$old findITerm QN] getNet]]
  set best ""
  lassign [center $old] x y
  foreach inst $unplaced {
    lassign [center $inst] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best != ""} {
    set inst [lindex $best 0]
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
    move_iterm [$inst findITerm SI] $scan_in
    foreach link $links {
      move_iterm $link [[$inst findITerm QN] getNet]
    }
    lappend scan_report "[$inst getName] in place of [$old getName]"
  } else {
    foreach link $links {
      move_iterm $link $scan_in
    }
    lappend scan_report "[$old getName] bypassed"
  }
}
foreach entry $new_registers {
  lassign $entry inst references
  if {[lsearch -exact $unplaced $inst] < 0} {
    continue
  }
  lassign [center $inst] x y
  set best ""
  foreach name $references {
    set reference [$block findInst $name]
    if {[[$reference findITerm SI] getNet] == "NULL"} {
      continue
    }
    lassign [center $reference] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $reference $distance]
    }
  }
  set previous [lindex $best 0]
  set output [[$previous findITerm QN] getNet]
  set links [chain_loads $output]
  move_iterm [$inst findITerm SI] $output
  foreach link $links {
    move_iterm $link [[$inst findITerm QN] getNet]
  }
  lappend scan_report "[$inst getName] after [$previous getName]"
}

# removed registers
set dead_nets {}
foreach inst $removed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      touch $net
      lappend dead_nets $net
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Sweep: gates whose outputs drive nothing go, and then the gates that fed only them. Registers, macros,
# the clock tree and cells without signal outputs (taps, fill) stay.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    lappend dead_nets $net
  }
}
set swept 0
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets end]
  set dead_nets [lrange $dead_nets 0 end-1]
  if {[$net getSigType] == "CLOCK" || [$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[sequential $inst] || [[$inst getMaster] getType] == "BLOCK" || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [load_count [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input != "NULL" && ![$iterm isSpecial]} {
        touch $input
        if {[$iterm isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    incr swept
    lappend dead_nets {*}$inputs
  }
}

# nets left with no pins
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}

global_connect

set channel [open $::env(ECO_LISTS) w]
puts $channel "set eco_added {[lmap inst $added {$inst getName}]}"
puts $channel "set eco_removed_cells {$removed}"
puts $channel "set eco_touched_nets {[dict keys $touched]}"
puts $channel "set eco_scan {$scan_report}"
close $channel

puts "eco edit: [llength $added] cells added ([llength $new_registers] registers), [llength $removed_insts] registers\
  removed, $swept gates swept, $emptied nets emptied, [dict size $touched] nets touched"
foreach line $scan_report {
  puts "eco scan: $line"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
