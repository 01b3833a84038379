// nembus-aoa angle-of-arrival tracker, one instance of the abutted row
module nembus_aoa #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] sin_data,
  input  logic         sin_valid,
  input  logic         sin_dwell,
  input  logic         sin_pkt,
  output logic [127:0] sout_data,
  output logic         sout_valid,
  output logic         sout_dwell,
  output logic         sout_pkt,

  input  logic [15:0]  sum_data,

  output logic [31:0]  res_data,
  output logic         res_valid,
  output logic         res_first,
  input  logic         res_ready,

  input  logic         mbist_en,
  input  logic [2:0]   mbist_sel,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_we,
  input  logic         mbist_re,
  input  logic [63:0]  mbist_wdata,
  output logic [63:0]  mbist_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RECEIVERS = 8;
  localparam int SHARE = RECEIVERS / LANES;

  // Supported lane counts
  if (LANES != 4 && LANES != 8) begin : g_lanes_unsupported
    $fatal(1, "LANES is %0d, but only 4 and 8 are supported", LANES);
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Reset
  logic rst_sync_n;

  aoa_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Memory test
  logic        test_hold;
  logic        func_off;
  logic        bist_en;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic        b0_bist_men;
  logic        b0_bist_wen;
  logic        b0_bist_ren;
  logic        b1_bist_men;
  logic        b1_bist_wen;
  logic        b1_bist_ren;
  logic        coef_bist_men;
  logic        coef_bist_wen;
  logic        coef_bist_ren;
  logic        delay_a_bist_men;
  logic        delay_a_bist_wen;
  logic        delay_a_bist_ren;
  logic        delay_b_bist_men;
  logic        delay_b_bist_wen;
  logic        delay_b_bist_ren;
  logic [47:0] b0_dout;
  logic [47:0] b1_dout;
  logic [63:0] coef_dout;
  logic [15:0] delay_a_dout;
  logic [15:0] delay_b_dout;

  aoa_mbist_bus u_mbist_bus (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .mbist_en         (mbist_en),
    .mbist_sel        (mbist_sel),
    .mbist_addr       (mbist_addr),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_wdata      (mbist_wdata),
    .mbist_rdata      (mbist_rdata),
    .b0_dout          (b0_dout),
    .b1_dout          (b1_dout),
    .coef_dout        (coef_dout),
    .delay_a_dout     (delay_a_dout),
    .delay_b_dout     (delay_b_dout),
    .test_hold        (test_hold),
    .func_off         (func_off),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .b0_bist_men      (b0_bist_men),
    .b0_bist_wen      (b0_bist_wen),
    .b0_bist_ren      (b0_bist_ren),
    .b1_bist_men      (b1_bist_men),
    .b1_bist_wen      (b1_bist_wen),
    .b1_bist_ren      (b1_bist_ren),
    .coef_bist_men    (coef_bist_men),
    .coef_bist_wen    (coef_bist_wen),
    .coef_bist_ren    (coef_bist_ren),
    .delay_a_bist_men (delay_a_bist_men),
    .delay_a_bist_wen (delay_a_bist_wen),
    .delay_a_bist_ren (delay_a_bist_ren),
    .delay_b_bist_men (delay_b_bist_men),
    .delay_b_bist_wen (delay_b_bist_wen),
    .delay_b_bist_ren (delay_b_bist_ren)
  );

  // Stream input stage
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         smp_dwell;
  logic         pkt_write;
  logic         pkt_coef;
  logic         pkt_scan;
  logic [7:0]   pkt_addr;
  logic [7:0]   pkt_index;
  logic [63:0]  pkt_data;

  aoa_stream_in u_stream_in (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_hold  (test_hold),
    .sin_data   (sin_data),
    .sin_valid  (sin_valid),
    .sin_dwell  (sin_dwell),
    .sin_pkt    (sin_pkt),
    .sout_data  (sout_data),
    .sout_valid (sout_valid),
    .sout_dwell (sout_dwell),
    .sout_pkt   (sout_pkt),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_dwell  (smp_dwell),
    .pkt_write  (pkt_write),
    .pkt_coef   (pkt_coef),
    .pkt_scan   (pkt_scan),
    .pkt_addr   (pkt_addr),
    .pkt_index  (pkt_index),
    .pkt_data   (pkt_data)
  );

  // Configuration registers
  logic        scans_running;
  logic        cfg_load;
  logic [7:0]  cfg_delay;
  logic [3:0]  cfg_scans;
  logic [2:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [23:0] cfg_nco_freq;
  logic [15:0] cfg_lock_level;
  logic [9:0]  cfg_dwell_len_now;
  logic [3:0]  cfg_sum_shift_now;

  aoa_config u_config (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_hold         (test_hold),
    .test_mode         (test_mode),
    .pkt_write         (pkt_write),
    .pkt_addr          (pkt_addr),
    .pkt_data          (pkt_data[23:0]),
    .scans_running     (scans_running),
    .cfg_load          (cfg_load),
    .cfg_delay         (cfg_delay),
    .cfg_scans         (cfg_scans),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_nco_freq      (cfg_nco_freq),
    .cfg_lock_level    (cfg_lock_level),
    .cfg_dwell_len_now (cfg_dwell_len_now),
    .cfg_sum_shift_now (cfg_sum_shift_now)
  );

  // Pilot loop and delay line
  logic        delay_a_men;
  logic        delay_a_wen;
  logic [7:0]  delay_a_addr;
  logic [15:0] delay_a_din;
  logic        delay_b_men;
  logic        delay_b_ren;
  logic [7:0]  delay_b_addr;
  logic [7:0]  ref_i;
  logic [7:0]  ref_q;
  logic        locked;

  aoa_pilot_loop u_pilot_loop (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_hold      (test_hold),
    .sum_data       (sum_data),
    .cfg_delay      (cfg_delay),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_nco_freq   (cfg_nco_freq),
    .cfg_lock_level (cfg_lock_level),
    .a_men          (delay_a_men),
    .a_wen          (delay_a_wen),
    .a_addr         (delay_a_addr),
    .a_din          (delay_a_din),
    .b_men          (delay_b_men),
    .b_ren          (delay_b_ren),
    .b_addr         (delay_b_addr),
    .b_dout         (delay_b_dout),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .locked         (locked)
  );

  aoa_sram_delay u_delay (
    .clk         (clk),
    .func_off    (func_off),
    .a_men       (delay_a_men),
    .a_wen       (delay_a_wen),
    .a_ren       (1'b0),
    .a_addr      (delay_a_addr),
    .a_din       (delay_a_din),
    .a_dout      (delay_a_dout),
    .b_men       (delay_b_men),
    .b_wen       (1'b0),
    .b_ren       (delay_b_ren),
    .b_addr      (delay_b_addr),
    .b_din       (16'd0),
    .b_dout      (delay_b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (delay_a_bist_men),
    .a_bist_wen  (delay_a_bist_wen),
    .a_bist_ren  (delay_a_bist_ren),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_din[15:0]),
    .b_bist_men  (delay_b_bist_men),
    .b_bist_wen  (delay_b_bist_wen),
    .b_bist_ren  (delay_b_bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_din[15:0])
  );

  // Correlator lanes
  logic         lane_acc;
  logic         lane_first;
  logic         lane_last;
  logic         lane_cut;
  logic [199:0] hold_i;
  logic [199:0] hold_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [16*SHARE-1:0] lane_sample;
    logic [25*SHARE-1:0] lane_hold_i;
    logic [25*SHARE-1:0] lane_hold_q;

    // Lane j serves receiver j, and receiver j + LANES when lanes are shared
    for (genvar part = 0; part < SHARE; part++) begin : g_part
      assign lane_sample[16*part +: 16] = smp_data[16*(lane + LANES*part) +: 16];
      assign hold_i[25*(lane + LANES*part) +: 25] = lane_hold_i[25*part +: 25];
      assign hold_q[25*(lane + LANES*part) +: 25] = lane_hold_q[25*part +: 25];
    end

    aoa_lane #(
      .SHARE (SHARE)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .test_hold  (test_hold),
      .test_mode  (test_mode),
      .sample     (lane_sample),
      .ref_i      (ref_i),
      .ref_q      (ref_q),
      .lane_acc   (lane_acc),
      .lane_first (lane_first),
      .lane_last  (lane_last),
      .lane_cut   (lane_cut),
      .hold_i     (lane_hold_i),
      .hold_q     (lane_hold_q)
    );
  end

  // Dwell sums and banks
  logic        fit_busy;
  logic        fit_rd_en;
  logic [7:0]  fit_rd_addr;
  logic [47:0] fit_rd_data;
  logic        fit_start;
  logic [31:0] fit_written;
  logic [7:0]  drop_count;
  logic [7:0]  overrun_count;
  logic        b0_men;
  logic        b0_wen;
  logic        b0_ren;
  logic [7:0]  b0_addr;
  logic [47:0] b0_din;
  logic        b1_men;
  logic        b1_wen;
  logic        b1_ren;
  logic [7:0]  b1_addr;
  logic [47:0] b1_din;

  aoa_dwell_sums u_dwell_sums (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_hold         (test_hold),
    .smp_valid         (smp_valid),
    .smp_dwell         (smp_dwell),
    .pkt_scan          (pkt_scan),
    .cfg_dwell_len_now (cfg_dwell_len_now),
    .cfg_sum_shift_now (cfg_sum_shift_now),
    .cfg_scans         (cfg_scans),
    .hold_i            (hold_i),
    .hold_q            (hold_q),
    .fit_busy          (fit_busy),
    .fit_rd_en         (fit_rd_en),
    .fit_rd_addr       (fit_rd_addr),
    .scans_running     (scans_running),
    .cfg_load          (cfg_load),
    .lane_acc          (lane_acc),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_cut          (lane_cut),
    .b0_men            (b0_men),
    .b0_wen            (b0_wen),
    .b0_ren            (b0_ren),
    .b0_addr           (b0_addr),
    .b0_din            (b0_din),
    .b0_dout           (b0_dout),
    .b1_men            (b1_men),
    .b1_wen            (b1_wen),
    .b1_ren            (b1_ren),
    .b1_addr           (b1_addr),
    .b1_din            (b1_din),
    .b1_dout           (b1_dout),
    .fit_rd_data       (fit_rd_data),
    .fit_start         (fit_start),
    .fit_written       (fit_written),
    .drop_count        (drop_count),
    .overrun_count     (overrun_count)
  );

  aoa_sram_sums u_sums_0 (
    .clk       (clk),
    .func_off  (func_off),
    .men       (b0_men),
    .wen       (b0_wen),
    .ren       (b0_ren),
    .addr      (b0_addr),
    .din       (b0_din),
    .dout      (b0_dout),
    .bist_en   (bist_en),
    .bist_men  (b0_bist_men),
    .bist_wen  (b0_bist_wen),
    .bist_ren  (b0_bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[47:0])
  );

  aoa_sram_sums u_sums_1 (
    .clk       (clk),
    .func_off  (func_off),
    .men       (b1_men),
    .wen       (b1_wen),
    .ren       (b1_ren),
    .addr      (b1_addr),
    .din       (b1_din),
    .dout      (b1_dout),
    .bist_en   (bist_en),
    .bist_men  (b1_bist_men),
    .bist_wen  (b1_bist_wen),
    .bist_ren  (b1_bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[47:0])
  );

  // Fit engine and coefficients
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [7:0]  coef_addr;
  logic [63:0] coef_din;

  aoa_fit_engine u_fit_engine (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_hold     (test_hold),
    .test_mode     (test_mode),
    .fit_start     (fit_start),
    .fit_written   (fit_written),
    .drop_count    (drop_count),
    .overrun_count (overrun_count),
    .locked        (locked),
    .fit_rd_data   (fit_rd_data),
    .pkt_coef      (pkt_coef),
    .pkt_index     (pkt_index),
    .pkt_data      (pkt_data),
    .coef_dout     (coef_dout),
    .res_ready     (res_ready),
    .fit_busy      (fit_busy),
    .fit_rd_en     (fit_rd_en),
    .fit_rd_addr   (fit_rd_addr),
    .coef_men      (coef_men),
    .coef_wen      (coef_wen),
    .coef_ren      (coef_ren),
    .coef_addr     (coef_addr),
    .coef_din      (coef_din),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_first     (res_first)
  );

  aoa_sram_coef u_coef (
    .clk       (clk),
    .func_off  (func_off),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_addr),
    .din       (coef_din),
    .dout      (coef_dout),
    .bist_en   (bist_en),
    .bist_men  (coef_bist_men),
    .bist_wen  (coef_bist_wen),
    .bist_ren  (coef_bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
