// Stream input stage. The west register samples the stream and feeds the lanes and
// the packet decoder, and the east register drives it on to the next instance with a
// packet's hop count decremented. Neither register is reset, so the stream keeps
// flowing east while this instance is in reset or in memory test.
module aoa_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hold,

  input  logic [127:0] sin_data,
  input  logic         sin_valid,
  input  logic         sin_dwell,
  input  logic         sin_pkt,

  output logic [127:0] sout_data,
  output logic         sout_valid,
  output logic         sout_dwell,
  output logic         sout_pkt,

  output logic [127:0] smp_data,
  output logic         smp_valid,
  output logic         smp_dwell,

  output logic         pkt_write,
  output logic         pkt_coef,
  output logic         pkt_scan,
  output logic [7:0]   pkt_addr,
  output logic [7:0]   pkt_index,
  output logic [63:0]  pkt_data
);

  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_COEF = 4'd2;
  localparam logic [3:0] TYPE_SCAN = 4'd3;

  logic [127:0] west_data;
  logic         west_valid;
  logic         west_dwell;
  logic         west_pkt;
  logic [1:0]   forward_hops;

  // West register
  always_ff @(posedge clk) begin
    west_data <= sin_data;
    west_valid <= sin_valid;
    west_dwell <= sin_dwell;
    west_pkt <= sin_pkt;
  end

  // Hop count decrement
  assign forward_hops = west_pkt ? west_data[127:126] - 2'd1 : west_data[127:126];

  // East register
  always_ff @(posedge clk) begin
    sout_data <= {forward_hops, west_data[125:0]};
    sout_valid <= west_valid;
    sout_dwell <= west_dwell;
    sout_pkt <= west_pkt;
  end

  // Sample word
  assign smp_data = west_data;
  assign smp_valid = west_valid && !west_pkt;
  assign smp_dwell = west_valid && west_dwell && !west_pkt;

  // Packet decode
  logic       take;
  logic [3:0] packet_type;

  assign packet_type = west_data[123:120];
  assign take = west_pkt && (west_data[127:126] == 2'd0 || west_data[125]) && rst_n && !test_hold;

  assign pkt_write = take && packet_type == TYPE_WRITE;
  assign pkt_coef = take && packet_type == TYPE_COEF;
  assign pkt_scan = take && packet_type == TYPE_SCAN;
  assign pkt_addr = west_data[111:104];
  assign pkt_index = west_data[71:64];
  assign pkt_data = west_data[63:0];

endmodule
