# laypnr: the banks' scan enable route stays on the layers its budget was derived for, and the
# placement estimate reads their resistance
set_net_routing -layers $scan_enable_route_layers [get_nets scan_enable_banks*]
