# Port buffers, except on the links

# A buffer on a link port has no room between the pin and its partition, and the placer took such
# buffers into the channels between partitions, which the router could not carry. The partition
# buffers each link just inside its edge.
set links [get_nets -of_objects [get_ports rx*]]
set_dont_touch $links
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
unset_dont_touch $links

# The placer's own pass takes out unkept buffers, which left 583 ports without one, so they are kept.
# Cells are named here because the platform's list of barred cells is read only after this hook.
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"
