source [file join [file dirname [info script]] .. common procs.tcl]
read_settings
source [file join $::flow_dir settings final.tcl]
set_thread_count $::env(NUM_CORES)
set view $::env(VIEW)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_views [expr {$view eq "liberty" ? $::env(VIEW_CORNER) : "slow"}]
read_db $::env(RESULTS_DIR)/final.odb

if {$view eq "spef"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
} elseif {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
} elseif {$view eq "netlist"} {
  write_verilog -remove_cells $physical_cells $out/$name.v
} else {
  set ::clock_tree_built 1
  read_spef $out/$name.spef
  set sdc $::env(SDC_FILE)

  # constraints without driving cells
  # The timing model would count the clock port's driving cell into every arc, so the views are
  # written from the SDC without it.
  if {$view eq "liberty"} {
    set in [open $sdc]
    set text [regsub -all {\\\n} [read $in] " "]
    close $in
    set sdc $::env(RESULTS_DIR)/${name}_handoff.sdc
    set file [open $sdc w]
    foreach line [split $text \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $file $line
      }
    }
    close $file
  }
  read_constraints $sdc
  set_propagated_clock [all_clocks]

  if {$view eq "liberty"} {
    write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $out/${name}_$::env(VIEW_CORNER).lib
  } else {
    write_sdc -map_hpins $out/$name.$::env(VIEW_MODE).sdc
  }
}
