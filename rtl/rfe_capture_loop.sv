// =============================================================================
// rfe_capture_loop.sv : gain and DC-offset loops of one reader
// =============================================================================

module rfe_capture_loop (
  input  logic        clk_core,
  input  logic        core_rst,

  input  logic [13:0] adc_pair,

  input  logic        ctx_load,
  input  logic [7:0]  ctx_gain,
  input  logic [7:0]  ctx_offset,
  input  logic [6:0]  ctx_target,

  input  logic [3:0]  gain_step,
  input  logic [3:0]  offset_step,

  output logic [7:0]  afe_gain,
  output logic [7:0]  afe_offset
);

  // ---------------------------------------------------------------------------
  // Sample votes
  // ---------------------------------------------------------------------------

  // The negated target is loaded beside the target, so both bounds are
  // compared with the raw sample and no negation stands in front.
  logic [6:0]        target;
  logic signed [7:0] target_negative;

  function automatic logic signed [1:0] amplitude_vote(
    input logic signed [6:0] sample,
    input logic [6:0]        upper,
    input logic signed [7:0] lower
  );
    logic signed [7:0] value;
    value = 8'(sample);
    if ((value < signed'({1'b0, upper})) && (value > lower)) begin
      return 2'sd1;
    end else if ((value > signed'({1'b0, upper})) || (value < lower)) begin
      return -2'sd1;
    end
    return 2'sd0;
  endfunction

  function automatic logic signed [1:0] sign_vote(
    input logic signed [6:0] sample
  );
    if (sample[6]) begin
      return -2'sd1;
    end else if (sample != 7'sd0) begin
      return 2'sd1;
    end
    return 2'sd0;
  endfunction

  logic signed [2:0] gain_vote;
  logic signed [2:0] offset_vote;

  assign gain_vote = 3'(amplitude_vote(adc_pair[6:0], target, target_negative))
                   + 3'(amplitude_vote(adc_pair[13:7], target, target_negative));
  assign offset_vote = 3'(sign_vote(adc_pair[6:0])) + 3'(sign_vote(adc_pair[13:7]));

  // ---------------------------------------------------------------------------
  // Gain candidates
  // ---------------------------------------------------------------------------

  // Every candidate comes from the accumulator and the step alone, so only
  // the vote select follows the ADC register.
  logic [15:0] gain_accumulator;
  logic [16:0] gain_up_one;
  logic [16:0] gain_up_two;
  logic [16:0] gain_down_one;
  logic [16:0] gain_down_two;
  logic [15:0] gain_next;

  assign gain_up_one = {1'b0, gain_accumulator} + {13'd0, gain_step};
  assign gain_up_two = {1'b0, gain_accumulator} + {12'd0, gain_step, 1'b0};
  assign gain_down_one = {1'b0, gain_accumulator} - {13'd0, gain_step};
  assign gain_down_two = {1'b0, gain_accumulator} - {12'd0, gain_step, 1'b0};

  always_comb begin
    case (gain_vote)
      3'sd2   : gain_next = gain_up_two[16] ? 16'hFFFF : gain_up_two[15:0];
      3'sd1   : gain_next = gain_up_one[16] ? 16'hFFFF : gain_up_one[15:0];
      -3'sd1  : gain_next = gain_down_one[16] ? 16'h0000 : gain_down_one[15:0];
      -3'sd2  : gain_next = gain_down_two[16] ? 16'h0000 : gain_down_two[15:0];
      default : gain_next = gain_accumulator;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Offset candidates
  // ---------------------------------------------------------------------------

  // A positive vote lowers the offset. Bits 16 and 15 differ on overflow.
  logic signed [15:0] offset_accumulator;
  logic signed [16:0] offset_down_one;
  logic signed [16:0] offset_down_two;
  logic signed [16:0] offset_up_one;
  logic signed [16:0] offset_up_two;
  logic signed [15:0] offset_next;

  assign offset_down_one = 17'(offset_accumulator) - 17'(signed'({1'b0, offset_step}));
  assign offset_down_two = 17'(offset_accumulator) - 17'(signed'({1'b0, offset_step, 1'b0}));
  assign offset_up_one = 17'(offset_accumulator) + 17'(signed'({1'b0, offset_step}));
  assign offset_up_two = 17'(offset_accumulator) + 17'(signed'({1'b0, offset_step, 1'b0}));

  always_comb begin
    case (offset_vote)
      3'sd2   : offset_next = (offset_down_two[16] != offset_down_two[15]) ? -16'sd32768 : offset_down_two[15:0];
      3'sd1   : offset_next = (offset_down_one[16] != offset_down_one[15]) ? -16'sd32768 : offset_down_one[15:0];
      -3'sd1  : offset_next = (offset_up_one[16] != offset_up_one[15]) ? 16'sd32767 : offset_up_one[15:0];
      -3'sd2  : offset_next = (offset_up_two[16] != offset_up_two[15]) ? 16'sd32767 : offset_up_two[15:0];
      default : offset_next = offset_accumulator;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      target <= '0;
      target_negative <= '0;
      gain_accumulator <= '0;
      offset_accumulator <= '0;
    end else if (ctx_load) begin
      target <= ctx_target;
      target_negative <= -signed'({1'b0, ctx_target});
      gain_accumulator <= {ctx_gain, 8'h00};
      offset_accumulator <= {ctx_offset, 8'h00};
    end else begin
      gain_accumulator <= gain_next;
      offset_accumulator <= offset_next;
    end
  end

  // ---------------------------------------------------------------------------
  // AFE port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      afe_gain <= '0;
      afe_offset <= '0;
    end else begin
      afe_gain <= gain_accumulator[15:8];
      afe_offset <= offset_accumulator[15:8];
    end
  end

endmodule
