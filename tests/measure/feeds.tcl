source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_settings
read_views typical
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# supply vias down to M6 over each partition, in the partition's own coordinates
set out [open $::env(FEED_TSV) w]
puts $out "instance\tnet\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  set orient [$inst getOrient]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via in {NULL {}} || [[$via getBottomLayer] getName] ne $::env(FEED_LAYER)} continue
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
        switch $orient {
          R0 { set local [list [expr {$x0 - $bx0}] [expr {$y0 - $by0}] [expr {$x1 - $bx0}] [expr {$y1 - $by0}]] }
          MX { set local [list [expr {$x0 - $bx0}] [expr {$by1 - $y1}] [expr {$x1 - $bx0}] [expr {$by1 - $y0}]] }
          MY { set local [list [expr {$bx1 - $x1}] [expr {$y0 - $by0}] [expr {$bx1 - $x0}] [expr {$y1 - $by0}]] }
          R180 { set local [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
          default { error "[$inst getName]: orientation $orient" }
        }
        puts $out "[$inst getName]\t[$net getName]\t[join [lmap value $local {microns $value}] \t]"
        incr count
      }
    }
  }
  if {$count == 0} {
    error "[$inst getName]: no supply via reaches [set ::env(FEED_LAYER)]"
  }
  puts "[$inst getName] $orient: $count supply vias"
}
close $out
