set ::flow_dir [file normalize [file join [file dirname [info script]] ..]]
set ::stage_start [clock milliseconds]

# one corner, or several for the stages that repair hold
proc read_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_settings {} {
  uplevel #0 [list source [file join $::flow_dir settings platform.tcl]]
  foreach stage {floorplan pdn scan place cts route} {
    set file [file join $::flow_dir settings $::env(DESIGN_NAME)_$stage.tcl]
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}

proc set_parasitics {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::clock_wire_layer
}

# An object pattern that matches nothing only warns in the timer, so a constraint could silently
# fall away: stop the stage instead.
proc read_constraints {sdc} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  tee -quiet -variable log [list read_sdc $sdc]
  if {$log ne ""} {
    puts $log
  }
  set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $log]
  if {[llength $misses]} {
    error "[llength $misses] constraints in $sdc match nothing"
  }
}

proc open_stage {odb {corners slow}} {
  read_settings
  set_thread_count $::env(NUM_CORES)
  read_views $corners
  read_db $odb
  read_constraints $::env(SDC_FILE)
  set_parasitics
}

# A tool's own commands stay out of the flow, in a hook named after the level and the stage.
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook [file join $::env(FLOW_HOOKS) $::env(DESIGN_NAME)_$stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc dbu {microns} {
  expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc snap {value pitch {offset 0}} {
  expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}
}

# distance between the tracks of a layer across its direction, in microns
proc track_pitch {layer} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $layer]
  set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  microns [expr {[lindex $along 1] - [lindex $along 0]}]
}

# instances of one master, in the order of the indices that pattern captures from their names
proc instances_by_index {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    set indices [lrange [regexp -inline $pattern $name] 1 end]
    if {![llength $indices]} {
      error "macro $name does not match $pattern"
    }
    lappend found [list $indices $inst]
  }
  set order [lsort -index 0 -dictionary $found]
  return $order
}

# bus bits of a port in index order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set plain [string map {\\ ""} $port]
    if {$plain eq $name} {
      return [list $port]
    }
    set head [string length $name]
    if {[string range $plain 0 $head] eq "$name\[" && [scan [string range $plain $head end] {[%d]%s} index rest] == 1} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "port $name not found"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc instance_area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# cells, taps and macros over the core, which may be a polygon
proc utilization {} {
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set core_area 0.0
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set core_area [expr {$core_area + [microns [lindex $a 0]] * [microns [lindex $b 1]] - [microns [lindex $b 0]] * [microns [lindex $a 1]]}]
  }
  set core_area [expr {abs($core_area) / 2}]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
    set used [expr {$used + [instance_area $inst]}]
  }
  expr {100.0 * $used / $core_area}
}

proc cell_counts {} {
  set counts [dict create cells 0 taps 0 macros 0 flops 0 buffers 0 area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } else {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + [instance_area $inst]}]
      set name [$master getName]
      if {[regexp {^(S?DFF|SDF)} $name]} {
        dict incr counts flops
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers
      }
    }
  }
  return $counts
}

