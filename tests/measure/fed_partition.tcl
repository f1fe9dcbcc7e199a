source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(FEED_LAYER)]
set through_stacks [expr {$::env(FEED_STACKS) != 0}]

set feeds {}
set orient ""
set in [open $::env(FEED_TSV)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] inst orient_of_inst net x0 y0 x1 y1 ohms placements
  if {$inst eq $::env(FEED_INSTANCE)} {
    set orient $orient_of_inst
    dict lappend feeds $net [list $x0 $y0 $x1 $y1 [split $placements ,]]
  }
}
close $in

set shapes {}
set in [open $::env(VIA_TSV)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] name shape_layer x0 y0 x1 y1
  dict lappend shapes $name [list $shape_layer $x0 $y0 $x1 $y1]
}
close $in

# The top's vias are drawn in the copy as the instance's orientation mirrors them.
proc copy_via {name} {
  set via [$::block findVia $name]
  if {$via ne "NULL" && $via ne ""} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  foreach shape [dict get $::shapes $name] {
    lassign $shape shape_layer x0 y0 x1 y1
    switch $::orient {
      R0 { set box [list $x0 $y0 $x1 $y1] }
      MX { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
      MY { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
      R180 { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
      default { error "$::env(FEED_INSTANCE): orientation $::orient" }
    }
    odb::dbBox_create $via [$::tech findLayer $shape_layer] {*}[lmap value $box {dbu $value}]
  }
  return $via
}

# Each supply is fed either where the stacks land on its pins, or at the top of each stack, which
# then stands in series as the top draws it. The sources have no resistance.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![dict exists $feeds [$net getName]]} {
    error "$::env(FEED_INSTANCE): no feed for [$net getName]"
  }
  set sources {}
  if {$through_stacks} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach feed [dict get $feeds [$net getName]] {
      foreach placement [lindex $feed 4] {
        lassign [split $placement :] name x y
        set via [copy_via $name]
        odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq [$via getTopLayer]} {
          lappend sources [list [$box getTechLayer] [expr {[$box xMin] + [dbu $x]}] [expr {[$box yMin] + [dbu $y]}] \
            [expr {[$box xMax] + [dbu $x]}] [expr {[$box yMax] + [dbu $y]}]]
        }
      }
    }
  } else {
    foreach feed [dict get $feeds [$net getName]] {
      lappend sources [list $layer {*}[lmap value [lrange $feed 0 3] {dbu $value}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach source $sources {
      odb::dbBox_create $pin {*}$source
    }
    $pin setPlacementStatus FIRM
  }
  puts "[$net getName]: [llength [dict get $feeds [$net getName]]] feeds, [expr {$through_stacks ? "through the stacks" : "at the landings"}]"
}
write_db $::env(CASE_ODB)
