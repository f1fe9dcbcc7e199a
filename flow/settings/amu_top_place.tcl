set signal_layers M2-M7
set clock_layers M4-M7
# At 0.5 the spine's cells spread over the hub, trunk and bands, and paths that cross the trunk
# in one cycle missed by 45 to 72 ps on their wires and buffers.
set place_density 0.75
set max_utilization 66