# every macro fixed, inside the core, on the grid, in an allowed orientation and clear of the others
proc check_macros {{orientations {R0 MY MX R180}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# every supply pin on a supply net of its kind, and each supply net one connected grid
proc check_supplies {{floorplan 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {$floorplan} {
      check_power_grid -net [$net getName] -floorplanning
    } else {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected"
}

proc check_endpoints {} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
  if {[regexp {Warning: There (is|are) (\d+)} $log]} {
    puts $log
    error "timing constraints leave pins unconstrained"
  }
  puts "endpoints: every endpoint constrained"
}

# plain flops become their scan twins, shift enable on SE and SI left for stitching
proc swap_scan_flops {twins enable_port inverter exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set inverter_master [$db findMaster $inverter]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[llength [lsearch -all -inline -glob -nocase $exclude $name]]} continue
    foreach {pattern twin invert} $twins {
      if {![regexp "^$pattern\$" $master]} continue
      regsub "^$pattern\$" $master $twin twin
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        error "scan twin $twin of $master not found"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $twin_master $name]
      [$flop findITerm CLK] connect [dict get $nets CLK]
      [$flop findITerm D] connect [dict get $nets D]
      [$flop findITerm SE] connect $enable
      if {$invert} {
        set inner [odb::dbNet_create $block "${name}_scan_qn"]
        [$flop findITerm QN] connect $inner
        set restore [odb::dbInst_create $block $inverter_master "${name}_scan_inverter"]
        [$restore findITerm A] connect $inner
        [$restore findITerm Y] connect [dict get $nets Q]
        incr inverted
      } else {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
      incr swapped
      break
    }
  }
  puts "scan: $swapped flops swapped, $inverted of them with an inverter behind QN"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over bands of rows, northward when up is 1
proc serpentine {flops band up} {
  set keyed {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    set row [expr {$y / $band}]
    if {!$up} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

# SDFH gives only QN, so every stage inverts what it passes on. The chain file marks the flops that
# hold the complement of the bit shifted in, and the scan output gives the last one's complement.
proc connect_chain {chain order in_port out_port out {segments {}}} {
  set block [ord::get_db_block]
  set previous [port_net $block [lindex [port_bits $in_port] $chain]]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $previous
    }
    set row [list $chain $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}]]
    if {[dict size $segments]} {
      lappend row [dict get $segments $inst]
    }
    puts $out [join $row \t]
    incr position
  }
  set bterm [$block findBTerm [lindex [port_bits $out_port] $chain]]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    release_tie $tied
  }
  $bterm connect $previous
  puts "scan: chain $chain has $position flops"
}

# Chains take equal shares of the flops in strips from west to east. Each runs north through the west
# half of its strip and back south through the east half, so it starts and ends near its own ports.
proc stitch_scan_chains {chains in_port out_port band chain_file} {
  set band [dbu $band]
  set keyed {}
  foreach inst [scan_flops] {
    lassign [instance_center $inst] x y
    lappend keyed [list $x $inst]
  }
  set flops [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set total [llength $flops]
  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance\tinverted"
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains)}]
    set strip [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count
    set half [expr {$count / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $strip $half end] $band 0]]
    connect_chain $chain $order $in_port $out_port $out
  }
  close $out
}

# the clock gate that drives a flop's clock net, or ungated
proc clock_gate_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [string map {\\ ""} [[$driver getInst] getName]]
  }
  return ungated
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops taken nearest first from a point, which ends at the last one
proc nearest_first {flops here_name} {
  upvar $here_name here
  set order [nearest_items [lmap inst $flops { list $inst {*}[instance_center $inst] }] $here]
  set here [lrange [lindex $order end] 1 2]
  lmap item $order { lindex $item 0 }
}

# A hop between flops behind two clock gates needs hold buffers for the derate of both clock paths
# below the point where they part, high in the tree. The flops behind each gate in one square tile
# therefore form a segment, and the ungated flops one segment per larger tile. Segments are taken
# nearest first from the scan input ports, and so are the flops within each, and the sequence is
# cut into equal chains, so that a chain changes gate only between its segments.
proc stitch_chains_by_segment {chains in_port out_port tile gate_tile chain_file} {
  set block [ord::get_db_block]
  set tile [dbu $tile]
  set gate_tile [dbu $gate_tile]
  set members {}
  set segments {}
  foreach inst [scan_flops] {
    set gate [clock_gate_of $inst]
    lassign [instance_center $inst] x y
    if {$gate eq "ungated"} {
      set gate "tile_[expr {$x / $tile}]_[expr {$y / $tile}]"
    } else {
      set gate "${gate}_tile_[expr {$x / $gate_tile}]_[expr {$y / $gate_tile}]"
    }
    dict lappend members $gate $inst
    dict set segments $inst $gate
  }
  set centres {}
  dict for {segment flops} $members {
    set x 0
    set y 0
    foreach inst $flops {
      lassign [instance_center $inst] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    dict set centres $segment [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }

  set pin [[lindex [[$block findBTerm [lindex [port_bits $in_port] 0]] getBPins] 0] getBBox]
  set here [list [$pin xMin] [$pin yMin]]
  set flops {}
  while {[dict size $centres]} {
    set nearest ""
    dict for {segment centre} $centres {
      set gap [distance $here $centre]
      if {$nearest eq "" || $gap < $best} {
        set nearest $segment
        set best $gap
      }
    }
    lappend flops {*}[nearest_first [dict get $members $nearest] here]
    dict unset centres $nearest
  }

  set total [llength $flops]
  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance\tinverted\tsegment"
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains)}]
    connect_chain $chain [lrange $flops $first [expr {$first + $count - 1}]] $in_port $out_port $out $segments
    incr first $count
  }
  close $out
  puts "scan: [dict size $members] segments in $chains chains"
}

