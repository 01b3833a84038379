# clock_detour test layout
create_clock -name clk -period 7.518 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
