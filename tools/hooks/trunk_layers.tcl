# Clock trunk layers

# Hold the trunk nets to the trunk layers in global and detailed routing; the way into a pin may leave them.
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_net_names]
puts "hook: [llength $trunk_net_names] trunk nets held to $clock_trunk_layers"
