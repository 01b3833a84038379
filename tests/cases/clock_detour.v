// Small layout for the clock tree check: register late_register is clocked
// through three delay cells, far behind the other eight registers
module clock_detour (clk, rst_n, data_in, data_out);
 input clk;
 input rst_n;
 input data_in;
 output data_out;

 wire clk_root;
 wire detour_0;
 wire detour_1;
 wire clk_late;
 wire [8:0] stage;

 sg13g2_buf_8 root_buffer (.A(clk), .X(clk_root));
 sg13g2_dlygate4sd3_1 detour_cell_0 (.A(clk_root), .X(detour_0));
 sg13g2_dlygate4sd3_1 detour_cell_1 (.A(detour_0), .X(detour_1));
 sg13g2_dlygate4sd3_1 detour_cell_2 (.A(detour_1), .X(clk_late));

 sg13g2_dfrbpq_1 register_0 (.Q(stage[0]), .CLK(clk_root), .RESET_B(rst_n), .D(data_in));
 sg13g2_dfrbpq_1 register_1 (.Q(stage[1]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[0]));
 sg13g2_dfrbpq_1 register_2 (.Q(stage[2]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[1]));
 sg13g2_dfrbpq_1 register_3 (.Q(stage[3]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[2]));
 sg13g2_dfrbpq_1 register_4 (.Q(stage[4]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[3]));
 sg13g2_dfrbpq_1 register_5 (.Q(stage[5]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[4]));
 sg13g2_dfrbpq_1 register_6 (.Q(stage[6]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[5]));
 sg13g2_dfrbpq_1 register_7 (.Q(stage[7]), .CLK(clk_root), .RESET_B(rst_n), .D(stage[6]));
 sg13g2_dfrbpq_1 late_register (.Q(stage[8]), .CLK(clk_late), .RESET_B(rst_n), .D(stage[7]));

 assign data_out = stage[8];
endmodule
