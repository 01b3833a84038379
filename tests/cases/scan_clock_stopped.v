// Stitched test netlist whose chain 2 passes a clock gate that test_mode does not open
module nembus_aoa (clk, rst_n, sin_data, sin_valid, sin_dwell, sin_pkt, sout_data, sout_valid, sout_dwell,
    sout_pkt, sum_data, res_data, res_valid, res_first, res_ready, mbist_en, mbist_sel, mbist_addr, mbist_we,
    mbist_re, mbist_wdata, mbist_rdata, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input [127:0] sin_data;
 input sin_valid;
 input sin_dwell;
 input sin_pkt;
 output [127:0] sout_data;
 output sout_valid;
 output sout_dwell;
 output sout_pkt;
 input [15:0] sum_data;
 output [31:0] res_data;
 output res_valid;
 output res_first;
 input res_ready;
 input mbist_en;
 input [2:0] mbist_sel;
 input [7:0] mbist_addr;
 input mbist_we;
 input mbist_re;
 input [63:0] mbist_wdata;
 output [63:0] mbist_rdata;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire scan_enable;
 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;
 wire link_4;
 wire link_5;
 wire link_6;
 wire link_7;
 wire link_8;
 wire gate_off;
 wire clk_gated;

 sg13g2_buf_2 scan_enable_buffer (.A(scan_en), .X(scan_enable));
 sg13g2_tielo gate_tie (.L_LO(gate_off));
 sg13g2_slgcp_1 clock_gate (.GATE(gate_off), .SCE(gate_off), .CLK(clk), .GCLK(clk_gated));

 sg13g2_sdfrbpq_1 flop_0 (.Q(link_0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_1 (.Q(link_1), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_2 (.Q(link_2), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[2]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_8 (.Q(link_8), .CLK(clk_gated), .RESET_B(rst_n), .SCD(link_2), .D(link_2), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_3 (.Q(link_3), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[3]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_4 (.Q(link_4), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[4]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_5 (.Q(link_5), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[5]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_6 (.Q(link_6), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[6]), .D(sin_valid), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 flop_7 (.Q(link_7), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[7]), .D(sin_valid), .SCE(scan_enable));

 assign scan_out = {link_7, link_6, link_5, link_4, link_3, link_8, link_1, link_0};
endmodule
