set core_utilization 54
# fixed at RTL freeze: 54% of the core for the frozen netlist's cells, taps and macros
set core_height 94.5
set core_margin 1.08
set macro_halo 1.08
set data_macro_master fakeram_256x64
set data_macro_pattern {g_group\[(\d+)\].*g_slice\[(\d+)\]}
set data_pin_channel 7.02
set data_pair_gap 1.08
set reqbuf_macro_master fakeregfile_32x46
set reqbuf_macro_pattern {g_part\[(\d+)\]}
set reqbuf_row_height 0.5

# pins
set pin_layer M5
set pin_sides {* bottom}
set slice_ports {breq_data brsp_data}
set slice_byte_ports {breq_be}
set center_ports {rst_n clk scan_en}
set control_ports {breq_valid breq_sector breq_op breq_wide breq_source brsp_source breq_tag brsp_tag breq_count brsp_count breq_inv brsp_inv breq_inv_l1 brsp_inv_l1 brsp_status brsp_valid breq_credit brsp_credit}
set macro_check {R0 MY}
