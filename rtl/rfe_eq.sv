// =============================================================================
// rfe_eq.sv : joint two-reader adaptive equalizer
// =============================================================================

module rfe_eq #(
  parameter int EQ_TAPS = 20
) (
  input  logic                    clk_core,
  input  logic                    core_rst,
  input  logic                    scan_en,
  input  logic                    hold_next,

  input  logic [7:0]              x_a_e,
  input  logic [7:0]              x_a_o,
  input  logic [7:0]              x_b_e,
  input  logic [7:0]              x_b_o,

  input  logic [7:0]              mu_step,
  input  logic [6:0]              slicer_threshold,
  input  logic [6:0]              target_level,
  input  logic                    lms_en,
  input  logic                    ctx_load,
  input  logic [2*EQ_TAPS*10-1:0] ctx_taps,
  output logic [2*EQ_TAPS*10-1:0] coefficients,

  output logic [15:0]             det_data,
  output logic                    det_valid,
  output logic [8:0]              d1_yq_a_e,
  output logic [8:0]              d1_yq_a_o,
  output logic [8:0]              d1_yq_b_e,
  output logic [8:0]              d1_yq_b_o,
  output logic [1:0]              d1_dec_e,
  output logic [1:0]              d1_dec_o,
  output logic [7:0]              d1_det_e,
  output logic [7:0]              d1_det_o
);

  // No product exceeds 65536 in magnitude, (-512) * (-128), so a row output
  // fits ROW_WIDTH bits and a joint sum SUM_WIDTH bits. Carry-save vectors
  // modulo 2^SUM_WIDTH are therefore exact.
  localparam int ROW_WIDTH = $clog2(EQ_TAPS * 65536 + 1) + 1;
  localparam int SUM_WIDTH = $clog2(2 * EQ_TAPS * 65536 + 1) + 1;
  localparam int ROW_BITS = EQ_TAPS * 10;

  logic [SUM_WIDTH-1:0] a_even_sum;
  logic [SUM_WIDTH-1:2] a_even_carry;
  logic [SUM_WIDTH-1:0] a_odd_sum;
  logic [SUM_WIDTH-1:2] a_odd_carry;
  logic [SUM_WIDTH-1:0] b_even_sum;
  logic [SUM_WIDTH-1:2] b_even_carry;
  logic [SUM_WIDTH-1:0] b_odd_sum;
  logic [SUM_WIDTH-1:2] b_odd_carry;
  logic                 error_even;
  logic                 error_odd;

  // ---------------------------------------------------------------------------
  // Tap rows
  // ---------------------------------------------------------------------------

  rfe_eq_row #(
    .EQ_TAPS (EQ_TAPS),
    .WIDTH   (SUM_WIDTH)
  ) u_row_a (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .hold_next    (hold_next),
    .sample_even  (x_a_e),
    .sample_odd   (x_a_o),
    .error_even   (error_even),
    .error_odd    (error_odd),
    .lms_en       (lms_en),
    .mu_step      (mu_step),
    .ctx_load     (ctx_load),
    .ctx_taps     (ctx_taps[ROW_BITS-1:0]),
    .coefficients (coefficients[ROW_BITS-1:0]),
    .even_sum     (a_even_sum),
    .even_carry   (a_even_carry),
    .odd_sum      (a_odd_sum),
    .odd_carry    (a_odd_carry)
  );

  rfe_eq_row #(
    .EQ_TAPS (EQ_TAPS),
    .WIDTH   (SUM_WIDTH)
  ) u_row_b (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .hold_next    (hold_next),
    .sample_even  (x_b_e),
    .sample_odd   (x_b_o),
    .error_even   (error_even),
    .error_odd    (error_odd),
    .lms_en       (lms_en),
    .mu_step      (mu_step),
    .ctx_load     (ctx_load),
    .ctx_taps     (ctx_taps[2*ROW_BITS-1:ROW_BITS]),
    .coefficients (coefficients[2*ROW_BITS-1:ROW_BITS]),
    .even_sum     (b_even_sum),
    .even_carry   (b_even_carry),
    .odd_sum      (b_odd_sum),
    .odd_carry    (b_odd_carry)
  );

  // ---------------------------------------------------------------------------
  // Row sums, detector and error signs
  // ---------------------------------------------------------------------------

  rfe_eq_decision #(
    .WIDTH     (SUM_WIDTH),
    .ROW_WIDTH (ROW_WIDTH)
  ) u_decision (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .hold_next        (hold_next),
    .a_even_sum       (a_even_sum),
    .a_even_carry     (a_even_carry),
    .a_odd_sum        (a_odd_sum),
    .a_odd_carry      (a_odd_carry),
    .b_even_sum       (b_even_sum),
    .b_even_carry     (b_even_carry),
    .b_odd_sum        (b_odd_sum),
    .b_odd_carry      (b_odd_carry),
    .slicer_threshold (slicer_threshold),
    .target_level     (target_level),
    .det_data         (det_data),
    .det_valid        (det_valid),
    .yq_a_even        (d1_yq_a_e),
    .yq_a_odd         (d1_yq_a_o),
    .yq_b_even        (d1_yq_b_e),
    .yq_b_odd         (d1_yq_b_o),
    .decision_even    (d1_dec_e),
    .decision_odd     (d1_dec_o),
    .error_even       (error_even),
    .error_odd        (error_odd)
  );

  assign d1_det_e = det_data[7:0];
  assign d1_det_o = det_data[15:8];

endmodule
