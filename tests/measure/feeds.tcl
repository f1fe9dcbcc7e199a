source [file join [file dirname [info script]] .. .. flow common procs.tcl]
read_settings
read_views typical
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set feed_level [[$tech findLayer $::env(FEED_LAYER)] getRoutingLevel]

# resistance of one cut, from the platform's RC settings
set cut_ohms {}
set in [open $::env(SET_RC_TCL)]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set cut_ohms $layer [expr {$kilohms * 1000.0}]
  }
}
close $in

# A bar cut counts as the number of cuts that the technology's cut class gives it.
set cut_classes {}
set in [open $::env(TECH_LEF)]
set lef [read $in]
close $in
foreach {- layer body} [regexp -all -inline {\nLAYER (V\d+)\s(.*?)\nEND \1} $lef] {
  foreach {- width length cuts} [regexp -all -inline {CUTCLASS \S+ WIDTH ([\d.]+)(?: LENGTH ([\d.]+))?(?: CUTS (\d+))? ;} $body] {
    if {$length eq ""} { set length $width }
    if {$cuts eq ""} { set cuts 1 }
    dict lappend cut_classes $layer [list [dbu $width] [dbu $length] $cuts]
  }
}

proc entries {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return {}
}

proc cut_count {layer width length} {
  foreach class [entries $::cut_classes $layer] {
    lassign $class class_width class_length cuts
    if {min($width, $length) == $class_width && max($width, $length) == $class_length} {
      return $cuts
    }
  }
  if {$width != $length} {
    error "$layer: no cut class for a cut of [microns $width] x [microns $length] um"
  }
  return 1
}

# cuts, metal shapes and resistance of each supply via at or above the feed layer
set vias {}
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getRoutingLevel] < $feed_level} continue
  set cuts 0
  set cut_layer ""
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts [cut_count $cut_layer [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  if {![dict exists $cut_ohms $cut_layer]} {
    error "[$via getName]: no resistance for $cut_layer in $::env(SET_RC_TCL)"
  }
  dict set vias [$via getName] [dict create bottom [[$via getBottomLayer] getName] top [[$via getTopLayer] getName] \
    cut $cut_layer cuts $cuts ohms [expr {[dict get $cut_ohms $cut_layer] / $cuts}] shapes $shapes]
}

proc local_point {x y} {
  switch $::orient {
    R0 { list [expr {$x - $::bx0}] [expr {$y - $::by0}] }
    MX { list [expr {$x - $::bx0}] [expr {$::by1 - $y}] }
    MY { list [expr {$::bx1 - $x}] [expr {$y - $::by0}] }
    R180 { list [expr {$::bx1 - $x}] [expr {$::by1 - $y}] }
    default { error "[$::inst getName]: orientation $::orient" }
  }
}

proc local_box {x0 y0 x1 y1} {
  lassign [local_point $x0 $y0] ax ay
  lassign [local_point $x1 $y1] bx by
  list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

# Each stack starts at a via onto the feed layer and climbs through the via whose origin lies on
# the pad of the one below, up to the net's top layer.
set out [open $::env(FEED_TSV) w]
puts $out "instance\torient\tnet\tx0\ty0\tx1\ty1\tohms\tvias"
set report [open $::env(STACK_TSV) w]
puts $report "instance\tnet\tstacks\tcuts\tohms_min\tohms_max\tx_pitches\ty_pitches\tlayer_shares"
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
    set top_level 0
    set placed {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via in {NULL {}} || ![dict exists $vias [$via getName]]} continue
        if {[$sbox xMax] <= $bx0 || [$sbox xMin] >= $bx1 || [$sbox yMax] <= $by0 || [$sbox yMin] >= $by1} continue
        lassign [$sbox getViaXY] x y
        dict lappend placed [dict get $vias [$via getName] bottom] \
          [list [$via getName] $x $y [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set top_level [expr {max($top_level, [[$via getTopLayer] getRoutingLevel])}]
      }
    }

    set stacks {}
    foreach landing [entries $placed $::env(FEED_LAYER)] {
      set chain [list $landing]
      set below $landing
      while 1 {
        lassign $below name - - x0 y0 x1 y1
        set next ""
        foreach candidate [entries $placed [dict get $vias $name top]] {
          lassign $candidate - x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set next $candidate
            break
          }
        }
        if {$next eq ""} break
        lappend chain $next
        set below $next
      }
      set top [dict get $vias [lindex $chain end 0] top]
      if {[[$tech findLayer $top] getRoutingLevel] != $top_level} {
        error "[$inst getName] [$net getName]: the stack at [lmap value [lrange $landing 1 2] {microns $value}] stops at $top"
      }
      lappend stacks $chain
    }

    set ohms_list {}
    set layer_ohms {}
    set layer_cuts {}
    set xs {}
    set ys {}
    foreach chain $stacks {
      set ohms 0.0
      foreach placement $chain {
        set via [dict get $vias [lindex $placement 0]]
        set ohms [expr {$ohms + [dict get $via ohms]}]
        dict lappend layer_ohms [dict get $via cut] [dict get $via ohms]
        dict set layer_cuts [dict get $via cut] [dict get $via cuts] 1
      }
      lappend ohms_list $ohms
      lassign [lindex $chain 0] - x y x0 y0 x1 y1
      lassign [local_point $x $y] lx ly
      lappend xs $lx
      lappend ys $ly
      set placements {}
      foreach placement $chain {
        lassign $placement name x y
        lappend placements [join [list $name {*}[lmap value [local_point $x $y] {microns $value}]] :]
      }
      puts $out [join [list [$inst getName] $orient [$net getName] {*}[lmap value [local_box $x0 $y0 $x1 $y1] {microns $value}] \
        [format %.4f $ohms] [join $placements ,]] \t]
      incr count
    }
    if {![llength $stacks]} {
      error "[$inst getName]: no supply stack of [$net getName] reaches $::env(FEED_LAYER)"
    }

    # spacing of the stacks along and across the feed layer's pins
    set pitches {}
    foreach values [list $xs $ys] {
      set steps {}
      set sorted [lsort -real -unique $values]
      foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
        dict incr steps [format %.3f [microns [expr {$b - $a}]]]
      }
      lappend pitches [join [lmap {step times} $steps {string cat $step "x" $times}] ,]
    }
    set total [tcl::mathop::+ {*}$ohms_list]
    set shares [join [lmap {layer values} $layer_ohms {format "%s %.0f%%" $layer [expr {100.0 * [tcl::mathop::+ {*}$values] / $total}]}] ,]
    set cuts [join [lmap {layer counts} $layer_cuts {string cat $layer ":" [join [dict keys $counts] /]}] ,]
    puts $report [join [list [$inst getName] [$net getName] [llength $stacks] $cuts [format %.4f [tcl::mathfunc::min {*}$ohms_list]] \
      [format %.4f [tcl::mathfunc::max {*}$ohms_list]] {*}$pitches $shares] \t]
    puts "[$inst getName] $orient [$net getName]: [llength $stacks] stacks, cuts $cuts, [format %.3f [tcl::mathfunc::min {*}$ohms_list]] to [format %.3f [tcl::mathfunc::max {*}$ohms_list]] ohm each, $shares"
  }
  puts "[$inst getName] $orient: $count supply stacks"
}
close $out
close $report

# via shapes for the partitions' copies
set out [open $::env(VIA_TSV) w]
puts $out "via\tlayer\tx0\ty0\tx1\ty1"
foreach {name via} $vias {
  foreach shape [dict get $via shapes] {
    lassign $shape layer x0 y0 x1 y1
    puts $out [join [list $name $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {microns $value}]] \t]
  }
}
close $out
