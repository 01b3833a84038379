// Correlator lane. Each lane keeps its own copies of its receivers' samples and of
// the reference, multiplies the sample by the conjugate reference and accumulates
// the products over a dwell, then moves the sums to holding registers at the dwell's
// end. With SHARE = 2 the lane serves two receivers on alternate samples, the first
// receiver taking the dwell's first sample.
module aoa_lane #(
  parameter int SHARE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_hold,
  input  logic                  test_mode,

  input  logic [16*SHARE-1:0]   sample,
  input  logic [7:0]            ref_i,
  input  logic [7:0]            ref_q,
  input  logic                  lane_acc,
  input  logic                  lane_first,
  input  logic                  lane_last,
  input  logic                  lane_cut,

  output logic [25*SHARE-1:0]   hold_i,
  output logic [25*SHARE-1:0]   hold_q
);

  // Local copies, kept apart in every lane to cut the long wires
  (* keep *) logic [16*SHARE-1:0] sample_copy;
  (* keep *) logic [7:0]          reference_i_copy;
  (* keep *) logic [7:0]          reference_q_copy;

  always_ff @(posedge clk) begin
    sample_copy <= sample;
    reference_i_copy <= ref_i;
    reference_q_copy <= ref_q;
  end

  // Receiver of the current sample
  logic receiver_now;

  if (SHARE == 2) begin : g_shared
    logic odd_sample;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_sample <= 1'b0;
      end else if (test_hold) begin
        odd_sample <= 1'b0;
      end else if (lane_acc) begin
        odd_sample <= lane_first || !odd_sample;
      end
    end

    assign receiver_now = odd_sample && !lane_first;
  end else begin : g_single
    assign receiver_now = 1'b0;
  end

  logic [15:0] selected;

  assign selected = sample_copy[16*receiver_now +: 16];

  // Control pipeline
  logic product_acc;
  logic product_first;
  logic product_last;
  logic product_cut;
  logic product_receiver;
  logic sum_acc;
  logic sum_first;
  logic sum_last;
  logic sum_cut;
  logic sum_receiver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_acc <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_cut <= 1'b0;
      product_receiver <= 1'b0;
      sum_acc <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_cut <= 1'b0;
      sum_receiver <= 1'b0;
    end else if (test_hold) begin
      product_acc <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_cut <= 1'b0;
      product_receiver <= 1'b0;
      sum_acc <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_cut <= 1'b0;
      sum_receiver <= 1'b0;
    end else begin
      product_acc <= lane_acc;
      product_first <= lane_first;
      product_last <= lane_last;
      product_cut <= lane_cut;
      product_receiver <= receiver_now;
      sum_acc <= product_acc;
      sum_first <= product_first;
      sum_last <= product_last;
      sum_cut <= product_cut;
      sum_receiver <= product_receiver;
    end
  end

  // Products
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  reference_i;
  logic signed [7:0]  reference_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  assign sample_i = selected[15:8];
  assign sample_q = selected[7:0];
  assign reference_i = reference_i_copy;
  assign reference_q = reference_q_copy;

  always_ff @(posedge clk) begin
    product_ii <= sample_i * reference_i;
    product_qq <= sample_q * reference_q;
    product_qi <= sample_q * reference_i;
    product_iq <= sample_i * reference_q;
  end

  // Real and imaginary sums
  logic signed [16:0] term_re;
  logic signed [16:0] term_im;

  always_ff @(posedge clk) begin
    term_re <= 17'(product_ii) + 17'(product_qq);
    term_im <= 17'(product_qi) - 17'(product_iq);
  end

  // Accumulator clock gate
  logic accumulate_clk;

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (sum_acc),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  // Accumulators and holding registers, one pair per receiver
  logic signed [24:0] term_re_wide;
  logic signed [24:0] term_im_wide;

  assign term_re_wide = 25'(term_re);
  assign term_im_wide = 25'(term_im);

  for (genvar receiver = 0; receiver < SHARE; receiver++) begin : g_receiver
    logic               owner;
    logic signed [24:0] accumulator_i;
    logic signed [24:0] accumulator_q;
    logic signed [24:0] total_i;
    logic signed [24:0] total_q;
    logic signed [24:0] holding_i;
    logic signed [24:0] holding_q;

    assign owner = 1'(sum_receiver) == 1'(receiver);
    assign total_i = accumulator_i + term_re_wide;
    assign total_q = accumulator_q + term_im_wide;

    // The clock gate opens only for a sample in a dwell
    always_ff @(posedge accumulate_clk) begin
      if (sum_cut) begin
        holding_i <= accumulator_i;
        holding_q <= accumulator_q;
      end else if (sum_last) begin
        holding_i <= owner ? total_i : accumulator_i;
        holding_q <= owner ? total_q : accumulator_q;
      end

      if (sum_first) begin
        accumulator_i <= owner ? term_re_wide : 25'sd0;
        accumulator_q <= owner ? term_im_wide : 25'sd0;
      end else if (owner) begin
        accumulator_i <= total_i;
        accumulator_q <= total_q;
      end
    end

    assign hold_i[25*receiver +: 25] = holding_i;
    assign hold_q[25*receiver +: 25] = holding_q;
  end

endmodule
