// Reset synchroniser, asserted at once and released after two edges
module aoa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan needs the reset pin to reach every flop directly. The bypass is a kit
  // multiplexer cell, because one built of gates could pulse the reset when
  // test_mode and an input change together.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_sync_n),
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
