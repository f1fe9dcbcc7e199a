# The kit's fill list in every flavour, since the filler beside a cell must carry its implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set physical_cells {TAPCELL_* DECAP* FILLER*}
