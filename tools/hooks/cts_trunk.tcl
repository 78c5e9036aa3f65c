set_net_routing -layers M6-M7 $::trunk_nets
