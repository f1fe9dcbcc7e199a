source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)
set top $::env(DESIGN_NAME)
set corner $::env(TIMING_CORNER)
set block_spefs $::env(TIMING_BLOCK_SPEFS)
set blocks [dict keys $block_spefs]
set out [file join $::env(RESULTS_DIR) $::env(TIMING_NAME)]
file mkdir $::env(RESULTS_DIR)

read_views $corner
read_design $top $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $block_spefs
set annotation [unannotated_drivers]

# The SDC places the port delays at the mean clock arrival, which it measures once the tree is
# propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return {{} - -}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

# whole design
set metrics [dict create corner $corner]
set summary "flat timing of $top at the $corner corner\n"
append summary "netlists: $::env(TIMING_NETLISTS)\nparasitics: $::env(TIMING_SPEF) [join $block_spefs]\n\n"
append summary [format "%-8s %10s %12s  %s\n" check wns_ps tns_ps "worst path"]
foreach {check side} {setup max hold min} {
  lassign [worst_path $side] slack start end
  set tns [total_negative_slack -$side]
  dict set metrics ${check}_wns_ps [slack_text $slack]
  dict set metrics ${check}_tns_ps [format %.1f $tns]
  dict set metrics ${check}_worst "$start -> $end"
  append summary [format "%-8s %10s %12.1f  %s -> %s\n" $check [slack_text $slack] $tns $start $end]
}

# paths across each block's edge and inside it
set clock_ports [lmap port [get_property [all_clocks] sources] { get_full_name $port }]
set launches {}
foreach cell [all_registers -cells] {
  dict lappend launches [lindex [split [get_full_name $cell] /] 0] $cell
}
set captures {}
foreach pin [all_registers -data_pins] {
  dict lappend captures [lindex [split [get_full_name $pin] /] 0] $pin
}
set groups {}
foreach block $blocks {
  set inputs {}
  foreach pin [get_pins $block/* -filter "direction == input"] {
    if {[get_full_name $pin] ni [lmap port $clock_ports { string cat $block/ $port }]} {
      lappend inputs $pin
    }
  }
  dict set groups $block into [list -through $inputs]
  dict set groups $block out [list -through [get_pins $block/* -filter "direction == output"]]
  dict set groups $block inside [list -from [dict get $launches $block] -to [dict get $captures $block]]
}

# paths within the spine
set spine_launches [concat {*}[dict values [dict remove $launches {*}$blocks]]]
set spine_captures [concat {*}[dict values [dict remove $captures {*}$blocks]]]
dict set groups spine inside [list -from $spine_launches -to $spine_captures]

append summary "\n[format "%-8s %-7s %-6s %10s  %s" block paths check slack_ps "worst path"]\n"
dict for {block directions} $groups {
  dict for {paths selection} $directions {
    foreach {check side} {setup max hold min} {
      lassign [worst_path $side {*}$selection] slack start end
      dict set metrics ${block}_${paths}_${check}_ps [slack_text $slack]
      append summary [format "%-8s %-7s %-6s %10s  %s -> %s\n" $block $paths $check [slack_text $slack] $start $end]
    }
  }
}

# clock arrival at the top's registers and the blocks'
set arrivals [clock_arrivals $top $blocks]
append summary "\nclock arrival in ps\n[clock_table $arrivals $top]"
foreach row $arrivals {
  lassign $row part kind count early least mean most
  dict set metrics [string map {" " _} "${part}_${kind}_mean_ps"] [format %.1f $mean]
}

# verdict
set faults {}
if {[llength [dict get $annotation faults]]} {
  lappend faults "[llength [dict get $annotation faults]] drivers have no parasitics, such as [lrange [dict get $annotation faults] 0 4]"
}
if {[dict get $annotation partial]} {
  lappend faults "[dict get $annotation partial] drivers have parasitics only in part"
}
foreach check {setup hold} {
  set slack [dict get $metrics ${check}_wns_ps]
  if {$slack ne "none" && $slack < 0} {
    lappend faults "$check misses by [expr {-$slack}] ps, [dict get $metrics ${check}_tns_ps] ps in total"
  }
}
dict set metrics unannotated_drivers [llength [dict get $annotation faults]]
dict set metrics result [expr {[llength $faults] ? "FAIL" : "PASS"}]
append summary "\n[expr {[llength $faults] ? "FAIL\n[join $faults \n]" : "PASS"}]\n"

set file [open $out.rpt w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.rpt
dict for {block directions} $groups {
  dict for {paths selection} $directions {
    foreach {check side} {setup max hold min} {
      set file [open $out.rpt a]
      puts $file "\n$block $paths, $check"
      close $file
      report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out.rpt
    }
  }
}
report_clock_latency -digits 1 >> $out.rpt
report_clock_skew -digits 1 >> $out.rpt
report_clock_skew -hold -digits 1 >> $out.rpt

puts $summary
write_metrics $out.metrics $metrics
if {[llength $faults]} {
  error "flat timing of $top at the $corner corner fails: [join $faults {; }]"
}
