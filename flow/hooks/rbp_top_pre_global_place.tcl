# Port buffers, except on the links

# A buffer on a link port has no room between the pin and its partition, and the placer took such
# buffers into the channels between partitions, which the router could not carry. The partition
# buffers each link just inside its edge.
set links [get_nets -of_objects [get_ports rx*]]
set_dont_touch $links
buffer_ports
unset_dont_touch $links
