name,figure,value
amu_bank,bench_atomics_per_kcycle,2000
amu_bank,bench_latency_cycles,12
amu_bank,cell_area_um2,2368.58
amu_bank,core_area_um2,15599.9
amu_bank,die_area_um2,16165.2
amu_bank,excepted_endpoints,0
amu_bank,exceptions,1
amu_bank,hold_slack_ns,0.008044
amu_bank,period_ns,1.04167
amu_bank,power_mw,66.1802
amu_bank,setup_slack_ns,0.042345
amu_bank,synth_cells,13915
amu_bank,timed_endpoints,13705
amu_bank,wire_length_um,146138
amu_top,bench_atomics_per_kcycle,2000
amu_top,bench_latency_cycles,12
amu_top,cell_area_um2,16637.7
amu_top,core_area_um2,148089
amu_top,die_area_um2,149757
amu_top,excepted_endpoints,0
amu_top,exceptions,1
amu_top,hold_slack_ns,0.012046
amu_top,period_ns,1.04167
amu_top,power_mw,296.229
amu_top,setup_slack_ns,0.029945
amu_top,synth_cells,68277
amu_top,timed_endpoints,131653
amu_top,wire_length_um,1.39394e+06
