set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_hop_limit 8.0
set scan_exclude {}
set scan_enable_fanout 48

# scan enable trees
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_step 150
set scan_enable_route_layers M6-M7
set scan_enable_tile 50

# segments
# The ungated flops are divided into tiles of 50 um, a little over the 40 um that one leaf net of the
# tree may span, so that few leaf nets straddle two tiles.
set scan_segment_tile 50.0
