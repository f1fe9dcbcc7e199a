source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/2_pdn.odb

# the banks keep their own chains, so only the spine's flops are swapped here
set swapped [swap_scan_flops $scan_twins $scan_enable_port $scan_inverter $scan_exclude]
if {!$swapped} {
  error "no flop found to swap for its scan twin"
}

# bank scan enable
# The bank pins get a repeated route of their own from the port. Left among the spine's SE pins,
# they ended up at the far end of the tree that repair builds for those 25,000 loads, although the
# bank budget leaves them the least time. Each mirrored pair is fed from a junction in its band,
# between its two pins, and the route keeps to the upper layers.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]
set buffer [$db findMaster $scan_enable_buffer]
set pairs {}
set spine_loads {}
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_pattern [$inst getName] -> index]} {
    dict lappend pairs [expr {$index / 2}] $iterm
  } else {
    lappend spine_loads $iterm
  }
}

set pin [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set spine_root [odb::dbInst_create $block $buffer scan_enable_spine_buffer]
set spine_net [odb::dbNet_create $block scan_enable_spine]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $spine_net
}
[$spine_root findITerm A] connect $enable
[$spine_root findITerm Y] connect $spine_net
place_near $spine_root $pin_x $pin_y

set root [odb::dbInst_create $block $buffer scan_enable_banks_buffer]
set root_net [odb::dbNet_create $block scan_enable_banks]
[$root findITerm A] connect $enable
[$root findITerm Y] connect $root_net
place_near $root $pin_x $pin_y
set route_insts [list $spine_root $root]
set route_nets [list $enable $root_net]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
lassign [lmap value [instance_center $root] { microns $value }] root_x root_y
dict for {pair iterms} $pairs {
  set junction_x 0.0
  set junction_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set junction_x [expr {$junction_x + [microns $x] / [llength $iterms]}]
    set junction_y [expr {$junction_y + [microns $y] / [llength $iterms]}]
  }
  set path [list [list $root_x $root_y] [list $junction_x $root_y] [list $junction_x $junction_y]]
  set previous $root_net
  set index 1
  foreach point [repeater_points $path $scan_enable_step $macros] {
    set name scan_enable_banks_${pair}_$index
    set repeater [odb::dbInst_create $block $buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    place_near $repeater {*}$point
    puts [format "scan: %s at %.1f %.1f" $name {*}$point]
    lappend route_insts $repeater
    lappend route_nets $net
    set previous $net
    incr index
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $previous
  }
}
foreach inst $route_insts {
  $inst setDoNotTouch 1
}
foreach net $route_nets {
  $net setDoNotTouch 1
}

global_connect
check_supplies 1

set counts [cell_counts]
write_metrics $::env(RESULTS_DIR)/3_scan_swap.metrics [dict create scan_flops $swapped \
  scan_enable_repeaters [expr {[llength $route_insts] - 1}] cells [dict get $counts cells]]
write_db $::env(RESULTS_DIR)/3_scan_swap.odb
