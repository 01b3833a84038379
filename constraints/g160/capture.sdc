# nembus_aoa stuck-at capture mode, release 2.0 (160 MHz grade)

# clk, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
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

# Capture: registers take their functional inputs at the shift clock, while
# test_mode opens the clock gates and bypasses the reset synchroniser.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every data port, a quarter of the period each side
set inputs [get_ports {sin_* sum_data* res_ready mbist_en mbist_sel* mbist_addr* mbist_we mbist_re mbist_wdata* scan_in*}]
set outputs [get_ports {sout_* res_data* res_valid res_first mbist_rdata* scan_out*}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset
# rst_n reaches every register directly through the synchroniser bypass, under
# the tester's control. It is bounded to half the period, and hold against clk
# does not apply.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
