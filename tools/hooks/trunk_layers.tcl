# Clock trunk layers
# Keep the trunk nets on M5 and M6 with the router's own per-net layer range
set_net_routing -layers M5-M6 [get_nets $trunk_nets]
