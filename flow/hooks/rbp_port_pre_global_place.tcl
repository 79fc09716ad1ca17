# Port buffers, strong on the outputs

# Each output runs up to 200 um across the top to its register. A weak driver there, such as a hold
# delay cell left at the pin, made the top add thousands of buffers, so every output leaves through a
# strong buffer that later repairs neither resize nor cut off from its pin. Hold delay then goes ahead
# of that buffer.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
set output_nets [get_nets -of_objects [all_outputs]]
set_dont_touch $output_nets
set_dont_touch [get_cells -of_objects [get_pins -of_objects $output_nets -filter "direction == output"]]
