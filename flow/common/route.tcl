source [file join [file dirname [info script]] .. common procs.tcl]
set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

if {$step eq "global"} {
  open_stage $::env(RESULTS_DIR)/5_cts.odb {slow fast}
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  set_dont_use $dont_use_cells
  run_hook route

  file mkdir $::env(RESULTS_DIR)/reports
  global_route -congestion_report_file $::env(RESULTS_DIR)/reports/6_congestion.rpt -allow_congestion -verbose

  # repair on the global routes
  # The port delays count from the mean clock arrival, which the routed clock wires move, so the SDC
  # is read again first. Hold buffers go in front of the memory pins, whose hold is the longest.
  estimate_parasitics -global_routing
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/6_congestion.rpt
  check_placement

  global_connect
  check_macros $macro_check
  check_supplies
  check_endpoints

  set congestion [route_estimate]
  estimate_parasitics -global_routing
  report_stage 6_global_route
  set metrics [dict merge [stage_metrics] $congestion]
  write_db $::env(RESULTS_DIR)/6_global_route.odb
  write_metrics $::env(RESULTS_DIR)/6_global_route.metrics $metrics
} else {
  open_stage $::env(RESULTS_DIR)/6_global_route.odb {slow fast}
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  run_hook route

  # A few overflowing tracks at a macro's pin edge clear in detailed routing, but a global route far
  # over capacity would leave violations that it cannot clear.
  set overflow [dict get [read_metrics $::env(RESULTS_DIR)/6_global_route.metrics] overflow]
  if {$overflow > $route_overflow_limit} {
    error "global route leaves $overflow overflowing tracks, over $route_overflow_limit; detailed routing is not started"
  }
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_placement

  # Extraction drops the router's patches, so the database is written first.
  write_db $::env(RESULTS_DIR)/7_route.odb
  write_def $::env(RESULTS_DIR)/7_route.def
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_stage 7_route
  write_metrics $::env(RESULTS_DIR)/7_route.metrics [dict merge [stage_metrics] [dict create drc [drc_count $::env(RESULTS_DIR)/reports/7_route_drc.rpt]]]
}
