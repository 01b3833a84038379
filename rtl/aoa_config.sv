// Configuration registers. Packets write a staged copy of every register. While no
// scan runs the active copy follows at once, and once scans run it takes the staged
// values at the first sample of each dwell 0, so a scan never sees a half-written
// set. Both copies sit behind one clock gate.
module aoa_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        test_mode,

  input  logic        pkt_write,
  input  logic [7:0]  pkt_addr,
  input  logic [23:0] pkt_data,
  input  logic        scans_running,
  input  logic        cfg_load,

  output logic [7:0]  cfg_delay,
  output logic [3:0]  cfg_scans,
  output logic [2:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [23:0] cfg_nco_freq,
  output logic [15:0] cfg_lock_level,
  output logic [9:0]  cfg_dwell_len_now,
  output logic [3:0]  cfg_sum_shift_now
);

  typedef struct packed {
    logic [7:0]  delay;
    logic [9:0]  dwell_len;
    logic [3:0]  scans;
    logic [3:0]  sum_shift;
    logic [2:0]  kp;
    logic [3:0]  ki;
    logic [23:0] nco_freq;
    logic [15:0] lock_level;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    delay:      8'd2,
    dwell_len:  10'd512,
    scans:      4'd1,
    sum_shift:  4'd0,
    kp:         3'd4,
    ki:         4'd8,
    nco_freq:   24'd0,
    lock_level: 16'h2000
  };

  localparam logic [7:0] ADDR_DELAY = 8'h00;
  localparam logic [7:0] ADDR_DWELL_LEN = 8'h01;
  localparam logic [7:0] ADDR_SCANS = 8'h02;
  localparam logic [7:0] ADDR_SUM_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h04;
  localparam logic [7:0] ADDR_NCO_FREQ = 8'h05;
  localparam logic [7:0] ADDR_LOCK_LEVEL = 8'h06;

  settings_t staged;
  settings_t staged_next;
  settings_t active;

  // Both copies are stored XOR their reset values and clear to 0, because the kit's
  // only flop with a set pin is a scan cell that synthesis may not use.
  settings_t staged_stored;
  settings_t active_stored;

  assign staged = staged_stored ^ RESET_SETTINGS;
  assign active = active_stored ^ RESET_SETTINGS;

  // Written values, clamped to their ranges
  logic [7:0] delay_value;
  logic [9:0] dwell_len_value;
  logic [3:0] scans_value;

  // A delay of 255 would read the row that the delayed write port fills one edge later
  always_comb begin
    if (pkt_data[7:1] == 7'd0) begin
      delay_value = 8'd2;
    end else if (pkt_data[7:0] == 8'd255) begin
      delay_value = 8'd254;
    end else begin
      delay_value = pkt_data[7:0];
    end
  end

  assign scans_value = pkt_data[3:0] == 4'd0 ? 4'd1 : pkt_data[3:0];

  always_comb begin
    if (pkt_data[9:0] < 10'd32) begin
      dwell_len_value = 10'd32;
    end else if (pkt_data[9:0] > 10'd512) begin
      dwell_len_value = 10'd512;
    end else begin
      dwell_len_value = pkt_data[9:0];
    end
  end

  // Register write
  always_comb begin
    staged_next = staged;
    if (pkt_write) begin
      case (pkt_addr)
        ADDR_DELAY: staged_next.delay = delay_value;
        ADDR_DWELL_LEN: staged_next.dwell_len = dwell_len_value;
        ADDR_SCANS: staged_next.scans = scans_value;
        ADDR_SUM_SHIFT: staged_next.sum_shift = pkt_data[3:0];
        ADDR_LOOP_GAIN: begin
          staged_next.kp = pkt_data[2:0];
          staged_next.ki = pkt_data[11:8];
        end
        ADDR_NCO_FREQ: staged_next.nco_freq = pkt_data[23:0];
        ADDR_LOCK_LEVEL: staged_next.lock_level = pkt_data[15:0];
        default: staged_next = staged;
      endcase
    end
  end

  // The gate also opens in reset, so the registers clear at a clock edge even when
  // a simulation starts with the reset already low and sees no reset edge.
  logic config_clk;

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pkt_write || cfg_load || test_hold || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // Staged and active copies
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_stored <= '0;
      active_stored <= '0;
    end else if (test_hold) begin
      staged_stored <= '0;
      active_stored <= '0;
    end else begin
      staged_stored <= staged_next ^ RESET_SETTINGS;
      if (cfg_load || !scans_running) begin
        active_stored <= staged_next ^ RESET_SETTINGS;
      end
    end
  end

  // Active values
  assign cfg_delay = active.delay;
  assign cfg_scans = active.scans;
  assign cfg_kp = active.kp;
  assign cfg_ki = active.ki;
  assign cfg_nco_freq = active.nco_freq;
  assign cfg_lock_level = active.lock_level;

  // Values for a dwell that starts in this cycle
  assign cfg_dwell_len_now = cfg_load ? staged.dwell_len : active.dwell_len;
  assign cfg_sum_shift_now = cfg_load ? staged.sum_shift : active.sum_shift;

endmodule
