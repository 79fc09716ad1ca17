# Top buffers of the link ports, fixed in the strip between the west edge and the partitions

source [file join [file dirname [info script]] pin_buffers.tcl]

set block [ord::get_db_block]
set links {}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] == "NULL" || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  if {[regexp {^rx(\d_flit_|\d_credit$|\d_ready$|_rst_n\d$)} [$bterm getName]]} {
    lappend links $bterm
  } else {
    lappend others [$bterm getName]
  }
}

# Only the links are buffered here; the other ports get theirs before global placement.
set held [get_nets -of_objects [get_ports $others]]
set_dont_touch $held
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
unset_dont_touch $held

set pairs {}
foreach bterm $links {
  set buffer [port_buffer $bterm]
  if {$buffer == {}} {
    utl::error FLW 917 "link buffers: [$bterm getName] has no buffer"
  }
  lappend pairs [list $buffer $bterm]
}
set farthest [place_beside_pins $pairs]
puts "link buffers: [llength $pairs] placed in the west strip, at most $farthest um from their pins"
