// Fit engine. After each integration we walk the idle sums bank at one subarray every four
// cycles. A CORDIC of four stages, each run four times per subarray, turns the row into a
// phase, and the coefficient row is read as that phase leaves the CORDIC. One multiplier,
// shared over three cycles, then adds the piston and both gradient terms into 40-bit sums,
// and the four result words leave through the north output register.
module aoa_fit_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        test_mode,

  input  logic        fit_start,
  input  logic [31:0] fit_written,
  input  logic [7:0]  drop_count,
  input  logic [7:0]  overrun_count,
  input  logic        locked,
  output logic        fit_busy,

  output logic        fit_rd_en,
  output logic [7:0]  fit_rd_addr,
  input  logic [47:0] fit_rd_data,

  input  logic        pkt_coef,
  input  logic [7:0]  pkt_index,
  input  logic [63:0] pkt_data,
  output logic        coef_men,
  output logic        coef_wen,
  output logic        coef_ren,
  output logic [7:0]  coef_addr,
  output logic [63:0] coef_din,
  input  logic [63:0] coef_dout,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_first,
  input  logic        res_ready
);

  // Last schedule step, the north-south add of subarray 255
  localparam logic [10:0] LAST_TICK = 11'd1046;

  // Schedule, in steps of the gated clock. Subarray a is read at tick 4a, enters the CORDIC
  // at 4a+3, leaves it at 4a+19 with its coefficient read, and adds at 4a+24 to 4a+26.
  logic        run;
  logic [10:0] tick;
  logic [1:0]  phase;
  logic        coef_due;
  logic        advance;
  logic        stage_live [4];

  assign phase = tick[1:0];
  assign coef_due = run && phase == 2'd3 && stage_live[3];

  // A coefficient row write meeting the fit's read goes first, and the fit waits a cycle.
  // The wait closes the clock gate. The read data of both memories holds meanwhile, because
  // the wait falls only on a coefficient read edge and no other read is issued.
  assign advance = !(pkt_coef && coef_due);

  // Clock gate, open while running and for the start and clear edges. It is also open in
  // reset, because a simulation that starts with the reset low gives no reset edge.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = fit_start || test_hold || !rst_n || (run && advance);

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Header fields, taken at the start. The register counts the next fit and clears
  // to 0, and the header shows the number of the fit in progress.
  logic [7:0] next_sequence;
  logic [7:0] sequence_number;
  logic       header_lock;
  logic [7:0] header_overrun;
  logic [7:0] header_drop;

  assign sequence_number = next_sequence - 8'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      tick <= 11'd0;
      next_sequence <= 8'd0;
      header_lock <= 1'b0;
      header_overrun <= 8'd0;
      header_drop <= 8'd0;
    end else if (test_hold) begin
      run <= 1'b0;
      tick <= 11'd0;
      next_sequence <= 8'd0;
      header_lock <= 1'b0;
      header_overrun <= 8'd0;
      header_drop <= 8'd0;
    end else if (fit_start) begin
      run <= 1'b1;
      tick <= 11'd0;
      next_sequence <= next_sequence + 8'd1;
      header_lock <= locked;
      header_overrun <= overrun_count;
      header_drop <= drop_count;
    end else begin
      run <= tick != LAST_TICK;
      tick <= tick + 11'd1;
    end
  end

  // Sums read, on the free clock so that the enable clears at an edge
  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      fit_rd_en <= 1'b0;
    end else begin
      fit_rd_en <= run && phase == 2'd0 && !tick[10] && fit_written[tick[9:5]];
    end
  end

  always_ff @(posedge clk) begin
    fit_rd_addr <= tick[9:2];
  end

  // Coefficient port, shared by row writes and the fit's reads
  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      coef_men <= 1'b0;
      coef_wen <= 1'b0;
      coef_ren <= 1'b0;
    end else begin
      coef_men <= pkt_coef || coef_due;
      coef_wen <= pkt_coef;
      coef_ren <= coef_due && !pkt_coef;
    end
  end

  always_ff @(posedge clk) begin
    coef_addr <= pkt_coef ? pkt_index : tick[9:2] - 8'd4;
    coef_din <= pkt_data;
  end

  // Start of the CORDIC, turned into the right half-plane
  logic signed [23:0] row_i;
  logic signed [23:0] row_q;
  logic [23:0]        start_x;
  logic signed [24:0] start_y;
  logic               start_half;
  logic               start_zero;
  logic               start_live;

  assign row_i = fit_rd_data[47:24];
  assign row_q = fit_rd_data[23:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_live <= 1'b0;
    end else if (test_hold || fit_start) begin
      start_live <= 1'b0;
    end else if (phase == 2'd3) begin
      start_live <= !tick[10] && fit_written[tick[9:5]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd3) begin
      start_zero <= row_i == 24'sd0 && row_q == 24'sd0;
      start_x <= row_i < 0 ? 24'(-25'(row_i)) : 24'(row_i);
      start_y <= row_i < 0 ? -25'(row_q) : 25'(row_q);
      start_half <= row_i < 0;
    end
  end

  // CORDIC stages. Stage s runs iterations 4s to 4s+3, one a cycle, and takes the
  // previous stage's result in the first of its four cycles.
  function automatic logic [15:0] angle(input logic [3:0] iteration);
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  logic signed [26:0] stage_x [4];
  logic signed [26:0] stage_y [4];
  logic [15:0]        stage_z [4];
  logic               stage_zero [4];

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic signed [26:0] in_x;
    logic signed [26:0] in_y;
    logic [15:0]        in_z;
    logic               in_zero;
    logic               in_live;
    logic [3:0]         iteration;
    logic signed [26:0] step_x;
    logic signed [26:0] step_y;

    if (s == 0) begin : g_first
      assign in_x = phase == 2'd0 ? 27'(start_x) : stage_x[0];
      assign in_y = phase == 2'd0 ? 27'(start_y) : stage_y[0];
      assign in_z = phase == 2'd0 ? {start_half, 15'd0} : stage_z[0];
      assign in_zero = phase == 2'd0 ? start_zero : stage_zero[0];
      assign in_live = phase == 2'd0 ? start_live : stage_live[0];
    end else begin : g_next
      assign in_x = phase == 2'd0 ? stage_x[s-1] : stage_x[s];
      assign in_y = phase == 2'd0 ? stage_y[s-1] : stage_y[s];
      assign in_z = phase == 2'd0 ? stage_z[s-1] : stage_z[s];
      assign in_zero = phase == 2'd0 ? stage_zero[s-1] : stage_zero[s];
      assign in_live = phase == 2'd0 ? stage_live[s-1] : stage_live[s];
    end

    assign iteration = {2'(s), phase};
    assign step_x = in_x >>> iteration;
    assign step_y = in_y >>> iteration;

    always_ff @(posedge gated_clk) begin
      if (in_y >= 0) begin
        stage_x[s] <= in_x + step_y;
        stage_y[s] <= in_y - step_x;
        stage_z[s] <= in_z + angle(iteration);
      end else begin
        stage_x[s] <= in_x - step_y;
        stage_y[s] <= in_y + step_x;
        stage_z[s] <= in_z - angle(iteration);
      end
      stage_zero[s] <= in_zero;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_live[s] <= 1'b0;
      end else if (test_hold || fit_start) begin
        stage_live[s] <= 1'b0;
      end else begin
        stage_live[s] <= in_live;
      end
    end
  end

  // Phase out of the CORDIC, then the calibration offset
  logic [15:0]        phase_turn;
  logic               phase_live;
  logic signed [15:0] corrected;
  logic               corrected_live;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_live <= 1'b0;
      corrected_live <= 1'b0;
    end else if (test_hold || fit_start) begin
      phase_live <= 1'b0;
      corrected_live <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        phase_live <= stage_live[3];
      end
      if (phase == 2'd2) begin
        corrected_live <= phase_live;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == 2'd0) begin
      phase_turn <= stage_zero[3] ? 16'd0 : stage_z[3];
    end
    if (phase == 2'd2) begin
      corrected <= phase_turn - coef_dout[63:48];
    end
  end

  // Shared multiplier, piston then east-west then north-south
  logic signed [15:0] coefficient;
  logic signed [31:0] product;

  always_comb begin
    case (phase)
      2'd3: coefficient = coef_dout[47:32];
      2'd0: coefficient = coef_dout[31:16];
      default: coefficient = coef_dout[15:0];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    product <= corrected * coefficient;
  end

  // Dot products
  logic signed [39:0] sum_piston;
  logic signed [39:0] sum_east;
  logic signed [39:0] sum_north;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_piston <= 40'sd0;
      sum_east <= 40'sd0;
      sum_north <= 40'sd0;
    end else if (test_hold || fit_start) begin
      sum_piston <= 40'sd0;
      sum_east <= 40'sd0;
      sum_north <= 40'sd0;
    end else if (corrected_live) begin
      if (phase == 2'd0) begin
        sum_piston <= sum_piston + 40'(product);
      end
      if (phase == 2'd1) begin
        sum_east <= sum_east + 40'(product);
      end
      if (phase == 2'd2) begin
        sum_north <= sum_north + 40'(product);
      end
    end
  end

  // Result words, round half to even to 32 bits
  logic [2:0]  words_left;
  logic [1:0]  word_select;
  logic [39:0] result_sum;
  logic [31:0] result;
  logic [31:0] header;
  logic [31:0] word;
  logic        result_up;

  assign word_select = 2'(3'd4 - words_left);
  assign header = {sequence_number, header_lock, 7'd0, header_overrun, header_drop};

  always_comb begin
    case (word_select)
      2'd1: result_sum = sum_piston;
      2'd2: result_sum = sum_east;
      default: result_sum = sum_north;
    endcase
  end

  assign result_up = result_sum[7] && (result_sum[6:0] != 7'd0 || result_sum[8]);
  assign result = result_sum[39:8] + 32'(result_up);
  assign word = word_select == 2'd0 ? header : result;

  // The fit is busy until the controller has taken the fourth word
  assign fit_busy = run || words_left != 3'd0 || res_valid;

  // North output register on the free clock, loaded directly by res_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 3'd0;
      res_data <= 32'd0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
    end else if (test_hold) begin
      words_left <= 3'd0;
      res_data <= 32'd0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
    end else begin
      if (run && advance && tick == LAST_TICK) begin
        words_left <= 3'd4;
      end else if ((!res_valid || res_ready) && words_left != 3'd0) begin
        words_left <= words_left - 3'd1;
      end

      if (!res_valid || res_ready) begin
        res_valid <= words_left != 3'd0;
        res_first <= words_left == 3'd4;
        res_data <= word;
      end
    end
  end

  // Schedule checks
  assert property (@(posedge clk) disable iff (!rst_n) fit_start |-> !fit_busy);
  assert property (@(posedge clk) disable iff (!rst_n) coef_men |-> !(coef_wen && coef_ren));

endmodule
