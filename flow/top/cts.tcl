source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/4_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook cts

# clock tree
# The banks' clock pins are sinks like the spine's flops. Their views carry the bank's own tree as
# a clock tree path, so the tree reaches each bank pin that much earlier than the flops.
# Skew is bounded, so that the tree spends none on setup and hold repair works against even arrivals.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
order_segments_by_leaf $scan_chains $::env(RESULTS_DIR)/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains_cts.tsv

# port budgets against the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
check_macros [dict values $macro_orientations]
check_supplies
check_endpoints

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew -digits 1 > $::env(RESULTS_DIR)/reports/5_cts_skew.rpt
write_db $::env(RESULTS_DIR)/5_cts.odb
write_metrics $::env(RESULTS_DIR)/5_cts.metrics [stage_metrics]
