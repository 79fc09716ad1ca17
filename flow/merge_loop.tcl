# Merge loop kept free of repair cells

# The loop (merge or new-tail register, bypass mux, byte merge, merge register) must keep its setup after
# hold repair, so its nets are kept from buffering. Hold delay for paths that join it then goes on their
# own inputs, ahead of the loop, and SRAM write data branches off it only after the bypass tap.
set loop_registers [get_cells -hierarchical $::env(MERGE_LOOP_REGISTERS)]
set loop_ends [get_cells -hierarchical $::env(MERGE_LOOP_ENDS)]
set launch_pins [get_pins -of_objects $loop_registers -filter "direction == output"]
set capture_pins [get_pins -of_objects $loop_ends -filter "name == D"]

set downstream [dict create]
foreach cell [get_fanout -from $launch_pins -only_cells] {
  dict set downstream [get_full_name $cell] 1
}
# Registers that both cones reach (the bank's record registers) end paths and lie outside the loop: keeping
# their nets from repair left twelve scan links with no room for hold delay.
set inside [dict create]
foreach cell [get_fanin -to $capture_pins -only_cells] {
  if {[dict exists $downstream [get_full_name $cell]]
      && ![regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]} {
    dict set inside [get_full_name $cell] 1
  }
}
foreach cell $loop_ends {
  dict set inside [get_full_name $cell] 1
}

set loop_nets {}
foreach pin [concat $launch_pins [get_pins -of_objects [get_cells [dict keys $inside]] -filter "direction == output"]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net == ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[dict exists $inside [get_full_name [get_cells -of_objects $load]]]} {
      lappend loop_nets $net
      break
    }
  }
}
# Scan links leave the loop's nets through a buffer of their own, so that hold repair can pad them there:
# kept on the loop's net, a merge register's link to the next flop missed hold by 1.4 ps at the fast corner.
set scan_taps 0
foreach net $loop_nets {
  set links {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match */SI [get_full_name $load]] && ![dict exists $inside [get_full_name [get_cells -of_objects $load]]]} {
      lappend links $load
    }
  }
  if {[llength $links] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $links \
      -buffer_name merge_scan_tap_$scan_taps -net_name merge_scan_link_$scan_taps
    incr scan_taps
  }
}

set_dont_touch $loop_nets
puts "merge loop: [dict size $inside] cells and [llength $loop_nets] nets kept from repair, $scan_taps scan links tapped off"
