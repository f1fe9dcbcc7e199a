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

# banks by index
set banks [instances_by_index $bank_master $bank_pattern]
if {[llength $banks] != 4} {
  error "expected four instances of $bank_master, found [llength $banks]"
}
set bank [$db findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# outline
# The east column hangs from the notch, which takes a third of the height, so the height follows
# from that column: notch, bank 2, band B, bank 3.
set margin $core_margin
set width [expr {2 * $margin + 2 * $bank_width + $trunk_width}]
set width [expr {ceil($width / $site_width) * $site_width}]
set east_column [expr {2 * $bank_height + $band_b_height + 2 * $margin}]
set height [expr {ceil($east_column / (1.0 - $notch_share) / (2 * $row_height)) * 2 * $row_height}]
set notch_height [expr {$height - $east_column}]
set notch_x [snap [expr {$width * (1.0 - $notch_share)}] $site_width]
set notch_y [expr {$height - $notch_height}]
set hub_top [expr {$height - $margin - 2 * $bank_height - $band_a_height}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, hub %.3f um high" \
  $width $height [expr {$width - $notch_x}] $notch_height $hub_top]

# The die is the rectangle less its north-east corner, so the router stop's area holds no row,
# pin or wire of this level.
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site [$site getName]
source $::env(MAKE_TRACKS)

# banks
# Banks 0 and 1 form the west column about band A, banks 2 and 3 the east one about band B, and
# each column is a mirrored pair, so every bank faces its band with its pins.
set east [expr {$margin + $bank_width + $trunk_width}]
set pin_layer [$tech findLayer M5]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach item $banks {
  lassign $item index inst
  set name [$inst getName]
  if {$index < 2} {
    set x $margin
    set y [expr {$index ? $hub_top : $height - $margin - $bank_height}]
  } else {
    set x $east
    set y [expr {$index == 2 ? $notch_y - $margin - $bank_height : $margin}]
  }
  # A bank edge off the row grid left a row half under its halo, whose rail no strap reached
  # (1.5% of drop on VDD there), so every bank and its halo stand on whole rows.
  set y [snap $y $row_height $margin]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $macro_orientations $name] -exact
  # mirrored copies reverse the pin order, so each copy is moved onto the M5 tracks by its own pins
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set offset [expr {($center - [lindex $tracks 0]) % $pitch}]
    if {$offset} {
      set core_box [$block getCoreArea]
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      foreach shift [list [expr {-$offset}] [expr {$pitch - $offset}]] {
        $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
        set moved [$inst getBBox]
        if {[$moved xMin] >= [$core_box xMin] && [$moved xMax] <= [$core_box xMax]} break
      }
    }
    break
  }
  $inst setPlacementStatus LOCKED
}
check_macros [dict values $macro_orientations]

# band B's mouth
# Every wire to banks 2 and 3 enters band B between the trunk and the first tens of microns of the
# band, so the placer keeps its cells out of that box and leaves the tracks to those wires.
set mouth [list [expr {$margin + $bank_width}] [expr {$margin + $bank_height}] \
  [expr {$east + $mouth_depth}] [expr {$notch_y - $margin - $bank_height}]]
set keepout [odb::dbBlockage_create $block {*}[lmap value $mouth {dbu $value}]]
$keepout setSoft

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Requests and their control enter on the west edge beside the hub, responses leave on the south
# edge below the hub and the trunk, and invalidations leave on the notch's west edge.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [string map {\\ ""} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# The placer puts pins only on the outer edges, so the notch's pins are placed one by one, each
# on a track at the layer's own width. The router counts the notch as a wide obstruction, which
# asks 72 nm of spacing, so each pin stops two track pitches short of its edge.
set notch_pins [lsort -dictionary [ports_matching $notch_ports]]
set step [expr {($notch_height - 2 * $margin) / ([llength $notch_pins] + 1)}]
set index 1
foreach port $notch_pins {
  set layer [lindex $request_layers [expr {$index % 2}]]
  set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  set want [dbu [expr {$notch_y + $margin + $index * $step}]]
  set y [microns [lindex $grid [lsearch -integer -sorted -bisect $grid $want]]]
  set wire [microns [[$tech findLayer $layer] getWidth]]
  set gap [expr {2 * [track_pitch $layer]}]
  place_pin -pin_name $port -layer $layer -location [list [expr {$notch_x - $gap - 0.15}] $y] -pin_size [list 0.3 $wire]
  incr index
}
place_pin -pin_name clk -layer [lindex $request_layers 0] -location [list 0 [expr {$hub_top - 2 * $margin}]] -force_to_die_boundary

# The east banks' scan ports go to the east end of band B, which saves their chains a trip
# across the die.
set east_scan {}
foreach port [ports_matching $bank_scan_ports] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_pattern [$inst getName] -> index] && $index >= 2} {
      lappend east_scan $port
    }
  }
}
set band_b [list [expr {$margin + $bank_height + 2 * $margin}] [expr {$notch_y - $margin - $bank_height - 2 * $margin}]]
set_io_pin_constraint -pin_names $east_scan -region right:[join $band_b -]

# The shift enable enters the hub's west edge level with band B's axis, so that its route to the far
# banks runs straight east and the one to band A is no longer.
set layer [$tech findLayer $scan_enable_layer]
set grid [[$block findTrackGrid $layer] getGridY]
set want [dbu [expr {([lindex $band_b 0] + [lindex $band_b 1]) / 2}]]
set y [microns [lindex $grid [lsearch -integer -sorted -bisect $grid $want]]]
place_pin -pin_name $scan_enable_port -layer $scan_enable_layer -location [list 0 $y] -force_to_die_boundary

set west {}
foreach port [ports_matching $west_ports] {
  if {$port ni [list clk $scan_enable_port] && $port ni $east_scan} {
    lappend west $port
  }
}
set_io_pin_constraint -pin_names $west -region left:$margin-[expr {$hub_top - 3 * $margin}]
set_io_pin_constraint -pin_names [ports_matching $south_ports] -region bottom:$margin-[expr {$east - $margin}]
place_pins -hor_layers $request_layers -ver_layers $response_layers

set counts [cell_counts]
write_metrics $::env(RESULTS_DIR)/1_floorplan.metrics [dict create \
  die_um [format "%.3f x %.3f" $width $height] \
  notch_um [format "%.3f x %.3f" [expr {$width - $notch_x}] $notch_height] \
  hub_um [format "%.3f x %.3f" [expr {$bank_width + $margin}] $hub_top] \
  cells [dict get $counts cells] taps [dict get $counts taps] macros [dict get $counts macros]]
write_db $::env(RESULTS_DIR)/1_floorplan.odb