# 2-opt on an open path of items {name x y} from a fixed point: a stretch is turned round wherever
# that shortens the path
proc shorten_path {items start} {
  set points [concat [list [list "" {*}$start]] $items]
  set count [llength $points]
  set last [expr {$count - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] - ax ay
      lassign [lindex $points $i] - bx by
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        lassign [lindex $points $j] - cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$j < $count - 1} {
          lassign [lindex $points [expr {$j + 1}]] - dx dy
          incr before [expr {abs($dx - $cx) + abs($dy - $cy)}]
          incr after [expr {abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set improved 1
          lassign [lindex $points $i] - bx by
        }
      }
    }
  }
  lrange $points 1 end
}

# items {name x y} taken nearest first from a point
proc nearest_items {items start} {
  set order {}
  lassign $start x y
  while {[llength $items]} {
    set best -1
    set index 0
    foreach item $items {
      set gap [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best < 0 || $gap < $best} {
        set best $gap
        set pick $index
      }
      incr index
    }
    set item [lindex $items $pick]
    lappend order $item
    lassign $item - x y
    set items [lreplace $items $pick $pick]
  }
  return $order
}

# Once the tree is built, each chain visits the flops of each of its segments leaf net by leaf net:
# next the leaf with the flop nearest to the one before, and within a leaf the nearest flop first,
# with the path then shortened by 2-opt. A hop within one leaf net needs no hold buffer, and one
# between two leaves of a segment stays below its clock gate.
proc order_segments_by_leaf {chains placed_file chain_file} {
  set block [ord::get_db_block]
  set by_name {}
  foreach inst [scan_flops] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  set order {}
  set segments {}
  set in [open $placed_file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name inverted segment
    set inst [dict get $by_name $name]
    dict lappend order $chain $inst
    dict set segments $inst $segment
  }
  close $in

  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance\tinverted\tsegment"
  set leaf_hops 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stitched [dict get $order $chain]

    # The first and last flops keep their places, so that the scan ports' paths stay as they are.
    # Repair may share those paths with functional logic, such as an inverter that drives a
    # response port and the scan output alike.
    set first [lindex $stitched 0]
    set last [lindex $stitched end]
    set runs {}
    foreach inst [lrange $stitched 1 end-1] {
      dict lappend runs [dict get $segments $inst] $inst
    }
    set here [instance_center $first]
    set visit [list $first]
    dict for {segment flops} $runs {
      set leaves {}
      foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[instance_center $inst]]
      }
      while {[dict size $leaves]} {
        lassign $here x y
        set best -1
        dict for {leaf members} $leaves {
          foreach item $members {
            set gap [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best < 0 || $gap < $best} {
              set best $gap
              set nearest $leaf
            }
          }
        }
        set path [shorten_path [nearest_items [dict get $leaves $nearest] $here] $here]
        lappend visit {*}[lmap item $path { lindex $item 0 }]
        set here [lrange [lindex $path end] 1 2]
        dict unset leaves $nearest
        incr leaf_hops
      }
    }
    lappend visit $last

    set previous [[$first findITerm SI] getNet]
    set position 0
    foreach inst $visit {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $out [join [list $chain $position [string map {\\ ""} [$inst getName]] [expr {$position % 2}] \
        [dict get $segments $inst]] \t]
      incr position
    }
  }
  close $out

  # repeaters of the old hops, left without loads
  set removed 0
  set idle 1
  while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set idle 1
      }
    }
  }
  puts "scan: chains ordered by leaf net within their segments, $leaf_hops leaf runs, $removed idle repeaters removed"
}

# drop a constant net and its tie cell once nothing reads it
proc release_tie {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc timing_summary {} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict create wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] worst_start $start worst_end $end
}

