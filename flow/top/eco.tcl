source [file join [file dirname [info script]] .. common procs.tcl]
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/7_route.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook eco
set block [ord::get_db_block]

# pins of every signal net as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin]]
  }
  lsort $pins
}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed [$net getName] [net_pins $net]
}

# setup and hold on the routed wires
# The routed clock wires move arrivals by some picoseconds, which leaves the ingress inputs short
# of hold at the fast corner. Setup is repaired first, by sizing on the extracted wires, so that
# the hold buffers then see the final drive strengths.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
file mkdir $::env(RESULTS_DIR)/reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(RESULTS_DIR)/reports/7_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(RESULTS_DIR)/reports/7_eco_hold_before.rpt
set before [hold_summary]
set setup_before [format %.1f [worst_slack -max]]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# nets whose pins were added, removed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_placement
global_connect
check_supplies

write_db $::env(RESULTS_DIR)/7_eco.odb
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 7_eco
write_metrics $::env(RESULTS_DIR)/7_eco.metrics [dict merge [stage_metrics] [dict create rerouted_nets $rerouted \
  hold_before_ps [dict get $before hold_wns_ps] setup_before_ps $setup_before drc [drc_count $::env(RESULTS_DIR)/reports/7_eco_drc.rpt]]]
