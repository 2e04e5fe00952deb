// =============================================================================
// rfe_reset_sync.sv : reset synchronizer giving an active-high reset
// =============================================================================

module rfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // The scan flip-flops have no asynchronous reset, so the input is
  // sampled like data and the output acts as a synchronous reset.
  rfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
