// =============================================================================
// rfe_interp.sv : four-tap interpolators of both readers
// =============================================================================

module rfe_interp (
  input  logic              clk_core,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic [13:0]       win_a,
  input  logic [13:0]       win_b,

  input  logic [15:0]       nco_phase,
  input  logic signed [16:0] phase_a,
  input  logic signed [16:0] phase_b,
  input  logic              hold,

  output logic signed [7:0] x_a_e,
  output logic signed [7:0] x_a_o,
  output logic signed [7:0] x_b_e,
  output logic signed [7:0] x_b_o
);

  rfe_interp_reader u_reader_a (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .window_pair  (win_a),
    .nco_phase    (nco_phase),
    .reader_phase (phase_a),
    .hold         (hold),
    .sample_even  (x_a_e),
    .sample_odd   (x_a_o)
  );

  rfe_interp_reader u_reader_b (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .window_pair  (win_b),
    .nco_phase    (nco_phase),
    .reader_phase (phase_b),
    .hold         (hold),
    .sample_even  (x_b_e),
    .sample_odd   (x_b_o)
  );

endmodule
