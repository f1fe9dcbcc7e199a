read_db $::env(SOURCE_ODB)

# Each supply keeps only its northmost pin strap, as if the top fed the bank along one edge.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    set north {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {$north eq "" || [$box yMax] > [lindex $north 4]} {
          set north [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$north
    $pin setPlacementStatus FIRM
  }
}
write_db $::env(CASE_ODB)
