source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/3_scan_swap.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook place

# first placement, for the scan order
global_placement -density $place_density
stitch_chains_by_segment $scan_chains $scan_in_port $scan_out_port $scan_segment_tile $scan_gate_tile \
  $::env(RESULTS_DIR)/scan_chains.tsv

# port buffers
# Repair had buffered most ports, but 66 inputs still met logic straight. The ports are buffered once
# the chains are stitched, because the last flop of each chain drives its scan output straight.
buffer_ports -inputs -outputs -max_utilization $max_utilization

# spine scan enable tree
# Repair alone built the spine's SE tree for its 25,000 loads thirteen levels deep, wandering over the
# hub, and missed setup at the SE pins. The loads are first shared out to a driver in each tile,
# placed among them, so that repair builds shallow trees below the drivers and one across them.
split_by_tile [[ord::get_db_block] findNet scan_enable_spine] $scan_enable_buffer $scan_enable_tile scan_enable_tile

# timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# scan enable fanout
# Repair leaves some nets of the SE tree with up to 58 loads, where its drivers still meet the slew
# limit. Each such net is shared out over more drivers, by position, so that none drives more
# than the tree's fanout limit.
proc scan_enable_nets {port} {
  set nets {}
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc share_scan_enable {round} {
  global scan_enable_buffer scan_enable_port scan_enable_fanout
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set shared 0
  foreach net [scan_enable_nets $scan_enable_port] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $scan_enable_fanout} continue
    set groups [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set name "[$net getName]_share${round}_$group"
      set driver [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
      set output [odb::dbNet_create [ord::get_db_block] $name]
      set x 0
      set y 0
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      foreach load $members {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $output
      $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $driver setPlacementStatus PLACED
    }
    incr shared
  }
  puts "scan enable: $shared nets shared out to at most $scan_enable_fanout loads"
}
share_scan_enable 0
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
repair_timing -setup -skip_pin_swap

# Setup repair buffers the SE tree again, and can leave a net over the fanout limit.
share_scan_enable 1
detailed_placement
check_placement

global_connect
check_macros [dict values $macro_orientations]
check_supplies
check_endpoints

estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(RESULTS_DIR)/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(RESULTS_DIR)/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/4_place_limits.rpt

set counts [cell_counts]
set metrics [dict merge [timing_summary] [dict create \
  utilization_pct [format %.2f [utilization]] cells [dict get $counts cells] flops [dict get $counts flops] \
  buffers [dict get $counts buffers] taps [dict get $counts taps] macros [dict get $counts macros] cell_area_um2 [format %.1f [dict get $counts area]]]]
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v

# congestion estimate
write_metrics $::env(RESULTS_DIR)/4_place.metrics [dict merge $metrics [route_estimate]]
