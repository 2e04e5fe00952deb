// =============================================================================
// rfe_eq_slicer.sv : detector sample, ternary decision and error sign
// =============================================================================

module rfe_eq_slicer #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] sample,
  input  logic [6:0]       threshold,
  input  logic [6:0]       target,
  output logic [7:0]       detector,
  output logic [1:0]       decision,
  output logic             error
);

  // ---------------------------------------------------------------------------
  // Detector sample
  // ---------------------------------------------------------------------------

  // Ties round away from zero, so a negative sample needs 65 in its low bits
  logic                    negative;
  logic                    round_up;
  logic signed [WIDTH-8:0] quotient;

  assign negative = sample[WIDTH-1];
  assign round_up = sample[6] & (~negative | (|sample[5:0]));
  assign quotient = $signed(sample[WIDTH-1:7] + (WIDTH-7)'(round_up));

  always_comb begin
    if (quotient > 127) begin
      detector = 8'h7f;
    end else if (quotient < -128) begin
      detector = 8'h80;
    end else begin
      detector = quotient[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision and error sign
  // ---------------------------------------------------------------------------

  // The levels 128 * TH and 128 * TA have zero low bits, so the comparisons
  // run on the quotient, and the low bits matter only at -128 * TH itself.
  // The negative levels are added rather than negated, which keeps an adder
  // off the path from the control registers.
  logic signed [WIDTH-7:0] scaled;
  logic signed [WIDTH-7:0] threshold_sum;
  logic signed [WIDTH-7:0] target_sum;
  logic                    low_zero;
  logic                    above_threshold;
  logic                    below_threshold;
  logic                    below_target;
  logic                    below_negative_target;

  assign scaled = $signed({sample[WIDTH-1], sample[WIDTH-1:7]});
  assign threshold_sum = scaled + $signed({{(WIDTH-13){1'b0}}, threshold});
  assign target_sum = scaled + $signed({{(WIDTH-13){1'b0}}, target});
  assign low_zero = ~|sample[6:0];

  assign above_threshold = scaled >= $signed({{(WIDTH-13){1'b0}}, threshold});
  assign below_threshold = threshold_sum[WIDTH-7] | ((threshold_sum == '0) & low_zero);
  assign below_target = scaled < $signed({{(WIDTH-13){1'b0}}, target});
  assign below_negative_target = target_sum[WIDTH-7];

  always_comb begin
    if (above_threshold) begin
      decision = 2'b01;
      error = below_target;
    end else if (below_threshold) begin
      decision = 2'b11;
      error = below_negative_target;
    end else begin
      decision = 2'b00;
      error = negative;
    end
  end

endmodule
