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
# The flops behind one clock gate are spread over its whole queue, interleaved with those of the
# other entries. Segments of one gate within 20 um keep the scan wire within 1.25 times that of a
# stitch by location, for about one hold buffer at each of some 2,400 changes of gate. The ungated
# flops share the root's tree, so their tiles are 50 um, a little over the 40 um that one leaf net
# may span.
set scan_gate_tile 20.0
set scan_segment_tile 50.0
# A hop between two gates takes about 1.2 hold buffers, so at most 15% of the hops (about 3,800)
# may change gate, within the 5,000 hold buffers allowed on scan hops.
set scan_gate_change_share 0.15
