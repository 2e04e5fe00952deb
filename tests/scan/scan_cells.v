// =============================================================================
// scan_cells.v : scan flop and clock gate models
// =============================================================================

// The kit's models of these cells are tables that Verilator cannot read.

`define RFE_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define RFE_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Scan flops
`RFE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`RFE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`RFE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`RFE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`RFE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`RFE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`RFE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`RFE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`RFE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)

// Clock gates
`RFE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`RFE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RFE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
