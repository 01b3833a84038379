// Scan shift through every chain of a stitched nembus_aoa netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 96;
  localparam int REPORTED = 10;

  logic         clk;
  logic         rst_n;
  logic [127:0] sout_data;
  logic         sout_valid;
  logic         sout_dwell;
  logic         sout_pkt;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_first;
  logic [63:0]  mbist_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  nembus_aoa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sin_data    (128'd0),
    .sin_valid   (1'b0),
    .sin_dwell   (1'b0),
    .sin_pkt     (1'b0),
    .sout_data   (sout_data),
    .sout_valid  (sout_valid),
    .sout_dwell  (sout_dwell),
    .sout_pkt    (sout_pkt),
    .sum_data    (16'd0),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_first   (res_first),
    .res_ready   (1'b0),
    .mbist_en    (1'b0),
    .mbist_sel   (3'd0),
    .mbist_addr  (8'd0),
    .mbist_we    (1'b0),
    .mbist_re    (1'b0),
    .mbist_wdata (64'd0),
    .mbist_rdata (mbist_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][];
  int compared[CHAINS];
  int errors;
  int longest;
  int cycles;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    longest = 0;

    // Chain lengths, from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
        $error("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value != 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("FAIL scan_shift: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;

    // Patterns: alternating bits, then pairs, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < 16) begin
          pattern[chain][bit_index] = (bit_index + chain) % 2;
        end else if (bit_index < 32) begin
          pattern[chain][bit_index] = (bit_index / 2) % 2;
        end else begin
          pattern[chain][bit_index] = 1'($urandom);
        end
      end
    end

    // Shift
    // The bit driven before edge n is in the last flop of a chain of length L
    // after edge n+L-1, so scan_out shows it before edge n+L.
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORTED) begin
              $error("FAIL scan_shift: chain %0d bit %0d came out as %b before edge %0d, expected %b",
                     chain, cycle - length[chain], scan_out[chain], cycle, expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared", chain, length[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("PASS scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("FAIL scan_shift: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
