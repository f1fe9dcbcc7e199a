source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)
set top $::env(DESIGN_NAME)
set corner $::env(TIMING_CORNER)
set block_spefs $::env(TIMING_BLOCK_SPEFS)
set out [file join $::env(RESULTS_DIR) $::env(TIMING_NAME)]
file mkdir $::env(RESULTS_DIR)

read_views $corner
read_design $top $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $block_spefs
set annotation [unannotated_drivers]
if {[llength [dict get $annotation faults]] || [dict get $annotation partial]} {
  error "[llength [dict get $annotation faults]] drivers have no parasitics and [dict get $annotation partial] have them in part,\
    such as [lrange [dict get $annotation faults] 0 4]"
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set arrivals [clock_arrivals $top [dict keys $block_spefs]]
set table [clock_table $arrivals $top]
set file [open $out.tsv w]
puts $file [join {design corner part kind sinks early_min_ps late_min_ps late_mean_ps late_max_ps skew_ps} \t]
foreach row $arrivals {
  lassign $row part kind count early least mean most
  puts $file [join [list $top $corner $part $kind $count {*}[lmap time [list $early $least $mean $most [expr {$most - $least}]] {
    format %.1f $time
  }]] \t]
}
close $file

set file [open $out.rpt w]
puts $file "clock arrival in $top at the $corner corner, in ps\n\n$table"
close $file
report_clock_latency -digits 1 >> $out.rpt
report_clock_skew -digits 1 >> $out.rpt
report_clock_skew -hold -digits 1 >> $out.rpt
puts $table
