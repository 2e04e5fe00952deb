// =============================================================================
// rfe_eq_decision.sv : row sums, detector output and error signs
// =============================================================================

module rfe_eq_decision #(
  parameter int WIDTH     = 23,
  parameter int ROW_WIDTH = 22
) (
  input  logic               clk_core,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               hold_next,

  input  logic [WIDTH-1:0]   a_even_sum,
  input  logic [WIDTH-1:2]   a_even_carry,
  input  logic [WIDTH-1:0]   a_odd_sum,
  input  logic [WIDTH-1:2]   a_odd_carry,
  input  logic [WIDTH-1:0]   b_even_sum,
  input  logic [WIDTH-1:2]   b_even_carry,
  input  logic [WIDTH-1:0]   b_odd_sum,
  input  logic [WIDTH-1:2]   b_odd_carry,
  input  logic [6:0]         slicer_threshold,
  input  logic [6:0]         target_level,

  output logic [15:0]        det_data,
  output logic               det_valid,
  output logic [8:0]         yq_a_even,
  output logic [8:0]         yq_a_odd,
  output logic [8:0]         yq_b_even,
  output logic [8:0]         yq_b_odd,
  output logic [1:0]         decision_even,
  output logic [1:0]         decision_odd,
  output logic               error_even,
  output logic               error_odd
);

  localparam int A_EVEN = 0;
  localparam int A_ODD = 1;
  localparam int B_EVEN = 2;
  localparam int B_ODD = 3;
  localparam int EVEN = 0;
  localparam int ODD = 1;

  // ---------------------------------------------------------------------------
  // Hold copy and valid
  // ---------------------------------------------------------------------------

  logic hold;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      hold <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      hold <= hold_next;
      det_valid <= ~hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic advance;
  logic row_clk;
  logic joint_clk;
  logic detector_clk;

  // The gates also open in reset, so a reset edge lands in a hold cycle too
  assign advance = ~hold | core_rst;

  rfe_clock_gate u_row_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  rfe_clock_gate u_joint_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (joint_clk)
  );

  rfe_clock_gate u_detector_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage R: row outputs
  // ---------------------------------------------------------------------------

  // Only the bits above 2^7 of a row output are used after R
  logic [3:0][WIDTH-1:0]     row_sum;
  logic [3:0][WIDTH-1:2]     row_carry;
  logic [3:0][ROW_WIDTH-8:0] row_next;
  logic [3:0][ROW_WIDTH-8:0] row_scaled;

  assign row_sum = {b_odd_sum, b_even_sum, a_odd_sum, a_even_sum};
  assign row_carry = {b_odd_carry, b_even_carry, a_odd_carry, a_even_carry};

  for (genvar i = 0; i < 4; i++) begin : gen_row_output
    assign row_next[i] = (ROW_WIDTH-7)'((row_sum[i] + {row_carry[i], 2'b0}) >> 7);
  end

  always_ff @(posedge row_clk) begin
    if (core_rst) begin
      row_scaled <= '0;
    end else begin
      row_scaled <= row_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R: joint sums
  // ---------------------------------------------------------------------------

  logic [1:0][WIDTH-1:0] joint_value;
  logic [1:0][WIDTH-1:0] joint;

  for (genvar k = 0; k < 2; k++) begin : gen_joint
    logic [WIDTH-1:0] sum_1;
    logic [WIDTH-1:1] carry_1;
    logic [WIDTH-1:0] sum_2;
    logic [WIDTH-1:1] carry_2;

    rfe_eq_csa #(.WIDTH(WIDTH)) u_first (
      .first  (row_sum[A_EVEN + k]),
      .second ({row_carry[A_EVEN + k], 2'b0}),
      .third  (row_sum[B_EVEN + k]),
      .sum    (sum_1),
      .carry  (carry_1)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_second (
      .first  (sum_1),
      .second ({carry_1, 1'b0}),
      .third  ({row_carry[B_EVEN + k], 2'b0}),
      .sum    (sum_2),
      .carry  (carry_2)
    );

    assign joint_value[k] = sum_2 + {carry_2, 1'b0};
  end

  always_ff @(posedge joint_clk) begin
    if (core_rst) begin
      joint <= '0;
    end else begin
      joint <= joint_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D1 and error rank E1
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] detector;
  logic [1:0][1:0] decision;
  logic [1:0]      error;
  logic [3:0][8:0] quantized;
  logic [1:0][1:0] d1_decision;
  logic [1:0]      d1_error;
  logic [3:0][8:0] d1_quantized;
  logic [1:0]      e1_error;

  for (genvar k = 0; k < 2; k++) begin : gen_slicer
    rfe_eq_slicer #(
      .WIDTH (WIDTH)
    ) u_slicer (
      .sample    (joint[k]),
      .threshold (slicer_threshold),
      .target    (target_level),
      .detector  (detector[k]),
      .decision  (decision[k]),
      .error     (error[k])
    );
  end

  // Row outputs for the timing error, saturated to nine bits
  for (genvar i = 0; i < 4; i++) begin : gen_quantizer
    logic signed [ROW_WIDTH-8:0] scaled;

    assign scaled = $signed(row_scaled[i]);

    always_comb begin
      if (scaled > 255) begin
        quantized[i] = 9'h0ff;
      end else if (scaled < -256) begin
        quantized[i] = 9'h100;
      end else begin
        quantized[i] = scaled[8:0];
      end
    end
  end

  always_ff @(posedge detector_clk) begin
    if (core_rst) begin
      det_data <= '0;
      d1_decision <= '0;
      d1_error <= '0;
      d1_quantized <= '0;
      e1_error <= '0;
    end else begin
      det_data <= {detector[ODD], detector[EVEN]};
      d1_decision <= decision;
      d1_error <= error;
      d1_quantized <= quantized;
      e1_error <= d1_error;
    end
  end

  assign yq_a_even = d1_quantized[A_EVEN];
  assign yq_a_odd = d1_quantized[A_ODD];
  assign yq_b_even = d1_quantized[B_EVEN];
  assign yq_b_odd = d1_quantized[B_ODD];
  assign decision_even = d1_decision[EVEN];
  assign decision_odd = d1_decision[ODD];
  assign error_even = e1_error[EVEN];
  assign error_odd = e1_error[ODD];

endmodule
