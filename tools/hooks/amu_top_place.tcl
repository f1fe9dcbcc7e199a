# laypnr: no noise cures on wires over the banks or into their pins; no limit asks for them, and at
# global route they took 31,000 buffers and overflowed the hub
set_signoff_parts -noise_cures 0

# laypnr: the banks' scan enable route stays on the layers its budget was derived for, and the
# placement estimate reads their resistance
set_net_routing -layers $scan_enable_route_layers [get_nets scan_enable_banks*]
