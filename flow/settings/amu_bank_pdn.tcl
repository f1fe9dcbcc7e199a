set supply_pin_layer M6
set rail_width 0.018
set strap_layers {M5 M6}
set strap_width {0.12 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch {5.4 5.4}
set strap_offset {1.3 0.513}

# request-buffer macros
set dense_macro_master fakeregfile_32x46
set dense_macro_strap_pitch 1.08
set dense_macro_strap_offset 0.3
# The lowest straps keep this far from the macros' pin edges (a via pad, the M4 end-of-line
# spacing of 40 nm and some room).
set macro_pin_keepout 0.2
