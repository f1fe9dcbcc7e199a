create_clock -name clk -period 1041.67 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request lane, response credit and reset from the band registers
set from_band [get_ports -filter "direction == input" {breq_* brsp_credit rst_n}]
set_input_delay {*}$outside -max 270 $from_band
set_input_delay {*}$outside -min 0 $from_band

# response lane and request credit to the band registers
set to_band [get_ports -filter "direction == output" {brsp_* breq_credit}]
set_output_delay {*}$outside -max 230 $to_band
set_output_delay {*}$outside -min -40 $to_band

# scan from and to the top's pins
set_input_delay {*}$outside -max 680 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 780 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
