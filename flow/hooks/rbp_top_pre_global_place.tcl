# Port buffers of the other ports

# The links have theirs already, fixed in the west strip (flow/link_buffers.tcl): left to the placer, such
# buffers went into the channels between partitions, which the router could not carry.
set links [get_nets -of_objects [get_ports rx*]]
set_dont_touch $links
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R
unset_dont_touch $links

source [file join [file dirname [file dirname [info script]]] partition_outputs.tcl]

# The placer's own pass takes out unkept buffers, which left 583 ports without one, so they are kept.
# Cells are named here because the platform's list of barred cells is read only after this hook.
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"
