source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)
set name $::env(DESIGN_NAME)
set corners {slow typical fast}
set liberty $::env(READBACK_LIBERTY)
set sdcs $::env(READBACK_SDCS)
set views [concat $::env(READBACK_LEFS) [lmap {corner lib} $liberty { set lib }] $::env(READBACK_NETLIST) $::env(READBACK_SPEF) \
  [lmap {mode sdc} $sdcs { set sdc }]]

# A view that is missing stops the session before any is read.
set missing {}
foreach file $views {
  if {![file isfile $file] || ![file size $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "[llength $missing] views missing or empty: [join $missing]"
}

# The readers go on past some faults with a message only, so any error or warning stops the session.
# STA-1556 is left out: it only says that a timing query in a budget file takes the first corner.
proc load_view {file command} {
  if {[catch {tee -quiet -variable log $command} message]} {
    error "$file does not load: $message"
  }
  set faults [regexp -all -inline -line {^.*(?:ERROR|Error|WARNING|Warning).*$} $log]
  set faults [lsearch -all -inline -not -regexp $faults {STA-1556}]
  if {[llength $faults]} {
    puts [join [lrange $faults 0 9] \n]
    error "$file does not load cleanly: [llength $faults] messages"
  }
}

# kit views
read_views $corners

# abstracts, each named after its block
foreach lef $::env(READBACK_LEFS) {
  load_view $lef [list read_lef $lef]
  set block [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    error "$lef holds no macro $block"
  }
  puts [format "lef: %s %.3f x %.3f um, %d pins" $block [microns [$master getWidth]] [microns [$master getHeight]] \
    [llength [$master getMTerms]]]
}

# timing models, each library named after its file
foreach {corner lib} $liberty {
  load_view $lib [list read_liberty -corner $corner $lib]
  set library [file rootname [file tail $lib]]
  set cells [get_lib_cells -quiet $library/*]
  if {![llength $cells]} {
    error "$lib holds no library $library with cells"
  }
  foreach cell $cells {
    puts "liberty: $library/[get_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
  }
}

# netlist and parasitics
set netlist $::env(READBACK_NETLIST)
load_view $netlist [list read_verilog $netlist]
load_view $netlist [list link_design $name]
puts "netlist: $name, [llength [get_cells *]] instances, [llength [get_ports *]] ports"
set spef $::env(READBACK_SPEF)
load_view $spef [list read_spef $spef]
tee -quiet -variable annotation {report_parasitic_annotation}
puts "spef: [string trim $annotation]"

# constraints, each file in a mode of its own
foreach {mode sdc} $sdcs {
  load_view $sdc [list read_sdc -mode $mode $sdc]
  puts "sdc: [file tail $sdc] as mode $mode"
}
puts "readback of $name: [llength $views] views read"
