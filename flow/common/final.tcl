source [file join [file dirname [info script]] .. common procs.tcl]
set ::clock_tree_built 1
read_settings
open_stage $::env(RESULTS_DIR)/$routed_stage.odb {slow fast}
source [file join $::flow_dir settings final.tcl]
set_propagated_clock [all_clocks]

# filler and decap
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# Decaps draw M1 inside the cells, so the routing is checked again beside them.
file mkdir $::env(RESULTS_DIR)/reports
drt::check_drc -output_file $::env(RESULTS_DIR)/reports/8_final_drc.rpt

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage 8_final

# parasitics for timing across the hierarchy
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef

# fill stays out of the cell count and area
set metrics [stage_metrics]
set fill 0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
    set fill_area [expr {$fill_area + [instance_area $inst]}]
  }
}
dict set metrics cells [expr {[dict get $metrics cells] - $fill}]
dict set metrics cell_area_um2 [format %.1f [expr {[dict get $metrics cell_area_um2] - $fill_area}]]
write_metrics $::env(RESULTS_DIR)/final.metrics [dict merge $metrics [dict create \
  fill_cells $fill drc [drc_count $::env(RESULTS_DIR)/reports/8_final_drc.rpt]]]
