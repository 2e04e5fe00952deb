// =============================================================================
// rfe_context_stage.sv : clock-gated register rank of the context path
// =============================================================================

module rfe_context_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk_core,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate opens in reset as well, or the synchronous reset never lands
  rfe_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
