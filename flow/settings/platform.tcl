# cells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# scan twins
# SDFH has only QN, so a flop with Q gets an inverter behind its QN to keep its loads' polarity.
set scan_twins {
  {DFFHQNx(\d)_ASAP7_75t_(\w+)} {SDFHx\1_ASAP7_75t_\2} 0
  {DFFHQx4_ASAP7_75t_(\w+)} {SDFHx4_ASAP7_75t_\1} 1
  {DFFLQNx(\d)_ASAP7_75t_(\w+)} {SDFLx\1_ASAP7_75t_\2} 0
  {DFFLQx4_ASAP7_75t_(\w+)} {SDFLx4_ASAP7_75t_\1} 1
}
set scan_inverter INVx3_ASAP7_75t_R

# parasitics
set clock_wire_layer M5
