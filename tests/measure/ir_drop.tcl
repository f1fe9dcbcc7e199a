source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_settings
set_thread_count $::env(MEASURE_THREADS)
read_views typical
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
set out $::env(MEASURE_OUT)
file mkdir $out

# M8 and M9 have no resistance in the platform, so they get M7's sheet resistance at their own width.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01
}

# wires as routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/wires.spef
read_spef $out/wires.spef

# activity
# The workload moves random 32-byte payloads at one every two cycles, so a data input toggles about
# once in four cycles, and scan stays idle. The logic takes what the timer propagates from there.
set_power_activity -input -activity 0.25
set_power_activity -input_ports [get_ports {scan_en scan_in*}] -activity 0

# macros and partitions at the specification's power rather than their Liberty's
set block [ord::get_db_block]
set fixed_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_POWER_MW) $master]} {
    set watts [expr {[dict get $::env(MACRO_POWER_MW) $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set fixed_power [expr {$fixed_power + $watts}]
  }
}

# supplies
set volts $::env(SUPPLY_VOLTAGE)
set figures [open $out/ir_drop.tsv w]
puts $figures "figure\tvalue"
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
# The analysis draws a macro's whole current at a single node of it, whose voltage says little of
# the drop at its supply pins, so macros are kept apart from the cells.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  set worst [expr {$type eq "POWER" ? $volts : 0.0}]
  set worst_macro $worst
  set in [open $out/$name.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[lindex $fields 0] in $macros} {
      set worst_macro [expr {$type eq "POWER" ? min($worst_macro, $voltage) : max($worst_macro, $voltage)}]
    } else {
      set worst [expr {$type eq "POWER" ? min($worst, $voltage) : max($worst, $voltage)}]
    }
  }
  close $in
  set drop [expr {$type eq "POWER" ? $volts - $worst : $worst}]
  puts $figures "drop_mv_$name\t[format %.3f [expr {$drop * 1000}]]"
  if {[llength $macros]} {
    set drop [expr {$type eq "POWER" ? $volts - $worst_macro : $worst_macro}]
    puts $figures "macro_drop_mv_$name\t[format %.3f [expr {$drop * 1000}]]"
  }
}
puts $figures "supply_v\t$volts"

# The timer's total less its macro group is the cells' share.
set power [sta::design_power [sta::cmd_scene]]
puts $figures "power_mw\t[format %.3f [expr {([lindex $power 3] - [lindex $power 19] + $fixed_power) * 1000}]]"
close $figures
