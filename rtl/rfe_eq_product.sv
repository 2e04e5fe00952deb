// =============================================================================
// rfe_eq_product.sv : Booth partial products of coefficient times sample
// =============================================================================

module rfe_eq_product #(
  parameter int WIDTH = 23
) (
  input  logic [9:0]            coefficient,
  input  logic [11:0]           digits,
  output logic [3:0][WIDTH-1:0] rows,
  output logic                  last_negative
);

  logic [3:0]  one;
  logic [3:0]  two;
  logic [3:0]  negative;
  logic [10:0] single;
  logic [10:0] double;

  assign one = digits[3:0];
  assign two = digits[7:4];
  assign negative = digits[11:8];

  assign single = {coefficient[9], coefficient};
  assign double = {coefficient, 1'b0};

  // Row j is digit j times the coefficient at weight 4^j. Its sign bit is
  // inverted, and the caller adds a constant in place of the sign extension.
  // The +1 that completes a negated row sits in a free low bit of the next
  // row, and the last one leaves by last_negative.
  for (genvar j = 0; j < 4; j++) begin : gen_row
    logic [10:0]      magnitude;
    logic [10:0]      selected;
    logic [WIDTH-1:0] placed;

    assign magnitude = ({11{one[j]}} & single) | ({11{two[j]}} & double);
    assign selected = magnitude ^ {11{negative[j]}};
    assign placed = WIDTH'({~selected[10], selected[9:0]}) << (2 * j);

    if (j == 0) begin : gen_first
      assign rows[j] = placed;
    end else begin : gen_next
      assign rows[j] = placed | (WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign last_negative = negative[3];

endmodule
