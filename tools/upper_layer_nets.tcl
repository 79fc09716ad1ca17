# Layer range for the nets in upper_layer_nets, kept by the router and by repair (the router's own command)
set_net_routing -layers M5-M7 {*}$upper_layer_nets
puts "upper layers: [llength $upper_layer_nets] nets on M5 to M7"
