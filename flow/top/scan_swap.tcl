source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/2_pdn.odb

# the banks keep their own chains, so only the spine's flops are swapped here
set swapped [swap_scan_flops $scan_twins $scan_enable_port $scan_inverter $scan_exclude]
if {!$swapped} {
  error "no flop found to swap for its scan twin"
}
global_connect
check_supplies 1

set counts [cell_counts]
write_metrics $::env(RESULTS_DIR)/3_scan_swap.metrics [dict create scan_flops $swapped cells [dict get $counts cells]]
write_db $::env(RESULTS_DIR)/3_scan_swap.odb
