source [file join [file dirname [info script]] .. common procs.tcl]
read_settings
set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
read_views $corner
read_db $::env(RESULTS_DIR)/4_place.odb

# constraints without driving cells
# The timing model would count the clock port's driving cell into every arc, so it is written without them.
set in [open $::env(SDC_FILE)]
set text [regsub -all {\\\n} [read $in] " "]
close $in
set views_sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_views.sdc
set out [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $out
read_constraints $views_sdc
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
