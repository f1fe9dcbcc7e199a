set core_margin 1.08
set macro_halo 1.08
set bank_master amu_bank
set bank_pattern {u_bank(\d+)}
set macro_orientations {u_bank0 R0 u_bank1 MX u_bank2 MY u_bank3 R180}
set band_a_height 30
# The first global route of the whole top overflowed where band B's buses leave the trunk (150% of
# the tracks at its mouth) at 48 um and 40 um. At 64 um and 48 um, with the mouth kept free of cells,
# it left 259 tracks over the derated capacity and no gcell edge short of tracks.
set band_b_height 64
set trunk_width 48
set mouth_depth 32
set notch_share 0.333
set channel_max 12
set plain_channels {u_bank0 west u_bank0 north u_bank1 west u_bank2 north u_bank2 east u_bank3 east u_bank3 south}

# pins
set request_layers {M4 M6}
set response_layers {M5 M7}
set pin_layers {M4 M5 M6 M7}
set scan_enable_layer M6
set pin_sides {req_* left clk left rst_n left {scan_*[[]2[4-9][]]} right {scan_*[[]3[01][]]} right scan_* left rsp_* bottom inv_* notch}
set bank_scan_ports {scan_in* scan_out*}
set west_ports {req_* clk rst_n scan_*}
set south_ports {rsp_*}
set notch_ports {inv_*}
set macro_check {R0 MX MY R180}
