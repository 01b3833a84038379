// Memory test bus, registered at the south edge in both directions. mbist_en passes
// three stages so that no memory sees an access in the cycle before or after its
// BIST_EN changes. The first stage turns the functional ports off and holds the logic
// as in reset, the second drives BIST_EN, and strobes pass only with all three high.
module aoa_mbist_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic [2:0]  mbist_sel,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] mbist_rdata,

  input  logic [47:0] b0_dout,
  input  logic [47:0] b1_dout,
  input  logic [63:0] coef_dout,
  input  logic [15:0] delay_a_dout,
  input  logic [15:0] delay_b_dout,

  output logic        test_hold,
  output logic        func_off,
  output logic        bist_en,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic        b0_bist_men,
  output logic        b0_bist_wen,
  output logic        b0_bist_ren,
  output logic        b1_bist_men,
  output logic        b1_bist_wen,
  output logic        b1_bist_ren,
  output logic        coef_bist_men,
  output logic        coef_bist_wen,
  output logic        coef_bist_ren,
  output logic        delay_a_bist_men,
  output logic        delay_a_bist_wen,
  output logic        delay_a_bist_ren,
  output logic        delay_b_bist_men,
  output logic        delay_b_bist_wen,
  output logic        delay_b_bist_ren
);

  localparam logic [2:0] SEL_BANK_0 = 3'd0;
  localparam logic [2:0] SEL_BANK_1 = 3'd1;
  localparam logic [2:0] SEL_COEF = 3'd2;
  localparam logic [2:0] SEL_DELAY_A = 3'd3;
  localparam logic [2:0] SEL_DELAY_B = 3'd4;

  // Enable stages
  logic enable_first;
  logic enable_second;
  logic enable_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_first <= 1'b0;
      enable_second <= 1'b0;
      enable_third <= 1'b0;
    end else begin
      enable_first <= mbist_en;
      enable_second <= enable_first;
      enable_third <= enable_second;
    end
  end

  // On the way out the third stage still holds the logic, so the functional ports
  // stay off until the cycle after BIST_EN has fallen.
  assign test_hold = enable_first || enable_second || enable_third;
  assign func_off = test_hold;
  assign bist_en = enable_second;

  // Input registers
  logic [2:0] select;
  logic       write;
  logic       read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= mbist_we;
      read <= mbist_re;
    end
  end

  always_ff @(posedge clk) begin
    select <= mbist_sel;
    bist_addr <= mbist_addr;
    bist_din <= mbist_wdata;
  end

  // Strobes
  logic pass;
  logic write_pass;
  logic read_pass;

  assign pass = enable_first && enable_second && enable_third;
  assign write_pass = pass && write;
  assign read_pass = pass && read;

  assign b0_bist_men = (write_pass || read_pass) && select == SEL_BANK_0;
  assign b0_bist_wen = write_pass && select == SEL_BANK_0;
  assign b0_bist_ren = read_pass && select == SEL_BANK_0;
  assign b1_bist_men = (write_pass || read_pass) && select == SEL_BANK_1;
  assign b1_bist_wen = write_pass && select == SEL_BANK_1;
  assign b1_bist_ren = read_pass && select == SEL_BANK_1;
  assign coef_bist_men = (write_pass || read_pass) && select == SEL_COEF;
  assign coef_bist_wen = write_pass && select == SEL_COEF;
  assign coef_bist_ren = read_pass && select == SEL_COEF;
  assign delay_a_bist_men = (write_pass || read_pass) && select == SEL_DELAY_A;
  assign delay_a_bist_wen = write_pass && select == SEL_DELAY_A;
  assign delay_a_bist_ren = read_pass && select == SEL_DELAY_A;
  assign delay_b_bist_men = (write_pass || read_pass) && select == SEL_DELAY_B;
  assign delay_b_bist_wen = write_pass && select == SEL_DELAY_B;
  assign delay_b_bist_ren = read_pass && select == SEL_DELAY_B;

  // Read return
  logic       read_memory;
  logic       read_register;
  logic [2:0] select_memory;
  logic [2:0] select_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_memory <= 1'b0;
      read_register <= 1'b0;
    end else begin
      read_memory <= read_pass;
      read_register <= read_memory;
    end
  end

  always_ff @(posedge clk) begin
    select_memory <= select;
    select_register <= select_memory;
  end

  logic [63:0] read_data;

  always_comb begin
    case (select_register)
      SEL_BANK_0: read_data = {16'd0, b0_dout};
      SEL_BANK_1: read_data = {16'd0, b1_dout};
      SEL_COEF: read_data = coef_dout;
      SEL_DELAY_A: read_data = {48'd0, delay_a_dout};
      SEL_DELAY_B: read_data = {48'd0, delay_b_dout};
      default: read_data = 64'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_rdata <= 64'd0;
    end else if (read_register) begin
      mbist_rdata <= read_data;
    end
  end

  // Enable sequence checks
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !(b0_bist_men || b1_bist_men || coef_bist_men || delay_a_bist_men || delay_b_bist_men)
                          && !$past(b0_bist_men || b1_bist_men || coef_bist_men || delay_a_bist_men || delay_b_bist_men));
  assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_en) |-> func_off && $past(func_off));
  assert property (@(posedge clk) disable iff (!rst_n) pass |-> bist_en && func_off);

endmodule
