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
write_db $::env(RESULTS_DIR)/2_pdn.odb
