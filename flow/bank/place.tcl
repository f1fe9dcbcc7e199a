source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/3_scan_swap.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# first placement, for the scan order
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_band $::env(RESULTS_DIR)/scan_chains.tsv

# port buffers
# The ports are buffered once the chains are stitched, because the last flop of each chain drives
# its scan output straight.
buffer_ports -inputs -outputs -max_utilization $max_utilization

# timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

global_connect
check_macros {R0 MY}
check_supplies
check_endpoints

estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(RESULTS_DIR)/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/4_place_limits.rpt
report_net -connections [get_name [get_nets -of_objects [get_ports $scan_enable_port]]] > $::env(RESULTS_DIR)/reports/4_place_scan_enable.rpt

set counts [cell_counts]
set metrics [dict merge [timing_summary] [dict create \
  utilization_pct [format %.2f [utilization]] cells [dict get $counts cells] flops [dict get $counts flops] \
  buffers [dict get $counts buffers] taps [dict get $counts taps] macros [dict get $counts macros] \
  cell_area_um2 [format %.1f [dict get $counts area]]]]
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v

# congestion estimate
write_metrics $::env(RESULTS_DIR)/4_place.metrics [dict merge $metrics [route_estimate]]
