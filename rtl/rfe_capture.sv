// =============================================================================
// rfe_capture.sv : ADC capture, alignment delays and AFE loops
// =============================================================================

module rfe_capture (
  input  logic        clk_core,
  input  logic        core_rst,

  input  logic [13:0] afe_adc_a,
  input  logic [13:0] afe_adc_b,
  output logic [7:0]  afe_gain_a,
  output logic [7:0]  afe_gain_b,
  output logic [7:0]  afe_offset_a,
  output logic [7:0]  afe_offset_b,

  input  logic        ctx_load,
  input  logic [9:0]  ctx_delay_a,
  input  logic [9:0]  ctx_delay_b,
  input  logic [7:0]  ctx_gain_a,
  input  logic [7:0]  ctx_gain_b,
  input  logic [7:0]  ctx_offset_a,
  input  logic [7:0]  ctx_offset_b,
  input  logic [6:0]  ctx_target_a,
  input  logic [6:0]  ctx_target_b,

  input  logic [3:0]  gain_step,
  input  logic [3:0]  offset_step,

  output logic [13:0] win_a,
  output logic [13:0] win_b
);

  // ---------------------------------------------------------------------------
  // Group sequencer
  // ---------------------------------------------------------------------------

  // Before edge E3+n the phase is n mod 4, because it rests at 0 in reset.
  // The group count saturates at 128, past the deepest coarse delay.
  logic [1:0] group_phase;
  logic [7:0] group_count;
  logic [6:0] write_address;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      group_phase <= '0;
      group_count <= '0;
      write_address <= '0;
    end else begin
      group_phase <= group_phase + 2'd1;
      if (group_phase == 2'd1) begin
        if (!group_count[7]) begin
          group_count <= group_count + 8'd1;
        end
        if (group_count != 8'd0) begin
          write_address <= write_address + 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readers
  // ---------------------------------------------------------------------------

  logic [13:0] adc_pair_a;
  logic [13:0] adc_pair_b;

  rfe_capture_reader u_reader_a (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .afe_adc       (afe_adc_a),
    .group_phase   (group_phase),
    .group_count   (group_count),
    .write_address (write_address),
    .ctx_load      (ctx_load),
    .ctx_delay     (ctx_delay_a),
    .adc_pair      (adc_pair_a),
    .window_pair   (win_a)
  );

  rfe_capture_reader u_reader_b (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .afe_adc       (afe_adc_b),
    .group_phase   (group_phase),
    .group_count   (group_count),
    .write_address (write_address),
    .ctx_load      (ctx_load),
    .ctx_delay     (ctx_delay_b),
    .adc_pair      (adc_pair_b),
    .window_pair   (win_b)
  );

  // ---------------------------------------------------------------------------
  // Gain and offset loops
  // ---------------------------------------------------------------------------

  rfe_capture_loop u_loop_a (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .adc_pair    (adc_pair_a),
    .ctx_load    (ctx_load),
    .ctx_gain    (ctx_gain_a),
    .ctx_offset  (ctx_offset_a),
    .ctx_target  (ctx_target_a),
    .gain_step   (gain_step),
    .offset_step (offset_step),
    .afe_gain    (afe_gain_a),
    .afe_offset  (afe_offset_a)
  );

  rfe_capture_loop u_loop_b (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .adc_pair    (adc_pair_b),
    .ctx_load    (ctx_load),
    .ctx_gain    (ctx_gain_b),
    .ctx_offset  (ctx_offset_b),
    .ctx_target  (ctx_target_b),
    .gain_step   (gain_step),
    .offset_step (offset_step),
    .afe_gain    (afe_gain_b),
    .afe_offset  (afe_offset_b)
  );

endmodule
