// Dwell and scan control, and the adds of every finished dwell into the sums banks.
// We follow the stream's dwell flags to steer the lanes, and when a dwell's sums reach the
// lanes' holding registers we read, add and write its eight rows, alternating reads and
// writes on the single-port bank. The scan boundary (bank swap, written flags, fit start or
// overrun) is taken when the last write of dwell 31 retires, or at once when dwell 31 was dropped.
module aoa_dwell_sums (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hold,

  input  logic         smp_valid,
  input  logic         smp_dwell,
  input  logic         pkt_scan,
  input  logic [9:0]   cfg_dwell_len_now,
  input  logic [3:0]   cfg_sum_shift_now,
  input  logic [3:0]   cfg_scans,
  output logic         scans_running,
  output logic         cfg_load,

  output logic         lane_acc,
  output logic         lane_first,
  output logic         lane_last,
  output logic         lane_cut,
  input  logic [199:0] hold_i,
  input  logic [199:0] hold_q,

  output logic         b0_men,
  output logic         b0_wen,
  output logic         b0_ren,
  output logic [7:0]   b0_addr,
  output logic [47:0]  b0_din,
  input  logic [47:0]  b0_dout,
  output logic         b1_men,
  output logic         b1_wen,
  output logic         b1_ren,
  output logic [7:0]   b1_addr,
  output logic [47:0]  b1_din,
  input  logic [47:0]  b1_dout,

  input  logic         fit_busy,
  input  logic         fit_rd_en,
  input  logic [7:0]   fit_rd_addr,
  output logic [47:0]  fit_rd_data,
  output logic         fit_start,
  output logic [31:0]  fit_written,
  output logic [7:0]   drop_count,
  output logic [7:0]   overrun_count
);

  localparam logic [9:0] MIN_DWELL = 10'd32;

  // Dwell tracking on the west register
  logic       in_dwell;
  logic [9:0] sample_count;
  logic [9:0] dwell_len;
  logic [3:0] dwell_shift;
  logic [4:0] next_dwell;
  logic [4:0] dwell_index;
  logic [3:0] scan_count;
  logic       scan_last;
  logic       end_pending;
  logic [4:0] done_dwell;
  logic [3:0] done_shift;

  logic dwell_start;
  logic dwell_sample;
  logic dwell_full;
  logic dwell_long;
  logic dwell_cut;
  logic dwell_short;
  logic dwell_done;
  logic scan_final;

  assign dwell_start = scans_running && smp_dwell;
  assign dwell_sample = scans_running && smp_valid && !smp_dwell && in_dwell;
  assign dwell_full = sample_count + 10'd1 == dwell_len;
  assign dwell_long = sample_count >= MIN_DWELL;
  assign dwell_cut = dwell_start && in_dwell && dwell_long;
  assign dwell_short = dwell_start && in_dwell && !dwell_long;
  assign dwell_done = dwell_sample && dwell_full;
  assign scan_final = scan_count + 4'd1 >= cfg_scans;

  // The register counts the next dwell and clears to 0. The index of the dwell in
  // progress then stands at 31 after reset, and the next dwell is dwell 0.
  assign dwell_index = next_dwell - 5'd1;
  assign cfg_load = dwell_start && dwell_index == 5'd31 && !test_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scans_running <= 1'b0;
      in_dwell <= 1'b0;
      sample_count <= 10'd0;
      dwell_len <= 10'd0;
      dwell_shift <= 4'd0;
      next_dwell <= 5'd0;
      scan_count <= 4'd0;
      scan_last <= 1'b0;
      done_dwell <= 5'd0;
      done_shift <= 4'd0;
      lane_acc <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_cut <= 1'b0;
    end else if (test_hold) begin
      scans_running <= 1'b0;
      in_dwell <= 1'b0;
      sample_count <= 10'd0;
      dwell_len <= 10'd0;
      dwell_shift <= 4'd0;
      next_dwell <= 5'd0;
      scan_count <= 4'd0;
      scan_last <= 1'b0;
      done_dwell <= 5'd0;
      done_shift <= 4'd0;
      lane_acc <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_cut <= 1'b0;
    end else begin
      if (pkt_scan) begin
        scans_running <= 1'b1;
      end

      // Lane controls
      lane_acc <= dwell_start || dwell_sample;
      lane_first <= dwell_start;
      lane_last <= dwell_done;
      lane_cut <= dwell_cut;

      // Sample count
      if (dwell_start) begin
        in_dwell <= 1'b1;
        sample_count <= 10'd1;
        dwell_len <= cfg_dwell_len_now;
        dwell_shift <= cfg_sum_shift_now;
        next_dwell <= next_dwell + 5'd1;
      end else if (dwell_sample) begin
        in_dwell <= !dwell_full;
        sample_count <= sample_count + 10'd1;
      end

      // Finished dwell for the holding set
      if (dwell_cut || dwell_done) begin
        done_dwell <= dwell_index;
        done_shift <= dwell_shift;
      end

      // Scans per integration, counted as dwell 31 starts
      if (dwell_start && dwell_index == 5'd30) begin
        scan_last <= scan_final;
        scan_count <= scan_final ? 4'd0 : scan_count + 4'd1;
      end
    end
  end

  // Holding set sequence
  logic       active;
  logic [4:0] step;
  logic       set_first;
  logic [2:0] read_row;
  logic [2:0] write_row;
  logic       read_step;
  logic       write_step;
  logic       retire_step;

  // Reads at steps 2 to 16 and writes at steps 5 to 19, each row three cycles after its read
  assign read_step = active && !step[0] && step >= 5'd2 && step <= 5'd16;
  assign write_step = active && step[0] && step >= 5'd5 && step <= 5'd19;
  assign retire_step = active && step == 5'd20;
  assign read_row = 3'(step[4:1] - 4'd1);
  assign write_row = 3'(step[4:1] - 4'd2);

  // Written flags
  logic [31:0] written;
  logic        scan_end;
  logic        integration_end;
  logic        accum_bank;
  logic        fit_bank;

  assign scan_end = (retire_step && done_dwell == 5'd31) || (end_pending && !active);
  assign integration_end = scan_end && scan_last;
  assign fit_bank = !accum_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 5'd0;
      set_first <= 1'b0;
      written <= 32'd0;
      end_pending <= 1'b0;
      fit_start <= 1'b0;
      fit_written <= 32'd0;
      drop_count <= 8'd0;
      overrun_count <= 8'd0;
    end else if (test_hold) begin
      active <= 1'b0;
      step <= 5'd0;
      set_first <= 1'b0;
      written <= 32'd0;
      end_pending <= 1'b0;
      fit_start <= 1'b0;
      fit_written <= 32'd0;
      drop_count <= 8'd0;
      overrun_count <= 8'd0;
    end else begin
      fit_start <= 1'b0;

      // Start when the lanes have moved the sums to holding
      if (lane_last || lane_cut) begin
        active <= 1'b1;
        step <= 5'd0;
        set_first <= !written[done_dwell];
        written[done_dwell] <= 1'b1;
      end else if (active) begin
        step <= step + 5'd1;
        active <= !retire_step;
      end

      // Short dwells
      if (dwell_short) begin
        drop_count <= drop_count + {7'd0, drop_count != 8'hff};
      end

      // A dropped dwell 31 still ends its scan, behind any pending writes
      if (dwell_short && dwell_index == 5'd31) begin
        end_pending <= 1'b1;
      end else if (!active) begin
        end_pending <= 1'b0;
      end

      // Integration finished
      if (integration_end) begin
        written <= 32'd0;
        if (fit_busy) begin
          overrun_count <= overrun_count + {7'd0, overrun_count != 8'hff};
        end else begin
          fit_start <= 1'b1;
          fit_written <= written;
        end
      end
    end
  end

  // Bank selects. These steer the bank enables, so they clear at an edge like the enables do.
  logic set_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      accum_bank <= 1'b0;
      set_bank <= 1'b0;
    end else begin
      if (integration_end && !fit_busy) begin
        accum_bank <= !accum_bank;
      end
      if (lane_last || lane_cut) begin
        set_bank <= accum_bank;
      end
    end
  end

  // Row select from the holding registers
  logic signed [24:0] select_i;
  logic signed [24:0] select_q;

  always_ff @(posedge clk) begin
    if (read_step) begin
      select_i <= hold_i[25*read_row +: 25];
      select_q <= hold_q[25*read_row +: 25];
    end
  end

  // Shift with round half to even
  logic signed [24:0] keep_i;
  logic signed [24:0] keep_q;
  logic               up_i;
  logic               up_q;
  logic signed [24:0] value_i;
  logic signed [24:0] value_q;

  function automatic logic round_up(input logic [24:0] sum, input logic [3:0] shift);
    logic [15:0] unit;
    logic [15:0] half;
    logic [15:0] rest;
    unit = 16'd1 << shift;
    half = unit >> 1;
    rest = sum[15:0] & (unit - 16'd1);
    round_up = (rest & half) != 16'd0 && ((rest & (half - 16'd1)) != 16'd0 || sum[5'(shift)]);
  endfunction

  always_ff @(posedge clk) begin
    keep_i <= select_i >>> done_shift;
    keep_q <= select_q >>> done_shift;
    up_i <= round_up(select_i, done_shift);
    up_q <= round_up(select_q, done_shift);
    value_i <= keep_i + 25'(up_i);
    value_q <= keep_q + 25'(up_q);
  end

  // Add and saturate
  logic [47:0]        row;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;

  function automatic logic [23:0] sat24(input logic [25:0] total);
    if (total[25:23] == 3'b000 || total[25:23] == 3'b111) begin
      sat24 = total[23:0];
    end else begin
      sat24 = total[25] ? 24'h800000 : 24'h7fffff;
    end
  endfunction

  // A row group not yet written in this integration starts from zero
  assign row = set_first ? 48'd0 : (set_bank ? b1_dout : b0_dout);
  assign total_i = 26'(signed'(row[47:24])) + 26'(value_i);
  assign total_q = 26'(signed'(row[23:0])) + 26'(value_q);

  // Bank access registers. The enables clear at an edge so that a reset never cuts a write short.
  logic        acc_men;
  logic        acc_wen;
  logic        acc_ren;
  logic [7:0]  acc_addr;
  logic [47:0] acc_din;

  always_ff @(posedge clk) begin
    if (!rst_n || test_hold) begin
      acc_men <= 1'b0;
      acc_wen <= 1'b0;
      acc_ren <= 1'b0;
    end else begin
      acc_men <= read_step || write_step;
      acc_wen <= write_step;
      acc_ren <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    acc_addr <= {done_dwell, write_step ? write_row : read_row};
    acc_din <= {sat24(total_i), sat24(total_q)};
  end

  // Bank ports, the accumulating bank to the adds and the other to the fit
  assign b0_men = (acc_men && !set_bank) || (fit_rd_en && !fit_bank);
  assign b0_wen = acc_wen && !set_bank;
  assign b0_ren = (acc_ren && !set_bank) || (fit_rd_en && !fit_bank);
  assign b0_addr = fit_bank ? acc_addr : fit_rd_addr;
  assign b0_din = acc_din;
  assign b1_men = (acc_men && set_bank) || (fit_rd_en && fit_bank);
  assign b1_wen = acc_wen && set_bank;
  assign b1_ren = (acc_ren && set_bank) || (fit_rd_en && fit_bank);
  assign b1_addr = fit_bank ? fit_rd_addr : acc_addr;
  assign b1_din = acc_din;
  assign fit_rd_data = fit_bank ? b1_dout : b0_dout;

  // Bank access checks
  assert property (@(posedge clk) disable iff (!rst_n) !(acc_men && fit_rd_en && set_bank == fit_bank));
  assert property (@(posedge clk) disable iff (!rst_n) fit_rd_en |-> fit_busy);
  assert property (@(posedge clk) disable iff (!rst_n) (lane_last || lane_cut) |-> !active && !end_pending);

endmodule
