// Four-state reset check: no control output of nembus_aoa is unknown after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real HALF_PERIOD = 3.759;
  localparam int RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 60;
  localparam int FIRST_CHECKED = 3;
  localparam int REPORTED = 10;

  logic         clk;
  logic         rst_n;
  logic [127:0] sin_data;
  logic         sin_valid;
  logic         sin_dwell;
  logic         sin_pkt;
  logic [127:0] sout_data;
  logic         sout_valid;
  logic         sout_dwell;
  logic         sout_pkt;
  logic [15:0]  sum_data;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_first;
  logic         res_ready;
  logic         mbist_en;
  logic [2:0]   mbist_sel;
  logic [7:0]   mbist_addr;
  logic         mbist_we;
  logic         mbist_re;
  logic [63:0]  mbist_wdata;
  logic [63:0]  mbist_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  nembus_aoa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sin_data    (sin_data),
    .sin_valid   (sin_valid),
    .sin_dwell   (sin_dwell),
    .sin_pkt     (sin_pkt),
    .sout_data   (sout_data),
    .sout_valid  (sout_valid),
    .sout_dwell  (sout_dwell),
    .sout_pkt    (sout_pkt),
    .sum_data    (sum_data),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_first   (res_first),
    .res_ready   (res_ready),
    .mbist_en    (mbist_en),
    .mbist_sel   (mbist_sel),
    .mbist_addr  (mbist_addr),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_wdata (mbist_wdata),
    .mbist_rdata (mbist_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every input is known from time zero, because the stream pass-through has
  // no reset and only known inputs make its outputs known.
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    sin_data = '0;
    sin_valid = 1'b0;
    sin_dwell = 1'b0;
    sin_pkt = 1'b0;
    sum_data = '0;
    res_ready = 1'b1;
    mbist_en = 1'b0;
    mbist_sel = '0;
    mbist_addr = '0;
    mbist_we = 1'b0;
    mbist_re = 1'b0;
    mbist_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always #(HALF_PERIOD) clk = !clk;

  function automatic logic [127:0] packet(input logic [3:0] kind, input logic [1:0] hops,
                                          input logic [7:0] address, input logic [63:0] value);
    logic [127:0] word;
    word = '0;
    word[127:126] = hops;
    word[123:120] = kind;
    word[111:104] = address;
    word[63:0] = value;
    return word;
  endfunction

  task automatic send(input logic [127:0] data, input logic valid, input logic dwell, input logic pkt);
    @(negedge clk);
    sin_data = data;
    sin_valid = valid;
    sin_dwell = dwell;
    sin_pkt = pkt;
    sum_data = 16'($urandom);
    res_ready = 1'($urandom);
  endtask

  // Traffic
  // After the release the stream carries register writes, a scan start and
  // the first samples of a short dwell, so that packet decoding, the lanes and
  // the dwell sums all leave reset while the checker watches.
  int cycle;
  int unknown;
  int checked;

  initial begin
    repeat (RESET_CYCLES) send('0, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) send({4{32'($urandom)}}, 1'b0, 1'b0, 1'b0);
    send(packet(4'd1, 2'd0, 8'h01, 64'd32), 1'b0, 1'b0, 1'b1);
    send(packet(4'd1, 2'd1, 8'h00, 64'd40), 1'b1, 1'b1, 1'b1);
    send(packet(4'd3, 2'd0, 8'h00, 64'd0), 1'b0, 1'b0, 1'b1);
    send({4{32'($urandom)}}, 1'b1, 1'b1, 1'b0);
    for (int sample = 1; sample < RUN_CYCLES - 6; sample++) begin
      send({4{32'($urandom)}}, 1'($urandom), 1'b0, 1'b0);
    end
    @(negedge clk);
    if (checked < RESET_CYCLES + RUN_CYCLES - FIRST_CHECKED) begin
      $error("FAIL xcheck: only %0d cycles checked", checked);
    end
    if (unknown == 0) begin
      $display("PASS xcheck: %0d cycles checked, no control output unknown", checked);
    end else begin
      $error("FAIL xcheck: %0d unknown control outputs", unknown);
    end
    $finish;
  end

  // Checker
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string names[5] = '{"sout_valid", "sout_dwell", "sout_pkt", "res_valid", "res_first"};
  logic [4:0] controls;

  assign controls = {res_first, res_valid, sout_pkt, sout_dwell, sout_valid};

  always @(negedge clk) begin
    if (cycle >= FIRST_CHECKED) begin
      checked++;
      foreach (names[index]) begin
        if ($isunknown(controls[index])) begin
          unknown++;
          if (unknown <= REPORTED) begin
            $error("FAIL xcheck: %s is %b after edge %0d, rst_n %b", names[index], controls[index], cycle, rst_n);
          end
        end
      end
    end
  end

endmodule
