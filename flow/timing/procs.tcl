source [file join [file dirname [info script]] .. common procs.tcl]

# The netlists are linked with their hierarchy kept, so that each block's parasitics can be read
# into every instance of it.
proc read_design {top netlists top_spef block_spefs} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {[catch {link_design -hier $top} message]} {
    error "link of $top failed: $message"
  }
  foreach {path spef} $block_spefs {
    set block [get_cells -quiet $path]
    if {![llength $block] || ![get_property $block is_hierarchical]} {
      error "$path is no block instance of $top"
    }
  }

  # parasitics, the top's first
  # read_spef keeps going past nets and pins that the netlist lacks, so any warning stops the run.
  foreach {path spef} [concat [list {} $top_spef] $block_spefs] {
    set command [list read_spef $spef]
    if {$path ne ""} {
      set command [list read_spef -path $path $spef]
    }
    if {[catch {tee -quiet -variable log $command} message]} {
      error "$spef could not be read[expr {$path ne "" ? " into $path" : ""}]: $message"
    }
    set faults [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $log]
    if {[llength $faults]} {
      puts [join [lrange $faults 0 19] \n]
      error "$spef does not fit [expr {$path ne "" ? $path : $top}]: [llength $faults] warnings"
    }
  }
}

# Drivers without parasitics, less those whose net has no load and the tie cells, whose constant
# output has no delay to time.
proc unannotated_drivers {} {
  tee -quiet -variable log {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $log -> total]
      || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    puts $log
    error "no annotation summary from report_parasitic_annotation"
  }
  set first [expr {[string first "unannotated drivers." $log] + 20}]
  set listed [string range $log $first [string first "Found $partial partially" $log]-1]
  set faults {}
  set exempt 0
  foreach line [split $listed \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend faults $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    if {!$loads || ![llength $inputs]} {
      incr exempt
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults] + $exempt != $total} {
    error "report_parasitic_annotation counted $total unannotated drivers and listed [expr {[llength $faults] + $exempt}]"
  }
  puts "parasitics: $total drivers without, $exempt of them loadless or constant; $partial in part"
  dict create faults $faults partial $partial exempt $exempt
}

# Clock arrival at each register and memory clock pin, in groups by the block instance that holds
# it, and at the blocks' own clock pins. Each group gives its count, the earliest early arrival and
# the least, mean and greatest late arrival. Skew is the spread of the late arrivals.
proc clock_arrivals {top blocks} {
  set sinks {}
  set everything {}
  foreach edge {rise fall} {
    set pins [all_registers -${edge}_clock [all_clocks] -edge_triggered -clock_pins]
    foreach cell [all_registers -${edge}_clock [all_clocks] -edge_triggered -cells] {
      if {[get_property $cell is_memory]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
      }
    }
    foreach pin [lsort -unique $pins] {
      set cell [get_property $pin instance]
      set kind [expr {[get_property $cell is_memory] ? "memories" : "registers"}]
      set name [get_full_name $pin]
      set part $top
      foreach block $blocks {
        if {[string match $block/* $name]} {
          set part $block
          break
        }
      }
      set times [list [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
      dict lappend sinks "$part $kind" $times
      lappend everything $times
    }
  }
  foreach block $blocks {
    foreach port [get_property [all_clocks] sources] {
      set pin [get_pins $block/[get_full_name $port]]
      dict lappend sinks "$block clock_pin" [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  dict set sinks "all sinks" $everything

  set rows {}
  dict for {key times} $sinks {
    set late [lmap time $times { lindex $time 0 }]
    set early [lmap time $times { lindex $time 1 }]
    if {[llength [lsearch -all -not -regexp $late {^-?[\d.]+(e[-+]?\d+)?$}]] || [tcl::mathfunc::max {*}$late] > 1e9} {
      error "[join $key] has clock pins that no clock reaches"
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    lappend rows [list {*}$key [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] $mean \
      [tcl::mathfunc::max {*}$late]]
  }
  if {![dict exists $sinks "$top registers"]} {
    error "no register of $top is clocked"
  }
  return $rows
}

# the mean of the top level's own registers is the reference for every group
proc clock_table {rows top} {
  set reference [lindex [lsearch -inline -index 0 [lsearch -all -inline -index 1 $rows registers] $top] 5]
  set text [format "%-10s %-10s %6s %9s %9s %9s %9s %7s %9s\n" part kind sinks early_min late_min late_mean late_max skew vs_mean]
  foreach row $rows {
    lassign $row part kind count early least mean most
    append text [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f %7.1f %+9.1f\n" $part $kind $count $early $least $mean $most \
      [expr {$most - $least}] [expr {$mean - $reference}]]
  }
  return $text
}
