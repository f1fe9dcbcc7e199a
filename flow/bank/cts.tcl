source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/4_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# clock tree
# The memories stay on the clock net. The tree builder gives each memory clock pin a leaf buffer of
# its own under the register tree, at the flops' depth, and clocks it within their spread. Hung on
# the finished tree by hand instead, they came 120 ps late, and hold repair ran out of buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter
set_propagated_clock [all_clocks]

# port budgets against the tree
# The SDC counts port delays from the mean clock arrival at the registers, so it is read again now
# that the tree gives arrivals.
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
check_macros {R0 MY}
check_supplies
check_endpoints

estimate_parasitics -placement
report_stage 5_cts
write_db $::env(RESULTS_DIR)/5_cts.odb
write_metrics $::env(RESULTS_DIR)/5_cts.metrics [stage_metrics]
