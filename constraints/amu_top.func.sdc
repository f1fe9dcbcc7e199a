create_clock -name clk -period 1041.67 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests, west edge
set requests [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -max 420 $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max 520 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# responses, south edge
set_input_delay {*}$outside -max 420 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set responses [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max 520 $responses
set_output_delay {*}$outside -min 0 $responses

# invalidations, notch edges
set_input_delay {*}$outside -max 420 [get_ports inv_ready]
set_input_delay {*}$outside -min 0 [get_ports inv_ready]
set invalidations [get_ports -filter "direction == output" inv_*]
set_output_delay {*}$outside -max 470 $invalidations
set_output_delay {*}$outside -min 0 $invalidations

# reset and scan
set_input_delay {*}$outside -max 420 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 520 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
