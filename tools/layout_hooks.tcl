# Settings of laypnr's own, which the layout scripts call by name through hook

# Setup repair goes on past an end it cannot meet, so the ends within reach
# still close while one path of the RTL misses the clock by far.
proc hook_before_repair {} {
  set_opt_config -close_reachable 1
}
