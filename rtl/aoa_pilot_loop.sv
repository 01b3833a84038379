// Pilot loop. The sum beam is written into the delay line every cycle and read back
// DELAY cycles later. The read register feeds a mixer against the conjugate of the
// reference, the imaginary part steers a proportional-integral loop filter and the
// NCO phase, and a quarter-wave table turns the phase into the next reference. The
// read register reaches the NCO phase in five cycles and the whole loop takes seven.
module aoa_pilot_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,

  input  logic [15:0] sum_data,

  input  logic [7:0]  cfg_delay,
  input  logic [2:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [23:0] cfg_nco_freq,
  input  logic [15:0] cfg_lock_level,

  output logic        a_men,
  output logic        a_wen,
  output logic [7:0]  a_addr,
  output logic [15:0] a_din,
  output logic        b_men,
  output logic        b_ren,
  output logic [7:0]  b_addr,
  input  logic [15:0] b_dout,

  output logic [7:0]  ref_i,
  output logic [7:0]  ref_q,
  output logic        locked
);

  // Sum beam input register
  logic [15:0] sum_register;

  always_ff @(posedge clk) begin
    sum_register <= sum_data;
  end

  // Delay line addressing
  logic [7:0] write_address;
  logic       line_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      line_filled <= 1'b0;
    end else if (test_hold) begin
      write_address <= 8'd0;
      line_filled <= 1'b0;
    end else begin
      write_address <= write_address + 8'd1;
      if (write_address == 8'd255) begin
        line_filled <= 1'b1;
      end
    end
  end

  // Address and data pass one more register on the way to the write port. Its
  // enable clears at an edge, so it rises one edge after the address starts to
  // count, and the extra register keeps every row paired with its own sample.
  logic ram_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= write_address;
    a_din <= sum_register;
  end

  assign a_men = ram_enable;
  assign a_wen = ram_enable;
  assign b_men = ram_enable;
  assign b_ren = ram_enable;
  assign b_addr = write_address - cfg_delay;

  // Read register, zero until every row has been written once
  logic signed [7:0] beam_i;
  logic signed [7:0] beam_q;

  assign beam_i = line_filled ? b_dout[15:8] : 8'sd0;
  assign beam_q = line_filled ? b_dout[7:0] : 8'sd0;

  // Reference register
  logic signed [7:0] reference_i;
  logic signed [7:0] reference_q;

  // Mixer products
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= 16'sd0;
      product_qq <= 16'sd0;
      product_qi <= 16'sd0;
      product_iq <= 16'sd0;
    end else if (test_hold) begin
      product_ii <= 16'sd0;
      product_qq <= 16'sd0;
      product_qi <= 16'sd0;
      product_iq <= 16'sd0;
    end else begin
      product_ii <= beam_i * reference_i;
      product_qq <= beam_q * reference_q;
      product_qi <= beam_q * reference_i;
      product_iq <= beam_i * reference_q;
    end
  end

  // Mixer sums
  logic signed [16:0] mixer_re;
  logic signed [16:0] mixer_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixer_re <= 17'sd0;
      mixer_im <= 17'sd0;
    end else if (test_hold) begin
      mixer_re <= 17'sd0;
      mixer_im <= 17'sd0;
    end else begin
      mixer_re <= 17'(product_ii) + 17'(product_qq);
      mixer_im <= 17'(product_qi) - 17'(product_iq);
    end
  end

  // Phase error and lock level
  logic signed [16:0] phase_error;
  logic [15:0]        lock_level;
  logic [16:0]        magnitude;
  logic               magnitude_borrow;
  logic [15:0]        lock_level_next;

  assign magnitude = mixer_re[16] ? 17'(-mixer_re) : 17'(mixer_re);

  // L + ((|re| - L) >>> 4) is formed from the high and low nibbles of both terms,
  // so the update is one multi-operand add rather than a subtract and an add. The
  // result always lies between L and |re|, so 16 bits hold it exactly.
  assign magnitude_borrow = magnitude[3:0] < lock_level[3:0];
  assign lock_level_next = lock_level + 16'(magnitude[16:4]) - 16'(lock_level[15:4]) - 16'(magnitude_borrow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 17'sd0;
      lock_level <= 16'd0;
    end else if (test_hold) begin
      phase_error <= 17'sd0;
      lock_level <= 16'd0;
    end else begin
      phase_error <= mixer_im;
      lock_level <= lock_level_next;
    end
  end

  assign locked = lock_level >= cfg_lock_level;

  // Loop filter
  logic [23:0] error_wide;
  logic [23:0] proportional;
  logic [23:0] integral_step;
  logic [23:0] integrator;
  logic [23:0] frequency;

  assign error_wide = 24'(phase_error);
  assign proportional = error_wide << cfg_kp;
  assign integral_step = 24'($signed(error_wide) >>> cfg_ki);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 24'd0;
      integrator <= 24'd0;
    end else if (test_hold) begin
      frequency <= 24'd0;
      integrator <= 24'd0;
    end else begin
      frequency <= cfg_nco_freq + integrator + proportional;
      integrator <= integrator + integral_step;
    end
  end

  // NCO phase
  logic [23:0] nco_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= 24'd0;
    end else if (test_hold) begin
      nco_phase <= 24'd0;
    end else begin
      nco_phase <= nco_phase + frequency;
    end
  end

  // Quarter-wave table
  logic [1:0] quadrant;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic [6:0] cos_select;
  logic [6:0] sin_select;
  logic [7:0] cos_value;
  logic [7:0] sin_value;

  assign quadrant = nco_phase[23:22];

  aoa_sine_table u_sine_table (
    .angle  (nco_phase[21:14]),
    .sine   (sine_magnitude),
    .cosine (cosine_magnitude)
  );

  assign cos_select = quadrant[0] ? sine_magnitude : cosine_magnitude;
  assign sin_select = quadrant[0] ? cosine_magnitude : sine_magnitude;
  assign cos_value = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cos_select} : {1'b0, cos_select};
  assign sin_value = quadrant[1] ? -{1'b0, sin_select} : {1'b0, sin_select};

  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cos <= 8'sd0;
      table_sin <= 8'sd0;
    end else if (test_hold) begin
      table_cos <= 8'sd0;
      table_sin <= 8'sd0;
    end else begin
      table_cos <= cos_value;
      table_sin <= sin_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_i <= 8'sd0;
      reference_q <= 8'sd0;
    end else if (test_hold) begin
      reference_i <= 8'sd0;
      reference_q <= 8'sd0;
    end else begin
      reference_i <= table_cos;
      reference_q <= table_sin;
    end
  end

  assign ref_i = reference_i;
  assign ref_q = reference_q;

  // Delay never below two
  assert property (@(posedge clk) disable iff (!rst_n) cfg_delay >= 8'd2);

endmodule
