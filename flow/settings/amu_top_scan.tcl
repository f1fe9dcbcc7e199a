set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band 2.7
set scan_hop_limit 8.0
set scan_exclude {}
set scan_enable_fanout 48

# scan enable trees
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_step 150
set scan_enable_route_layers M6-M7
set scan_enable_tile 50

# order by leaf net after the tree
# Tiles of 3 um along each chain gave two thirds of the hold buffers that tiles of 6 um saved on
# scan hops, for half of their extra scan wire.
set scan_leaf_tile 3.0
