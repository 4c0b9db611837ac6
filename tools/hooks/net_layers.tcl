# Net layers

# Hold the listed nets to the listed layers in global and detailed routing.
set_net_routing -layers $held_layers [get_nets $held_net_names]
puts "hook: [llength $held_net_names] nets held to $held_layers"
