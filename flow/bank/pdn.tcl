source [file join [file dirname [info script]] .. common procs.tcl]
open_stage $::env(RESULTS_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The straps run over the macros too, where M5 meets the macros' own M4 supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch offset $strap_offset {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers

# macros
# The request-buffer macros are a third as wide as the strap pitch, so the core straps cross their
# M4 supply bars once or twice. Their own M5 straps at a fine pitch carry their current up to M6.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
set dense [lsearch -all -inline -exact $masters $dense_macro_master]
set plain [lsearch -all -inline -not -exact $masters $dense_macro_master]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $plain -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers [list M4 [lindex $strap_layers 0]]
define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid dense_macros -layer [lindex $strap_layers 0] -width [lindex $strap_width 0] \
  -spacing [lindex $strap_spacing 0] -pitch $dense_macro_strap_pitch -offset $dense_macro_strap_offset
add_pdn_connect -grid dense_macros -layers [list M4 [lindex $strap_layers 0]]
add_pdn_connect -grid dense_macros -layers $strap_layers

pdngen
check_supplies 1

# A supply via onto a macro's M4 bar next to its pin edge stands closer than the M4 end-of-line
# spacing to the wires that end on the pins. Stop here if a strap of the lowest strap layer runs
# within macro_pin_keepout of any macro's signal pins.
proc check_pin_edges {layer keepout} {
  set block [ord::get_db_block]
  set margin [dbu $keepout]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
    }
  }
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set rect [$iterm getBBox]
      if {![llength $box]} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
          [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1 net
      if {$sx1 > $x0 - $margin && $sx0 < $x1 + $margin && $sy1 > $y0 && $sy0 < $y1} {
        lappend faults "$net strap at x [microns $sx0]-[microns $sx1] um beside the pins of [$inst getName] at x [microns $x0]-[microns $x1] um"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] $layer straps run within $keepout um of macro pins:\n[join $faults \n]"
  }
  puts "pin edges: no $layer strap within $keepout um of a macro's signal pins"
}
check_pin_edges [lindex $strap_layers 0] $macro_pin_keepout
write_db $::env(RESULTS_DIR)/2_pdn.odb
