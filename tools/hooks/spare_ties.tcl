# Spare tie layers

# Hold the spares' tie nets to the lower layers, so that a metal-only change cuts a tie in those layers alone.
set_net_routing -layers $spare_tie_layers [get_nets $tie_net_names]
puts "hook: [llength $tie_net_names] spare tie nets held to $spare_tie_layers"
