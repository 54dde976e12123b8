# Router hooks for the layout scripts

# Hold nets to a range of routing layers
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}
