# Layer range for the nets in upper_layer_nets, kept by the router and by repair (the router's own command)
if {![info exists upper_layers]} {
  set upper_layers M5-M7
}
set_net_routing -layers $upper_layers {*}$upper_layer_nets
puts "upper layers: [llength $upper_layer_nets] nets on $upper_layers"
