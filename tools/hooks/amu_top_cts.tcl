# laypnr: the settings of the placement hook hold through every later stage
set_signoff_parts -noise_cures 0
set_net_routing -layers $scan_enable_route_layers [get_nets scan_enable_banks*]
