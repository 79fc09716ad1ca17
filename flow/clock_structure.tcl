# core_clk distribution of the top, ahead of the tree builder: the structures tried for the 1.25 GHz grade
# (runs/speed_grade.rst), none of which is in the release flow. CLOCK_STRUCTURE_TCL names this script.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# SRAM clock gates beside their macros' clock pins
# Each SRAM's gate drives only the macro's clock pin. Placed where its enable logic pulled it, the gated net ran
# up to 60 um and took buffers that the tree builder then balanced the whole tree against.
set gap [expr {round(1.0 * $microns)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} continue

  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {$pin_y - $height / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "clock_structure: [set moved] SRAM clock gates placed beside their macros' clock pins"

detailed_placement

# Copies of the wide clock gates, one for each group of nearby registers
# A gate over a 512-bit register drove it through three levels of buffers, and the tree builder balanced every other
# branch to that depth. Each copy takes the same clock, enable and test enable, and drives the registers of one strip.
if {[info exists ::env(CLOCK_GATE_GROUP)] && $::env(CLOCK_GATE_GROUP) > 0} {
  set group_size $::env(CLOCK_GATE_GROUP)
  set copies 0
  set gates [list]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set count [llength $sinks]
    set groups [expr {int(ceil(double($count) / $group_size))}]
    if {$groups < 2} continue

    # strips of registers by height, then by x within a strip
    set placed {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
    set placed [lsort -real -index 0 $placed]
    set per_group [expr {int(ceil(double($count) / $groups))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      if {![llength $members]} continue
      set name "[$gate getName]_copy$group"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0; set sum_y 0
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
        set sum_y [expr {$sum_y + [lindex $member 0]}]
        set sum_x [expr {$sum_x + [lindex $member 1]}]
      }
      set n [llength $members]
      $copy setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    # the original keeps the first strip, and moves to its middle
    set members [lrange $placed 0 [expr {$per_group - 1}]]
    set sum_x 0; set sum_y 0
    foreach member $members {
      set sum_y [expr {$sum_y + [lindex $member 0]}]
      set sum_x [expr {$sum_x + [lindex $member 1]}]
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
  global_connect
  detailed_placement
  puts "clock_structure: [set copies] copies of clock gates, at most $group_size registers behind each gate"
}

# Trunk from the core_clk pin to the centre of its sinks
# A chain of large buffers on the top layers brings the clock to the middle of the die, and the tree builder
# branches from there. The builder then builds only on the nets that it is given: the trunk's end, each clock
# gate's output and the other clocks' nets.
if {[info exists ::env(CLOCK_TRUNK_CELL)] && $::env(CLOCK_TRUNK_CELL) ne ""} {
  set port [$block findBTerm core_clk]
  set source_net [$port getNet]
  set sinks [$source_net getITerms]

  # centre of the sinks' bounding box
  set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
  }
  set target_x [expr {round(($x_min + $x_max) / 2.0)}]
  set target_y [expr {round(($y_min + $y_max) / 2.0)}]

  set pin_box [$port getBBox]
  set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set length [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
  set pitch [expr {$::env(CLOCK_TRUNK_PITCH) * $microns}]
  set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]

  # buffers along the way, north first, then east or west at the centre's height
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set driver_net $source_net
  set trunk_nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * double($stage) / $stages}]
    set north [expr {abs($target_y - $start_y)}]
    if {$along <= $north} {
      set x $start_x
      set y [expr {$start_y + ($target_y > $start_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$start_x + ($target_x > $start_x ? 1 : -1) * ($along - $north)}]
      set y $target_y
    }
    set buffer [odb::dbInst_create $block $master core_clk_trunk_$stage]
    set net [odb::dbNet_create $block core_clk_trunk_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    set driver_net $net
  }

  # every sink of the pin moves to the trunk's end
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
  }
  global_connect
  detailed_placement
  puts "clock_structure: trunk of $stages [$master getName] from ([expr {$start_x / $microns}], [expr {$start_y / $microns}]) to ([expr {$target_x / $microns}], [expr {$target_y / $microns}]) um, [llength $sinks] sinks at its end"

  # The trunk is held as it stands, and the tree builder builds below it.
  if {[info exists ::env(CLOCK_TRUNK_HOLD)] && $::env(CLOCK_TRUNK_HOLD)} {
    foreach net [concat [list $source_net] [lrange $trunk_nets 0 end-1]] {
      set_dont_touch [get_nets [$net getName]]
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set_dont_touch [get_cells core_clk_trunk_$stage]
    }
    return
  }

  # nets the tree builder builds on: the trunk's end, the other clocks' nets, and every net behind a clock gate
  set tree_nets [list [$driver_net getName]]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_name $source]
      if {$name eq "core_clk"} continue
      lappend tree_nets [[[$block findBTerm $name] getNet] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
  }
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
  puts "clock_structure: the tree builder builds on [llength $tree_nets] nets"
}
