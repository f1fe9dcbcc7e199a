read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# each scan input back through repeaters and hold buffers to the flop before it
set length 0
set hops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set driver [[$si getNet] getFirstOutput]
  while {$driver ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL"
         && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm SI] eq "NULL"} continue
  set here [$inst getBBox]
  set there [[$driver getInst] getBBox]
  incr length [expr {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])}]
  incr hops
}
if {!$hops} {
  error "no scan hop found in $::env(MEASURE_ODB)"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "scan hops: %d, %.1f mm between the flops of each hop (Manhattan)" $hops [expr {$length / $micron / 1000.0}]]
