// =============================================================================
// rfe_eq_csa.sv : three-to-two carry-save compressor
// =============================================================================

module rfe_eq_csa #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:1] carry
);

  assign sum = first ^ second ^ third;

  // Carry bit 0 is always zero and is left out. The carry out of the top bit
  // is dropped, so every vector is modulo 2^WIDTH.
  assign carry = (first[WIDTH-2:0] & second[WIDTH-2:0])
               | (first[WIDTH-2:0] & third[WIDTH-2:0])
               | (second[WIDTH-2:0] & third[WIDTH-2:0]);

endmodule
