# laypnr: the settings of the placement hook hold through every later stage
set_signoff_parts -noise_cures 0
set_net_routing -layers $scan_enable_route_layers [get_nets scan_enable_banks*]

# laypnr: setup repair on the global routes trades area against slack; the top has room to spare
# (RSZ-9933), so the repair may spend more area for each picosecond
set_opt_config -area_per_period 20
