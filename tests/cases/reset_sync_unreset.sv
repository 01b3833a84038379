// Faulty reset synchroniser for the four-state check: the flops ignore rst_n
module aoa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= 1'b1;
    second_stage <= first_stage;
  end

  sg13g2_mux2_1 u_bypass (
    .X  (rst_sync_n),
    .A0 (second_stage),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
