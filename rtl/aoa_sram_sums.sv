// Sums bank, single-port 256x48, with its read register
module aoa_sram_sums (
  input  logic        clk,
  input  logic        func_off,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [47:0] ram_dout;

  // Functional port off during memory test
  assign ram_men = men && !func_off;
  assign ram_wen = wen && !func_off;
  assign ram_ren = ren && !func_off;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (ram_men),
    .A_WEN       (ram_wen),
    .A_REN       (ram_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    dout <= ram_dout;
  end

  // The macro forbids any access in the cycle before and after BIST_EN changes. The check
  // waits for a known BIST_EN, since the wrapper sees no reset.
  assert property (@(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !(ram_men || bist_men) && !$past(ram_men || bist_men));

endmodule