proc write_metrics {file metrics} {
  dict set metrics runtime_s [format %.0f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  set out [open $file w]
  dict for {key value} $metrics {
    puts $out "$key\t$value"
  }
  close $out
  dict for {key value} $metrics {
    puts [format "%-16s %s" $key $value]
  }
}

# usage and overflow from the global router's closing table
proc route_estimate {} {
  tee -quiet -variable log {global_route -verbose -allow_congestion}
  set found [regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $log -> usage horizontal vertical overflow]
  if {!$found} {
    puts $log
    error "global route gave no congestion table"
  }
  set tightest ""
  regexp -line {Tightest area (.*)$} $log -> tightest
  dict create route_usage_pct $usage overflow $overflow overflow_h $horizontal overflow_v $vertical tightest $tightest
}

# Fixes a cell on the free site nearest to a point, so that the placers build around it.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [dbu $x]
  set y [dbu $y]
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced]} {
      set box [$other getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set along [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set away [expr {abs(($along + $width / 2) - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend rows [list $away $along $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item away along row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {$origin + round(double($along - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {$first + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set free 1
      foreach other $taken {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site near [microns $x] [microns $y] for [$inst getName]"
}

proc point_along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

proc inside_any {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Repeater sites along a path of straight legs, in microns, at most step apart and ending at the
# path's end. No cell can stand on a macro, so a repeater also goes where the path is about to
# cross one, and each stretch between such feet is split evenly.
proc repeater_points {path step boxes} {
  set total 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set resolution 0.1
  set breaks {}
  set free 1
  for {set distance 0.0} {$distance < $total} {set distance [expr {$distance + $resolution}]} {
    set clear [expr {![inside_any [point_along $path $distance] $boxes]}]
    if {$free && !$clear} {
      lappend breaks [expr {$distance - $resolution}]
    }
    set free $clear
  }
  lappend breaks $total
  set points {}
  set start 0.0
  foreach end $breaks {
    set count [expr {max(1, int(ceil(($end - $start) / $step - 1e-6)))}]
    for {set index 1} {$index <= $count} {incr index} {
      set distance [expr {$start + ($end - $start) * $index / $count}]
      while {[inside_any [point_along $path $distance] $boxes]} {
        set distance [expr {$distance + $resolution}]
      }
      lappend points [point_along $path $distance]
    }
    set start $end
  }
  return $points
}

# Shares a net's loads out to one new driver in each square tile of the core that holds some, placed
# at the middle of its loads. Repair then builds a shallow tree below each driver and one across them.
proc split_by_tile {net master tile prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set side [dbu $tile]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {$x / $side}] [expr {$y / $side}]" [list $iterm $x $y]
  }
  set drivers {}
  dict for {key loads} $groups {
    set name ${prefix}_[join $key _]
    set driver [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach load $loads {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $output
      incr x $load_x
      incr y $load_y
    }
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $driver setLocation [expr {$x / [llength $loads] - [$master getWidth] / 2}] [expr {$y / [llength $loads]}]
    $driver setPlacementStatus PLACED
    $driver setDoNotTouch 1
    lappend drivers $driver
  }
  puts "[$net getName]: [llength $drivers] drivers in tiles of $tile um"
  return $drivers
}

proc hold_summary {} {
  dict create hold_wns_ps [format %.1f [worst_slack -min]] hold_tns_ps [format %.1f [total_negative_slack -min]]
}

proc stage_metrics {} {
  set counts [cell_counts]
  dict merge [timing_summary] [hold_summary] [dict create \
    utilization_pct [format %.2f [utilization]] cells [dict get $counts cells] flops [dict get $counts flops] \
    buffers [dict get $counts buffers] taps [dict get $counts taps] macros [dict get $counts macros] \
    cell_area_um2 [format %.1f [dict get $counts area]]]
}

proc report_stage {stage} {
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  report_clock_skew -digits 1 > $reports/${stage}_clock.rpt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt
}

proc read_metrics {file} {
  set in [open $file]
  set metrics {}
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] key value
    dict set metrics $key $value
  }
  close $in
  return $metrics
}

# violations in a report of the detailed router's checker
proc drc_count {report} {
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}
