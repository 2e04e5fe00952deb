// =============================================================================
// rfe_eq_stage.sv : two-tap transposed stage of one equalizer row
// =============================================================================

module rfe_eq_stage #(
  parameter int WIDTH = 23,
  parameter int TAPS  = 2
) (
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  hold,

  input  logic [TAPS:0][11:0]   digits,
  input  logic                  error_even,
  input  logic                  error_odd,
  input  logic                  sign_even_in,
  input  logic                  sign_odd_in,
  output logic                  sign_even_out,
  output logic                  sign_odd_out,

  input  logic                  lms_en,
  input  logic [7:0]            mu_step,
  input  logic                  ctx_load,
  input  logic [TAPS*10-1:0]    ctx_taps,
  output logic [TAPS*10-1:0]    coefficients,

  input  logic [WIDTH-1:0]      even_sum_in,
  input  logic [WIDTH-1:2]      even_carry_in,
  input  logic [WIDTH-1:0]      odd_sum_in,
  input  logic [WIDTH-1:2]      odd_carry_in,
  output logic [WIDTH-1:0]      even_sum,
  output logic [WIDTH-1:2]      even_carry,
  output logic [WIDTH-1:0]      odd_sum,
  output logic [WIDTH-1:2]      odd_carry
);

  localparam int EVEN = 0;
  localparam int ODD = 1;

  logic advance;
  logic even_clk;
  logic odd_clk;
  logic taps_clk;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // The gates also open in reset, so a reset edge lands in a hold cycle too
  assign advance = ~hold | core_rst;

  rfe_clock_gate u_even_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  rfe_clock_gate u_odd_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // A context load lands even at the end of a hold cycle
  rfe_clock_gate u_taps_gate (
    .clk         (clk_core),
    .enable      (advance | ctx_load),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  // ---------------------------------------------------------------------------
  // Partial sums
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][11:0] even_products;
  logic [TAPS-1:0][11:0] odd_products;
  logic [WIDTH-1:0]      next_even_sum;
  logic [WIDTH-1:2]      next_even_carry;
  logic [WIDTH-1:0]      next_odd_sum;
  logic [WIDTH-1:2]      next_odd_carry;

  // Tap 1 multiplies the sample before the one that tap 0 multiplies
  if (TAPS == 2) begin : gen_two_samples
    localparam int PREVIOUS = 2;

    assign even_products = {digits[PREVIOUS], digits[EVEN]};
    assign odd_products = {digits[EVEN], digits[ODD]};
  end else begin : gen_one_sample
    assign even_products = digits[EVEN];
    assign odd_products = digits[ODD];
  end

  rfe_eq_partial_sum #(
    .WIDTH (WIDTH),
    .TAPS  (TAPS)
  ) u_even_sum (
    .coefficients (coefficients),
    .digits       (even_products),
    .sum_in       (even_sum_in),
    .carry_in     (even_carry_in),
    .sum          (next_even_sum),
    .carry        (next_even_carry)
  );

  rfe_eq_partial_sum #(
    .WIDTH (WIDTH),
    .TAPS  (TAPS)
  ) u_odd_sum (
    .coefficients (coefficients),
    .digits       (odd_products),
    .sum_in       (odd_sum_in),
    .carry_in     (odd_carry_in),
    .sum          (next_odd_sum),
    .carry        (next_odd_carry)
  );

  always_ff @(posedge even_clk) begin
    if (core_rst) begin
      even_sum <= '0;
      even_carry <= '0;
    end else begin
      even_sum <= next_even_sum;
      even_carry <= next_even_carry;
    end
  end

  always_ff @(posedge odd_clk) begin
    if (core_rst) begin
      odd_sum <= '0;
      odd_carry <= '0;
    end else begin
      odd_sum <= next_odd_sum;
      odd_carry <= next_odd_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample sign delay
  // ---------------------------------------------------------------------------

  // One delay line per sample sign runs along the row in place of a line per
  // stage. Stage m keeps the even sign m + 5 updates old, takes the odd sign
  // of that age from its east neighbour and keeps it one update longer as the
  // sign of the previous sample.
  logic sign_even;

  always_ff @(posedge even_clk) begin
    if (core_rst) begin
      sign_even <= 1'b0;
    end else begin
      sign_even <= sign_even_in;
    end
  end

  assign sign_even_out = sign_even;

  // ---------------------------------------------------------------------------
  // Tap accumulators
  // ---------------------------------------------------------------------------

  rfe_eq_accumulator u_tap_0 (
    .gated_clk       (taps_clk),
    .core_rst        (core_rst),
    .ctx_load        (ctx_load),
    .ctx_coefficient (ctx_taps[9:0]),
    .lms_en          (lms_en),
    .mu_step         (mu_step),
    .error_first     (error_even),
    .sign_first      (sign_even),
    .error_second    (error_odd),
    .sign_second     (sign_odd_in),
    .coefficient     (coefficients[9:0])
  );

  if (TAPS == 2) begin : gen_tap_1
    logic sign_previous;

    always_ff @(posedge odd_clk) begin
      if (core_rst) begin
        sign_previous <= 1'b0;
      end else begin
        sign_previous <= sign_odd_in;
      end
    end

    assign sign_odd_out = sign_previous;

    rfe_eq_accumulator u_tap_1 (
      .gated_clk       (taps_clk),
      .core_rst        (core_rst),
      .ctx_load        (ctx_load),
      .ctx_coefficient (ctx_taps[19:10]),
      .lms_en          (lms_en),
      .mu_step         (mu_step),
      .error_first     (error_even),
      .sign_first      (sign_previous),
      .error_second    (error_odd),
      .sign_second     (sign_even),
      .coefficient     (coefficients[19:10])
    );
  end else begin : gen_no_tap_1
    // Only the last stage of an odd row has one tap, and nothing follows it
    assign sign_odd_out = 1'b0;
  end

endmodule
