source [file join [file dirname [info script]] .. .. flow common procs.tcl]
open_stage $::env(MEASURE_ODB) fast
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set prefix $::env(HOLD_PREFIX)

# clock structure
# Each leaf net is traced up through the tree's buffers to the port. The first clock gate on the
# way names the flop's gate subtree; flops without one belong to the root's own subtree.
set ancestry_cache [dict create]
proc ancestry {net} {
  global ancestry_cache
  set name [$net getName]
  if {[dict exists $ancestry_cache $name]} {
    return [dict get $ancestry_cache $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set chain {}
  } else {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set chain [concat [list [$inst getName]] [ancestry [[$inst findITerm $input] getNet]]]
  }
  dict set ancestry_cache $name $chain
  return $chain
}
proc gate_of {chain} {
  foreach inst $chain {
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return $inst
    }
  }
  return ungated
}

# walks back from a net through buffers to the driving pin, and counts the hold buffers passed
proc trace_back {net} {
  global prefix
  set holds 0
  set buffers 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [expr {[llength [$net getBTerms]] ? "port" : "none"}] $holds $buffers]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list $inst $holds $buffers]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list logic $holds $buffers]
    }
    if {[string match ${prefix}* [$inst getName]]} {
      incr holds
    }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
}

# hops and their class
set hops {}
set scan_holds 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  lassign [trace_back [$si getNet]] from holds
  incr scan_holds $holds
  if {$from eq "port"} {
    lappend hops [list $inst "" "from a scan port" $holds ""]
    continue
  }
  if {$from in {none logic}} {
    error "[$inst getName]: scan input driven by $from"
  }
  set launch [ancestry [[$from findITerm CLK] getNet]]
  set capture [ancestry [[$inst findITerm CLK] getNet]]
  set launch_gate [gate_of $launch]
  set capture_gate [gate_of $capture]
  if {[lindex $launch 0] eq [lindex $capture 0]} {
    set class "one leaf net"
  } elseif {$launch_gate eq $capture_gate} {
    set class [expr {$launch_gate eq "ungated" ? "leaves of the ungated tree" : "leaves of one gate"}]
  } elseif {"ungated" in [list $launch_gate $capture_gate]} {
    set class "gated and ungated"
  } else {
    set class "two gates"
  }
  set common ""
  foreach ancestor $launch {
    if {$ancestor in $capture} {
      set common $ancestor
      break
    }
  }
  set below [expr {[lsearch -exact $capture $common] + [lsearch -exact $launch $common]}]
  lappend hops [list $inst $from $class $holds $below]
}

# scan outputs, and the bank chains that the top passes through
set port_holds 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} continue
  lassign [trace_back [$bterm getNet]] from holds
  incr port_holds $holds
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [trace_back [$iterm getNet]] from holds
    incr port_holds $holds
  }
}

set total 0
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
    incr total
  }
}
# the functional pins behind hold buffers
set functional {}
foreach name $hold_buffers {
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || [string match ${prefix}* [$load getName]] || $pin eq "SI"
        || ([[$load getMaster] isBlock] && [string match scan_in* $pin])} continue
    lappend functional "[$load getName]/$pin"
  }
}

if {!$total} {
  error "no instance named ${prefix}* in $::env(MEASURE_ODB)"
}
set report [open $::env(HOLD_REPORT) w]
puts $report [format "hold buffers: %d, on scan hops %d, on the scan ports' paths %d, functional %d" \
  $total $scan_holds $port_holds [expr {$total - $scan_holds - $port_holds}]]

# slack and clock arrivals before repair
# The hold buffers are taken out and the wires estimated from placement, so each hop is timed as
# the repair found it. The derates are then taken off, which leaves the nominal arrivals.
remove_buffers {*}$hold_buffers
estimate_parasitics -placement
set timed {}
foreach hop $hops {
  lassign $hop inst from class holds below
  set name [$inst getName]
  set slack [get_property [get_pins $name/SI] slack_min]
  if {$from eq ""} {
    lappend timed [list $class $holds $slack "" "" ""]
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $name/SI]] 0]
  set credit [expr {-[$path check_crpr] * 1e12}]
  set late [get_property [get_pins $name/CLK] arrival_max_rise]
  set early [get_property [get_pins [$from getName]/CLK] arrival_min_rise]
  lappend timed [list $class $holds $slack [expr {$late - $early - $credit}] $name [$from getName] $below]
}
foreach pin [lsort -unique $functional] {
  lappend timed [list "functional" 0 [get_property [get_pins $pin] slack_min] "" "" ""]
}
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set rows {}
foreach hop $timed {
  lassign $hop class holds slack pessimistic capture launch below
  if {$capture eq ""} {
    lappend rows [list $class $holds $slack "" "" ""]
    continue
  }
  set skew [expr {[get_property [get_pins $capture/CLK] arrival_max_rise] - [get_property [get_pins $launch/CLK] arrival_max_rise]}]
  lappend rows [list $class $holds $slack $skew [expr {$pessimistic - $skew}] $below]
}

proc quantile {values share} {
  set values [lsort -real $values]
  lindex $values [expr {int([llength $values] * $share)}]
}
puts $report "class\thops or pins\thold buffers\tslack ps (median, tenth)\tshort of hold\tskew ps (median, ninetieth)\tocv ps (median, ninetieth)\tbuffers below the common point (median)"
foreach class {"one leaf net" "leaves of one gate" "leaves of the ungated tree" "gated and ungated" "two gates" "from a scan port" "functional"} {
  set members [lsearch -all -inline -index 0 -exact $rows $class]
  set buffers 0
  set short 0
  foreach row $members {
    incr buffers [lindex $row 1]
    if {[lindex $row 2] < 0} {
      incr short
    }
  }
  if {$class eq "functional"} {
    set buffers [expr {$total - $scan_holds - $port_holds}]
  }
  set fields [list $class [llength $members] $buffers]
  set slacks [lmap row $members { lindex $row 2 }]
  lappend fields [expr {[llength $slacks] ? [format "%.1f %.1f" [quantile $slacks 0.5] [quantile $slacks 0.1]] : "-"}]
  lappend fields $short
  foreach index {3 4 5} shares {{0.5 0.9} {0.5 0.9} 0.5} {
    set values [lmap row $members { expr {[lindex $row $index] eq "" ? [continue] : [lindex $row $index]} }]
    lappend fields [expr {[llength $values] ? [join [lmap share $shares { format %.1f [quantile $values $share] }]] : "-"}]
  }
  puts $report [join $fields \t]
}
close $report
