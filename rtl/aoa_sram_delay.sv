// Delay line memory, two-port 256x16, with a read register on each port
module aoa_sram_delay (
  input  logic        clk,
  input  logic        func_off,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_dout,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [15:0] b_bist_din
);

  logic        ram_a_men;
  logic        ram_a_wen;
  logic        ram_a_ren;
  logic        ram_b_men;
  logic        ram_b_wen;
  logic        ram_b_ren;
  logic [15:0] ram_a_dout;
  logic [15:0] ram_b_dout;

  // Functional ports off during memory test
  assign ram_a_men = a_men && !func_off;
  assign ram_a_wen = a_wen && !func_off;
  assign ram_a_ren = a_ren && !func_off;
  assign ram_b_men = b_men && !func_off;
  assign ram_b_wen = b_wen && !func_off;
  assign ram_b_ren = b_ren && !func_off;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (ram_a_men),
    .A_WEN       (ram_a_wen),
    .A_REN       (ram_a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (ram_b_men),
    .B_WEN       (ram_b_wen),
    .B_REN       (ram_b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (ram_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Read registers at the macro pins
  always_ff @(posedge clk) begin
    a_dout <= ram_a_dout;
    b_dout <= ram_b_dout;
  end

  // Port checks, which wait for known enables because the wrapper has no reset
  assert property (@(posedge clk)
    !$isunknown({bist_en, $past(bist_en), ram_a_men, ram_b_men, $past(ram_a_men), $past(ram_b_men)}) && $changed(bist_en)
    |-> !(ram_a_men || ram_b_men || a_bist_men || b_bist_men) && !$past(ram_a_men || ram_b_men || a_bist_men || b_bist_men));

  // Both ports on one row in one cycle leave the read undefined
  assert property (@(posedge clk)
    !$isunknown({ram_a_men, ram_b_men, bist_en, a_addr, b_addr}) && ram_a_men && ram_b_men && !bist_en
    |-> a_addr != b_addr);

endmodule
