# Port buffers, strong on the outputs

# Each output runs up to 200 um across the top to its register. A weak driver there, such as a hold
# delay cell left at the pin, made the top add thousands of buffers, so every output leaves through a
# strong buffer that later repairs neither resize nor cut off from its pin. Hold delay then goes behind
# the input buffers and ahead of the output buffers. The placer's own pass takes out unkept buffers,
# which left 138 inputs without one, so the input buffers are kept too.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R

set input_buffers [get_cells input*]
set output_buffers [get_cells output*]
set_dont_touch [concat $input_buffers $output_buffers]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $input_buffers -filter "direction == input"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $output_buffers -filter "direction == output"]]
puts "port buffers kept: [llength $input_buffers] inputs, [llength $output_buffers] outputs"

# The link ports' buffers stand beside their pins on the west edge, across from the top's strip buffers; the
# placer had drawn rx_ready's 51 um toward its driver, and some inputs 20 um round the register files.
source [file join [file dirname [file dirname [info script]]] pin_buffers.tcl]
set block [ord::get_db_block]
set pairs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rx_(flit_|credit$|ready$|rst_n$)} [$bterm getName]]} {
    lappend pairs [list [port_buffer $bterm] $bterm]
  }
}
puts "link buffers: [llength $pairs] at most [place_beside_pins $pairs] um from their pins"
