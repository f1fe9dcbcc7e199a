set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band 2.7
set scan_hop_limit 6.0
set scan_exclude {}
set scan_enable_fanout 48
