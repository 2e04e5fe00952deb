// =============================================================================
// rfe_eq_group.sv : tap stages sharing one broadcast rank
// =============================================================================

module rfe_eq_group #(
  parameter int WIDTH  = 23,
  parameter int STAGES = 3,
  parameter int TAPS   = 6
) (
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  hold_next,
  output logic                  hold,

  input  logic [7:0]            even_sample,
  input  logic [7:0]            odd_sample,
  input  logic [7:0]            previous_sample,
  output logic                  even_sign,
  output logic                  odd_sign,
  input  logic                  error_even_in,
  input  logic                  error_odd_in,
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
  localparam int PREVIOUS = 2;

  // ---------------------------------------------------------------------------
  // Hold copy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast rank B2 and error rank E2
  // ---------------------------------------------------------------------------

  // B2 keeps the samples as Booth digits, so each stage selects without
  // decoding. The sign of a sample is its top negative flag.
  logic             advance;
  logic             broadcast_clk;
  logic [2:0][11:0] next_digits;
  logic [2:0][11:0] digits;
  logic             error_even;
  logic             error_odd;

  assign advance = ~hold | core_rst;

  rfe_clock_gate u_broadcast_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  rfe_eq_booth_encoder u_even_encoder (
    .sample (even_sample),
    .digits (next_digits[EVEN])
  );

  rfe_eq_booth_encoder u_odd_encoder (
    .sample (odd_sample),
    .digits (next_digits[ODD])
  );

  rfe_eq_booth_encoder u_previous_encoder (
    .sample (previous_sample),
    .digits (next_digits[PREVIOUS])
  );

  always_ff @(posedge broadcast_clk) begin
    if (core_rst) begin
      digits <= '0;
      error_even <= 1'b0;
      error_odd <= 1'b0;
    end else begin
      digits <= next_digits;
      error_even <= error_even_in;
      error_odd <= error_odd_in;
    end
  end

  assign even_sign = digits[EVEN][11];
  assign odd_sign = digits[ODD][11];

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  // Partial sums run from index STAGES (west input) down to 0, and the sign
  // delay line from index 0 (east input) up to STAGES.
  logic [WIDTH-1:0] even_sum_chain [STAGES+1];
  logic [WIDTH-1:2] even_carry_chain [STAGES+1];
  logic [WIDTH-1:0] odd_sum_chain [STAGES+1];
  logic [WIDTH-1:2] odd_carry_chain [STAGES+1];
  logic             sign_even_chain [STAGES+1];
  logic             sign_odd_chain [STAGES+1];

  assign even_sum_chain[STAGES] = even_sum_in;
  assign even_carry_chain[STAGES] = even_carry_in;
  assign odd_sum_chain[STAGES] = odd_sum_in;
  assign odd_carry_chain[STAGES] = odd_carry_in;
  assign even_sum = even_sum_chain[0];
  assign even_carry = even_carry_chain[0];
  assign odd_sum = odd_sum_chain[0];
  assign odd_carry = odd_carry_chain[0];

  assign sign_even_chain[0] = sign_even_in;
  assign sign_odd_chain[0] = sign_odd_in;
  assign sign_even_out = sign_even_chain[STAGES];
  assign sign_odd_out = sign_odd_chain[STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    localparam int STAGE_TAPS = (TAPS - 2 * s > 1) ? 2 : 1;

    rfe_eq_stage #(
      .WIDTH (WIDTH),
      .TAPS  (STAGE_TAPS)
    ) u_stage (
      .clk_core      (clk_core),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .hold          (hold),
      .digits        (digits[STAGE_TAPS:0]),
      .error_even    (error_even),
      .error_odd     (error_odd),
      .sign_even_in  (sign_even_chain[s]),
      .sign_odd_in   (sign_odd_chain[s]),
      .sign_even_out (sign_even_chain[s+1]),
      .sign_odd_out  (sign_odd_chain[s+1]),
      .lms_en        (lms_en),
      .mu_step       (mu_step),
      .ctx_load      (ctx_load),
      .ctx_taps      (ctx_taps[20*s +: 10*STAGE_TAPS]),
      .coefficients  (coefficients[20*s +: 10*STAGE_TAPS]),
      .even_sum_in   (even_sum_chain[s+1]),
      .even_carry_in (even_carry_chain[s+1]),
      .odd_sum_in    (odd_sum_chain[s+1]),
      .odd_carry_in  (odd_carry_chain[s+1]),
      .even_sum      (even_sum_chain[s]),
      .even_carry    (even_carry_chain[s]),
      .odd_sum       (odd_sum_chain[s]),
      .odd_carry     (odd_carry_chain[s])
    );
  end

endmodule
