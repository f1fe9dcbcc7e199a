source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set feed_level [[$tech findLayer $::env(FEED_LAYER)] getRoutingLevel]
set box [[$block findInst $::env(THIN_INSTANCE)] getBBox]
set net [$block findNet $::env(THIN_NET)]

# the net's vias over the instance, and where its stacks land
set placed {}
set landings {}
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} continue
    set via [$sbox getBlockVia]
    if {$via in {NULL {}} || [[$via getBottomLayer] getRoutingLevel] < $feed_level} continue
    lassign [$sbox getViaXY] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    lappend placed [list $sbox $via $x $y]
    if {[[$via getBottomLayer] getName] eq $::env(FEED_LAYER)} {
      dict set landings $x,$y 1
    }
  }
}

# Each via of each stack keeps only its first cut, and a bar cut is cut back to
# a square of its width, so that it counts as a single cut.
set thinned 0
foreach placement $placed {
  lassign $placement sbox via x y
  if {![dict exists $landings $x,$y]} continue
  set name [$via getName]_one_cut
  set thin [$block findVia $name]
  if {$thin in {NULL {}}} {
    set thin [odb::dbVia_create $block $name]
    set kept 0
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "CUT"} {
        if {$kept} continue
        set kept 1
        set side [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        odb::dbBox_create $thin $layer [$shape xMin] [$shape yMin] \
          [expr {[$shape xMin] + $side}] [expr {[$shape yMin] + $side}]
        continue
      }
      odb::dbBox_create $thin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $thin $x $y $type
  incr thinned
}
if {$thinned == 0} {
  error "$::env(THIN_INSTANCE): no stack of $::env(THIN_NET) to thin"
}
puts "$::env(THIN_INSTANCE) $::env(THIN_NET): $thinned vias in [dict size $landings] stacks keep one single cut each"
write_db $::env(CASE_ODB)
