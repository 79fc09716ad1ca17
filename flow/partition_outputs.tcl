# Repeaters on the top's outputs that a partition drives

# These nets run from a partition's north pin to a south pin, up to 450 um, and no repair buffers a net that
# a hardened block drives: scan_out[6] arrived with a 670 ps edge. Each gets a chain of buffers laid along
# its route, out into the lane east of the partition column, down the lane and along the lowest rows to the
# port's own buffer, which stands beside the pin.

source [file join [file dirname [info script]] pin_buffers.tcl]

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set spacing [expr {round($::env(REPEATER_SPACING) * $dbu)}]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set core [$block getCoreArea]

set bottom [expr {[$core yMin] + round(0.5 * $dbu)}]

set targets {}
set pairs {}
set route_nets {}
set chains 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer == {} || [$buffer isFixed]} {
    continue
  }
  set net [[$buffer findITerm A] getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] == "BLOCK"} {
      set driver $iterm
    }
  }
  if {$driver == {}} {
    continue
  }

  # corners of the route, from the partition's pin to the port's
  set lane [expr {[[[$driver getInst] getBBox] xMax] + round(2.7 * $dbu)}]
  set box [$driver getBBox]
  set pin [$bterm getBBox]
  set route [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [list $lane [expr {([$box yMin] + [$box yMax]) / 2}]] [list $lane $bottom] \
    [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $bottom]]

  # a repeater at the partition's pin and one every spacing along the route
  set points {}
  set walked 0
  set next 0
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length} {
      set along [expr {$length == 0 ? 0.0 : double($next - $walked) / $length}]
      lappend points [list [expr {round($x0 + $along * ($x1 - $x0))}] [expr {round($y0 + $along * ($y1 - $y0))}]]
      incr next $spacing
    }
    incr walked $length
  }
  if {$walked - ($next - $spacing) < $spacing / 2 && [llength $points] > 1} {
    set points [lrange $points 0 end-1]
  }

  set name [regsub -all {[][]} [$bterm getName] _]
  set current $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend route_nets [$net getName]
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $master repeater_${name}_$index]
    set out [odb::dbNet_create $block repeater_net_${name}_$index]
    [$repeater findITerm A] connect $current
    [$repeater findITerm Y] connect $out
    lappend targets [list $repeater {*}$point]
    lappend route_nets [$out getName]
    set current $out
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $current
  }
  lappend pairs [list $buffer $bterm]
  incr chains
}

global_connect

# The chains are wired on the upper layers where the router takes a layer range for a net (tools/).
if {[info exists ::env(UPPER_LAYER_NETS_TCL)]} {
  set upper_layer_nets $route_nets
  source $::env(UPPER_LAYER_NETS_TCL)
}
set farthest [place_near $targets]
set port_farthest [place_beside_pins $pairs]
set_dont_touch [get_cells repeater_*]
puts "partition outputs: $chains chains, [llength $targets] repeaters every $::env(REPEATER_SPACING) um,\
  at most $farthest um off their route; port buffers at most $port_farthest um from their pins"
