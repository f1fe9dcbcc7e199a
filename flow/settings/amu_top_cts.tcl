set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_cluster 24
set clock_sink_diameter 40
# The top's 25,000 flops sit on short scan hops, so a margin of 10 ps asked 15,000 hold buffers at
# the tree; the SDC's 8 ps of hold uncertainty stays on top of these margins.
set hold_margin 5
set clock_max_skew 50
