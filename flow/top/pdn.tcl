source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the spine, mesh over all
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer [concat $strap_layers $mesh_layers] width [concat $strap_width $mesh_width] \
    spacing [concat $strap_spacing $mesh_spacing] pitch [concat $strap_pitch $mesh_pitch] offset [concat $strap_offset $mesh_offset] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# M7 straps over the spine carry the mesh down to M6. Stacked vias from M6 to M9 alone fed the
# hub only where no M8 strap of the other supply stood in the way, and its top rows dropped 2.4%.
# The core grid stops at the banks' halos, so M7 stays free over the banks.
add_pdn_stripe -grid core -layer $spine_strap_layer -width $spine_strap_width -spacing $spine_strap_spacing \
  -pitch $spine_strap_pitch -offset $spine_strap_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
# The cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -grid core -layers [list [lindex $strap_layers 1] $spine_strap_layer] -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers [list $spine_strap_layer [lindex $mesh_layers 0]]
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch {0.114 0.114}

# banks, fed from the mesh at their M6 pins
# Each bank's M8 straps lie in the gaps between its pairs of M6 supply pins. Over a pin pair, a strap
# of the other supply left that pin without a stack, one row in four. The gaps sit differently in
# copies mirrored about the x axis, so each orientation gets a grid of its own.
set master [[ord::get_db] findMaster $bank_master]
set height [$master getHeight]
set rows {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq [lindex $strap_layers 1]} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set pair [dbu [expr {2 * $bank_strap_width + $bank_strap_spacing}]]
foreach flipped {0 1} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && ([$inst getOrient] in {MX R180}) == $flipped} {
      lappend instances [$inst getName]
    }
  }
  set edges [lsort -integer -index 0 [lmap row $rows {
    expr {$flipped ? [list [expr {$height - [lindex $row 1]}] [expr {$height - [lindex $row 0]}]] : $row}
  }]]
  set offset ""
  foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
    set gap [expr {[lindex $above 0] - [lindex $below 1]}]
    if {$gap > $pair} {
      set offset [microns [expr {[lindex $below 1] + ($gap - $pair) / 2 + [dbu $bank_strap_width] / 2}]]
      break
    }
  }
  if {$offset eq ""} {
    error "no gap between the bank's supply pins holds a pair of M8 straps"
  }
  set grid banks_$flipped
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $instances -halo [list $macro_halo $macro_halo]
  add_pdn_stripe -grid $grid -layer [lindex $mesh_layers 0] -width $bank_strap_width -spacing $bank_strap_spacing \
    -pitch $bank_strap_pitch -offset $offset
  # The stacked vias from the banks' M6 pins to the M9 straps keep their M7 pads within M7's
  # widest shape across its direction (640 nm): a column count, not the width of the M9 strap.
  add_pdn_connect -grid $grid -layers [list [lindex $strap_layers 1] [lindex $mesh_layers 1]] -cut_pitch {0.34 0.08} \
    -max_columns $bank_via_columns
  add_pdn_connect -grid $grid -layers $mesh_layers -cut_pitch {0.114 0.114}
  puts "pdn: M8 straps over [join $instances {, }] from $offset um"
}

pdngen
check_supplies 1
write_db $::env(RESULTS_DIR)/2_pdn.odb
