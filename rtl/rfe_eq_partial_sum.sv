// =============================================================================
// rfe_eq_partial_sum.sv : carry-save sum of one partial-sum update
// =============================================================================

module rfe_eq_partial_sum #(
  parameter int WIDTH = 23,
  parameter int TAPS  = 2
) (
  input  logic [TAPS*10-1:0]    coefficients,
  input  logic [TAPS-1:0][11:0] digits,
  input  logic [WIDTH-1:0]      sum_in,
  input  logic [WIDTH-1:2]      carry_in,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:2]      carry
);

  // Row j carries its sign bit inverted, which adds 2^(2j+10), so the
  // correction takes 85 * 2^10 off for each product.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(TAPS * 87040));

  logic [TAPS-1:0][3:0][WIDTH-1:0] rows;
  logic [TAPS-1:0]                 last_negative;
  logic [WIDTH-1:0]                correction;

  for (genvar t = 0; t < TAPS; t++) begin : gen_product
    rfe_eq_product #(
      .WIDTH (WIDTH)
    ) u_product (
      .coefficient   (coefficients[10*t +: 10]),
      .digits        (digits[t]),
      .rows          (rows[t]),
      .last_negative (last_negative[t])
    );
  end

  if (TAPS == 2) begin : gen_two_taps
    logic [WIDTH-1:0] sum_1;
    logic [WIDTH-1:1] carry_1;
    logic [WIDTH-1:0] sum_2;
    logic [WIDTH-1:1] carry_2;
    logic [WIDTH-1:0] sum_3;
    logic [WIDTH-1:1] carry_3;
    logic [WIDTH-1:0] sum_4;
    logic [WIDTH-1:1] carry_4;
    logic [WIDTH-1:0] sum_5;
    logic [WIDTH-1:1] carry_5;
    logic [WIDTH-1:0] sum_6;
    logic [WIDTH-1:1] carry_6;
    logic [WIDTH-1:0] sum_7;
    logic [WIDTH-1:1] carry_7;
    logic [WIDTH-1:0] sum_8;
    logic [WIDTH-1:1] carry_8;
    logic [WIDTH-1:1] sum_top;

    // Both last +1 bits share weight 64, where the offset has no bits
    assign correction = SIGN_OFFSET
                      | (WIDTH'(last_negative[0] ^ last_negative[1]) << 6)
                      | (WIDTH'(last_negative[0] & last_negative[1]) << 7);

    // Level 1
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_1a (
      .first  (rows[0][0]),
      .second (rows[0][1]),
      .third  (rows[0][2]),
      .sum    (sum_1),
      .carry  (carry_1)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_1b (
      .first  (rows[0][3]),
      .second (rows[1][0]),
      .third  (rows[1][1]),
      .sum    (sum_2),
      .carry  (carry_2)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_1c (
      .first  (rows[1][2]),
      .second (rows[1][3]),
      .third  (correction),
      .sum    (sum_3),
      .carry  (carry_3)
    );

    // Level 2
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_2a (
      .first  (sum_1),
      .second ({carry_1, 1'b0}),
      .third  (sum_2),
      .sum    (sum_4),
      .carry  (carry_4)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_2b (
      .first  ({carry_2, 1'b0}),
      .second (sum_3),
      .third  ({carry_3, 1'b0}),
      .sum    (sum_5),
      .carry  (carry_5)
    );

    // Level 3, where the incoming partial sum joins, as it comes straight from
    // registers
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_3a (
      .first  (sum_4),
      .second ({carry_4, 1'b0}),
      .third  (sum_5),
      .sum    (sum_6),
      .carry  (carry_6)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_3b (
      .first  ({carry_5, 1'b0}),
      .second (sum_in),
      .third  ({carry_in, 2'b0}),
      .sum    (sum_7),
      .carry  (carry_7)
    );

    // Level 4
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_4 (
      .first  (sum_6),
      .second ({carry_6, 1'b0}),
      .third  (sum_7),
      .sum    (sum_8),
      .carry  (carry_8)
    );

    // Level 5 leaves bit 0 alone, where both carries in are zero, so the
    // carry out starts at bit 2
    rfe_eq_csa #(.WIDTH(WIDTH-1)) u_level_5 (
      .first  (sum_8[WIDTH-1:1]),
      .second (carry_8),
      .third  (carry_7),
      .sum    (sum_top),
      .carry  (carry)
    );

    assign sum = {sum_top, sum_8[0]};
  end else begin : gen_one_tap
    logic [WIDTH-1:0] sum_1;
    logic [WIDTH-1:1] carry_1;
    logic [WIDTH-1:0] sum_2;
    logic [WIDTH-1:1] carry_2;
    logic [WIDTH-1:0] sum_3;
    logic [WIDTH-1:1] carry_3;
    logic [WIDTH-1:0] sum_4;
    logic [WIDTH-1:1] carry_4;
    logic [WIDTH-1:1] sum_top;

    assign correction = SIGN_OFFSET | (WIDTH'(last_negative[0]) << 6);

    // Level 1
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_1 (
      .first  (rows[0][0]),
      .second (rows[0][1]),
      .third  (rows[0][2]),
      .sum    (sum_1),
      .carry  (carry_1)
    );

    // Level 2, with the incoming partial sum
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_2a (
      .first  (sum_1),
      .second ({carry_1, 1'b0}),
      .third  (rows[0][3]),
      .sum    (sum_2),
      .carry  (carry_2)
    );

    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_2b (
      .first  (correction),
      .second (sum_in),
      .third  ({carry_in, 2'b0}),
      .sum    (sum_3),
      .carry  (carry_3)
    );

    // Level 3
    rfe_eq_csa #(.WIDTH(WIDTH)) u_level_3 (
      .first  (sum_2),
      .second ({carry_2, 1'b0}),
      .third  (sum_3),
      .sum    (sum_4),
      .carry  (carry_4)
    );

    // Level 4 leaves bit 0 alone, where both carries in are zero, so the
    // carry out starts at bit 2
    rfe_eq_csa #(.WIDTH(WIDTH-1)) u_level_4 (
      .first  (sum_4[WIDTH-1:1]),
      .second (carry_4),
      .third  (carry_3),
      .sum    (sum_top),
      .carry  (carry)
    );

    assign sum = {sum_top, sum_4[0]};
  end

endmodule
