# Settings of laypnr's own, which the layout scripts call by name through hook

# Setup repair goes on past an end it cannot meet, so the ends within reach
# still close while one path of the RTL misses the clock by far.
proc hook_before_repair {} {
  set_opt_config -close_reachable 1
}

# Nets that keep to a range of layers, such as M6-M7, in the estimates,
# the routers and the repairs.
proc hook_route_nets {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}
