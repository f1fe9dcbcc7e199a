source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_db $::env(SOURCE_ODB)
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(FEED_LAYER)]

set feeds {}
set in [open $::env(FEED_TSV)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] inst net x0 y0 x1 y1
  if {$inst eq $::env(FEED_INSTANCE)} {
    dict lappend feeds $net [list $x0 $y0 $x1 $y1]
  }
}
close $in

# Each supply is fed only where the top's vias land on its pins, as sources of no resistance.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![dict exists $feeds [$net getName]]} {
    error "$::env(FEED_INSTANCE): no feed for [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach box [dict get $feeds [$net getName]] {
      odb::dbBox_create $pin $layer {*}[lmap value $box {dbu $value}]
    }
    $pin setPlacementStatus FIRM
  }
  puts "[$net getName]: [llength [dict get $feeds [$net getName]]] feeds"
}
write_db $::env(CASE_ODB)
