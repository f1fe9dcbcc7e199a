set supply_pin_layer M9
set rail_width 0.018
set strap_layers {M5 M6}
set strap_width {0.12 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch {5.4 5.4}
set strap_offset {0.3 0.513}
set mesh_layers {M8 M9}
set mesh_width {1.6 1.6}
# Straps of 1.6 um on M8 and M9 need 1.0 um to their neighbours along runs over 1.8 um.
set mesh_spacing {1.2 1.2}
# M9 every 10.8 um doubles the stacks along each of the banks' pins.
set mesh_pitch {21.6 10.8}
set mesh_offset {2.0 2.0}
set spine_strap_layer M7
set spine_strap_width 0.544
set spine_strap_spacing 0.288
set spine_strap_pitch 10.8
set spine_strap_offset 1.0
# M8 straps over the banks, in the gaps between the banks' supply pin pairs. Narrower than 1 um,
# they keep the wide-metal spacing away from the stacks' pads beside them.
set bank_strap_width 0.96
set bank_strap_spacing 0.64
set bank_strap_pitch 10.8
# columns of the M6-M9 via stacks onto the banks' pins: two at 0.34 um keep the M7 pad near 0.4 um
set bank_via_columns 2
