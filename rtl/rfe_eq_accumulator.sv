// =============================================================================
// rfe_eq_accumulator.sv : tap accumulator with sign-sign LMS
// =============================================================================

module rfe_eq_accumulator (
  input  logic       gated_clk,
  input  logic       core_rst,

  input  logic       ctx_load,
  input  logic [9:0] ctx_coefficient,

  input  logic       lms_en,
  input  logic [7:0] mu_step,
  input  logic       error_first,
  input  logic       sign_first,
  input  logic       error_second,
  input  logic       sign_second,

  output logic [9:0] coefficient
);

  // Every step is even, so bit 0 of the 16-bit accumulator never reaches the
  // coefficient and is not kept. Bits 15:1 saturate at 0x3fff and 0x4000.
  logic [14:0] accumulator;
  logic        agree_first;
  logic        agree_second;
  logic        decrease;
  logic        change;
  logic [15:0] step;
  logic [15:0] total;
  logic [14:0] adapted;
  logic [14:0] next_accumulator;

  // Sign bits are 1 for negative, so equal bits give a product of +1
  assign agree_first = ~(error_first ^ sign_first);
  assign agree_second = ~(error_second ^ sign_second);
  assign decrease = agree_first & agree_second;
  assign change = agree_first == agree_second;

  // Both updates of a cycle move bits 15:1 by mu_step
  assign step = {8'b0, mu_step};
  assign total = {accumulator[14], accumulator} + (decrease ? -step : step);

  // Saturation
  always_comb begin
    if (total[15] != total[14]) begin
      adapted = total[15] ? 15'h4000 : 15'h3fff;
    end else begin
      adapted = total[14:0];
    end
  end

  always_comb begin
    if (ctx_load) begin
      next_accumulator = {ctx_coefficient, 5'b0};
    end else if (lms_en && change) begin
      next_accumulator = adapted;
    end else begin
      next_accumulator = accumulator;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      accumulator <= '0;
    end else begin
      accumulator <= next_accumulator;
    end
  end

  assign coefficient = accumulator[14:5];

endmodule
