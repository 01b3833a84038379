// Same-row check of the two-port RAM's functional ports, bound to the macro
module two_port_monitor (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic [7:0] A_ADDR,
  input logic       A_BIST_EN,
  input logic       B_MEN,
  input logic [7:0] B_ADDR,
  input logic       B_BIST_EN
);

  int edges_both_enabled;
  int edges_same_row;

  // Values just before the edge of A_CLK, which the delay line's B_CLK shares,
  // so that a register clocked by the same edge cannot race the check in a
  // simulation without delays
  clocking at_edge @(posedge A_CLK);
    input A_MEN, A_ADDR, A_BIST_EN, B_MEN, B_ADDR, B_BIST_EN;
  endclocking

  always @(at_edge) begin
    if (at_edge.A_BIST_EN === 1'b0 && at_edge.B_BIST_EN === 1'b0
        && at_edge.A_MEN === 1'b1 && at_edge.B_MEN === 1'b1) begin
      edges_both_enabled++;
      if (!$isunknown(at_edge.A_ADDR) && at_edge.A_ADDR === at_edge.B_ADDR) begin
        edges_same_row++;
        $error("FAIL two_port_monitor: ports A and B enabled on row %0d in %m", at_edge.A_ADDR);
      end
    end
  end

  final
    $display("two_port_monitor: %0d edges with both ports enabled, %0d on one row, in %m",
             edges_both_enabled, edges_same_row);

endmodule

bind RM_IHPSG13_2P_256x16_c2_bm_bist two_port_monitor u_two_port_monitor (.*);
