// =============================================================================
// rfe_eq_booth_encoder.sv : radix-4 Booth digits of a sample
// =============================================================================

module rfe_eq_booth_encoder (
  input  logic [7:0]  sample,
  output logic [11:0] digits
);

  logic [8:0] extended;
  logic [3:0] one;
  logic [3:0] two;
  logic [3:0] negative;

  assign extended = {sample, 1'b0};

  // Digit j from sample bits 2j+1, 2j, 2j-1
  for (genvar j = 0; j < 4; j++) begin : gen_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*j+2];
    assign middle = extended[2*j+1];
    assign low = extended[2*j];

    assign one[j] = middle ^ low;
    assign two[j] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[j] = high;
  end

  // negative[3] is the sample's sign bit
  assign digits = {negative, two, one};

endmodule
