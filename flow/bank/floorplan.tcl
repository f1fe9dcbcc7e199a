source [file join [file dirname [info script]] .. common procs.tcl]
read_settings
set_thread_count $::env(NUM_CORES)
read_views slow
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# macros by name
set data_masters [$db findMaster $data_macro_master]
set macro_width [microns [$data_masters getWidth]]
set macro_height [microns [$data_masters getHeight]]
set slices {}
foreach item [instances_by_index $data_macro_master $data_macro_pattern] {
  lassign $item indices inst
  lassign $indices group slice
  dict set slices $slice $group $inst
}
set reqbufs [lmap item [instances_by_index $reqbuf_macro_master $reqbuf_macro_pattern] { lindex $item 1 }]
set reqbuf_master [$db findMaster $reqbuf_macro_master]
set reqbuf_width [microns [$reqbuf_master getWidth]]
set reqbuf_height [microns [$reqbuf_master getHeight]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# core width from the data row
# Each slice is a pair of macros whose pin edges face across a channel, and pairs stand back to back.
set pair_pitch [expr {2 * $macro_width + $data_pin_channel + $data_pair_gap}]
set data_x {}
set right 0.0
dict for {slice groups} $slices {
  set base [expr {$slice * $pair_pitch}]
  set west [snap $base $site_width]
  set east [snap [expr {$base + $macro_width + $data_pin_channel}] $site_width]
  dict set data_x $slice [list $west $east]
  set right [expr {max($right, $east + $macro_width)}]
}
set core_width [expr {ceil($right / $site_width - 1e-6) * $site_width}]

# core height from the utilization
# The swap to scan flops and the taps are counted ahead, so the outline holds at the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [instance_area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [instance_area $inst]}]
  foreach {pattern twin invert} $scan_twins {
    if {![regsub "^$pattern\$" [$master getName] $twin twin]} continue
    set twin_master [$db findMaster $twin]
    set growth [expr {[microns [$twin_master getWidth]] - [microns [$master getWidth]]}]
    if {$invert} {
      set growth [expr {$growth + [microns [[$db findMaster $scan_inverter] getWidth]]}]
    }
    set cell_area [expr {$cell_area + $growth * $row_height}]
    break
  }
}
set tap_area [expr {[microns [[$db findMaster $tap_master] getWidth]] * $row_height}]
if {$core_height eq ""} {
  set core_height 100.0
  for {set pass 0} {$pass < 4} {incr pass} {
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set need [expr {$cell_area + $macro_area + $taps * $tap_area}]
    set core_height [expr {$need / ($core_utilization / 100.0) / $core_width}]
  }
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

# data macros along the north edge
# The macros' M4 pins sit on their tracks when a macro's bottom edge is on the M4 pitch.
set core_top [expr {$core_margin + $core_height}]
set m4_pitch [track_pitch M4]
set data_y [snap [expr {$core_top - $macro_height}] $m4_pitch]
dict for {slice groups} $slices {
  lassign [dict get $data_x $slice] west east
  place_macro -macro_name [[dict get $groups 0] getName] -location [list [expr {$core_margin + $west}] $data_y] -orientation MY -exact
  place_macro -macro_name [[dict get $groups 1] getName] -location [list [expr {$core_margin + $east}] $data_y] -orientation R0 -exact
}

# request buffer row across the middle of the logic
set logic_height [expr {$data_y - $macro_halo - $core_margin}]
set reqbuf_y [snap [expr {$core_margin + $reqbuf_row_height * $logic_height - $reqbuf_height / 2}] $m4_pitch]
set step [expr {$core_width / [llength $reqbufs]}]
set index 0
foreach inst $reqbufs {
  set x [snap [expr {($index + 0.5) * $step - $reqbuf_width / 2}] $site_width]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $x}] $reqbuf_y] -orientation R0 -exact
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
check_macros {R0 MY}

# taps
# The rows are cut a halo away from every macro, which keeps cells out of the pin channels' edges too.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the south edge in payload bit order
# A slice's data bits stand under its macro pair with their byte enables between the bytes, the
# slice's scan chain ports at either end, and the control group at the east end. Clock, reset and
# shift enable go to the middle, which halves the reach of their trees.
set order {}
set slice_count [dict size $slices]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  if {$slice == $slice_count / 2} {
    foreach port $center_ports {
      lappend order {*}[port_bits $port]
    }
  }
  lappend order [lindex [port_bits $scan_in_port] $slice]
  set bytes [expr {[llength [port_bits [lindex $slice_byte_ports 0]]] / $slice_count}]
  for {set byte 0} {$byte < $bytes} {incr byte} {
    foreach port $slice_byte_ports {
      lappend order [lindex [port_bits $port] [expr {$slice * $bytes + $byte}]]
    }
    set width [expr {[llength [port_bits [lindex $slice_ports 0]]] / $slice_count / $bytes}]
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach port $slice_ports {
        lappend order [lindex [port_bits $port] [expr {($slice * $bytes + $byte) * $width + $bit}]]
      }
    }
  }
  lappend order [lindex [port_bits $scan_out_port] $slice]
}
foreach port $control_ports {
  lappend order {*}[port_bits $port]
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing {}
foreach port $ports {
  if {$port ni $order} {
    lappend missing $port
  }
}
if {[llength $missing] || [llength $order] != [llength [lsort -unique $order]]} {
  error "pin order leaves out [lrange $missing 0 9] or repeats a port"
}

set layer [$tech findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {$core_width / [llength $order]}]
set index 0
foreach port $order {
  set want [dbu [expr {$core_margin + ($index + 0.5) * $pitch}]]
  set track [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $want])}]]
  place_pin -pin_name $port -layer $pin_layer -location [list [microns $track] 0] -force_to_die_boundary
  incr index
}

set counts [cell_counts]
write_metrics $::env(RESULTS_DIR)/1_floorplan.metrics [dict create \
  die_um [format "%.3f x %.3f" $die_width $die_height] \
  core_um [format "%.3f x %.3f" $core_width $core_height] \
  utilization_pct [format %.2f [utilization]] \
  cells [dict get $counts cells] taps [dict get $counts taps] macros [dict get $counts macros]]
write_db $::env(RESULTS_DIR)/1_floorplan.odb
