set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.65
set max_utilization 66
