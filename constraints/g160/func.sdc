# nembus_aoa functional mode, release 2.0 (160 MHz grade)

# clk
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan and test are off in functional operation, which also keeps the reset
# synchroniser in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports sout_*]
set_load 0.020 [get_ports {res_data* res_valid res_first}]
set_load 0.020 [get_ports mbist_rdata*]
set_load 0.020 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# stream in, from the west neighbour
set stream_in [get_ports {sin_data* sin_valid sin_dwell sin_pkt}]
set_input_delay {*}$outside -max 3.0 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in

# stream out, to the east neighbour
set stream_out [get_ports {sout_data* sout_valid sout_dwell sout_pkt}]
set_output_delay {*}$outside -max 3.0 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# sum beam
set_input_delay {*}$outside -max 3.8 [get_ports sum_data*]
set_input_delay {*}$outside -min 0.0 [get_ports sum_data*]

# results
set results [get_ports {res_data* res_valid res_first}]
set_output_delay {*}$outside -max 3.4 $results
set_output_delay {*}$outside -min 0.0 $results
set_input_delay {*}$outside -max 3.4 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# memory test bus
set test_bus [get_ports {mbist_en mbist_sel* mbist_addr* mbist_we mbist_re mbist_wdata*}]
set_input_delay {*}$outside -max 4.1 $test_bus
set_input_delay {*}$outside -min 0.0 $test_bus
set_output_delay {*}$outside -max 4.1 [get_ports mbist_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports mbist_rdata*]

# scan chains
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n asserts asynchronously and is released through the reset synchroniser,
# so it has no port budget. The bound keeps the wire from the pin to the
# synchroniser short, and hold against clk does not apply.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
