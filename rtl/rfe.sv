// =============================================================================
// rfe.sv : two-reader read front end, top level
// =============================================================================

module rfe #(
  parameter int EQ_TAPS = 20
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic [13:0] afe_adc_a,
  input  logic [13:0] afe_adc_b,
  output logic [7:0]  afe_gain_a,
  output logic [7:0]  afe_gain_b,
  output logic [7:0]  afe_offset_a,
  output logic [7:0]  afe_offset_b,

  output logic [15:0] det_data,
  output logic        det_valid,

  input  logic        fmt_servo_gate,
  input  logic        fmt_read_gate,
  input  logic [6:0]  fmt_band,
  output logic [15:0] fmt_pes,
  output logic [15:0] fmt_track_id,
  output logic        fmt_servo_valid,
  output logic        fmt_sam_found,

  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int TAP_BITS = 2 * EQ_TAPS * 10;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic ring_rst;

  rfe_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  rfe_reset_sync u_ring_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (ring_rst)
  );

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Inter-unit signals
  // ---------------------------------------------------------------------------

  // Formatter registers
  logic servo_gate_q;
  logic read_gate_q;
  logic [6:0] band_q;
  logic lms_en;
  logic loop_en;

  // Capture and interpolation
  logic [13:0] win_a;
  logic [13:0] win_b;
  logic signed [7:0] x_a_e;
  logic signed [7:0] x_a_o;
  logic signed [7:0] x_b_e;
  logic signed [7:0] x_b_o;

  // Timing loops
  logic [15:0] nco_phase;
  logic signed [16:0] phase_a;
  logic signed [16:0] phase_b;
  logic [10:0] freq;
  logic hold;
  logic hold_next;

  // Equalizer D1 stage
  logic signed [8:0] d1_yq_a_e;
  logic signed [8:0] d1_yq_a_o;
  logic signed [8:0] d1_yq_b_e;
  logic signed [8:0] d1_yq_b_o;
  logic [1:0] d1_dec_e;
  logic [1:0] d1_dec_o;
  // The servo takes only the detector signs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] d1_det_e;
  logic [7:0] d1_det_o;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAP_BITS-1:0] coefficients;

  // Context
  logic ctx_load;
  logic [TAP_BITS-1:0] ctx_taps;
  logic signed [16:0] ctx_phase_a;
  logic signed [16:0] ctx_phase_b;
  logic [10:0] ctx_freq;
  logic [9:0] ctx_delay_a;
  logic [9:0] ctx_delay_b;
  logic [7:0] ctx_gain_a;
  logic [7:0] ctx_gain_b;
  logic [7:0] ctx_offset_a;
  logic [7:0] ctx_offset_b;
  logic [6:0] ctx_target_a;
  logic [6:0] ctx_target_b;
  logic [63:0] ctx_servo;

  // Control registers
  logic [7:0] mu_step;
  logic [6:0] slicer_threshold;
  logic [6:0] target_level;
  logic [3:0] sp;
  logic [3:0] sf;
  logic [3:0] gain_step;
  logic [3:0] offset_step;

  // Handshake
  logic ring_req;
  logic [1:0] ring_cmd;
  logic [13:0] ring_addr;
  logic [63:0] ring_wdata;
  logic ring_ack;
  logic [31:0] ring_rdata;

  // Loop enables act at the edge after the formatter registers load
  assign lms_en = read_gate_q & ~servo_gate_q;
  assign loop_en = read_gate_q | servo_gate_q;

  // ---------------------------------------------------------------------------
  // West: capture, interpolators, timing loops
  // ---------------------------------------------------------------------------

  rfe_capture u_capture (
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .afe_adc_a    (afe_adc_a),
    .afe_adc_b    (afe_adc_b),
    .afe_gain_a   (afe_gain_a),
    .afe_gain_b   (afe_gain_b),
    .afe_offset_a (afe_offset_a),
    .afe_offset_b (afe_offset_b),
    .ctx_load     (ctx_load),
    .ctx_delay_a  (ctx_delay_a),
    .ctx_delay_b  (ctx_delay_b),
    .ctx_gain_a   (ctx_gain_a),
    .ctx_gain_b   (ctx_gain_b),
    .ctx_offset_a (ctx_offset_a),
    .ctx_offset_b (ctx_offset_b),
    .ctx_target_a (ctx_target_a),
    .ctx_target_b (ctx_target_b),
    .gain_step    (gain_step),
    .offset_step  (offset_step),
    .win_a        (win_a),
    .win_b        (win_b)
  );

  rfe_interp u_interp (
    .clk_core  (clk_core),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .win_a     (win_a),
    .win_b     (win_b),
    .nco_phase (nco_phase),
    .phase_a   (phase_a),
    .phase_b   (phase_b),
    .hold      (hold),
    .x_a_e     (x_a_e),
    .x_a_o     (x_a_o),
    .x_b_e     (x_b_e),
    .x_b_o     (x_b_o)
  );

  rfe_timing u_timing (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .d1_yq_a_e   (d1_yq_a_e),
    .d1_yq_a_o   (d1_yq_a_o),
    .d1_yq_b_e   (d1_yq_b_e),
    .d1_yq_b_o   (d1_yq_b_o),
    .d1_dec_e    (d1_dec_e),
    .d1_dec_o    (d1_dec_o),
    .loop_en     (loop_en),
    .sp          (sp),
    .sf          (sf),
    .ctx_load    (ctx_load),
    .ctx_phase_a (ctx_phase_a),
    .ctx_phase_b (ctx_phase_b),
    .ctx_freq    (ctx_freq),
    .nco_phase   (nco_phase),
    .phase_a     (phase_a),
    .phase_b     (phase_b),
    .freq        (freq),
    .hold        (hold),
    .hold_next   (hold_next)
  );

  // ---------------------------------------------------------------------------
  // Centre and east: joint equalizer
  // ---------------------------------------------------------------------------

  rfe_eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_eq (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .x_a_e            (x_a_e),
    .x_a_o            (x_a_o),
    .x_b_e            (x_b_e),
    .x_b_o            (x_b_o),
    .hold_next        (hold_next),
    .mu_step          (mu_step),
    .slicer_threshold (slicer_threshold),
    .target_level     (target_level),
    .lms_en           (lms_en),
    .ctx_load         (ctx_load),
    .ctx_taps         (ctx_taps),
    .det_data         (det_data),
    .det_valid        (det_valid),
    .coefficients     (coefficients),
    .d1_yq_a_e        (d1_yq_a_e),
    .d1_yq_a_o        (d1_yq_a_o),
    .d1_yq_b_e        (d1_yq_b_e),
    .d1_yq_b_o        (d1_yq_b_o),
    .d1_dec_e         (d1_dec_e),
    .d1_dec_o         (d1_dec_o),
    .d1_det_e         (d1_det_e),
    .d1_det_o         (d1_det_o)
  );

  // ---------------------------------------------------------------------------
  // North: servo demodulator and formatter registers
  // ---------------------------------------------------------------------------

  rfe_servo u_servo (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .fmt_servo_gate  (fmt_servo_gate),
    .fmt_read_gate   (fmt_read_gate),
    .fmt_band        (fmt_band),
    .servo_gate_q    (servo_gate_q),
    .read_gate_q     (read_gate_q),
    .band_q          (band_q),
    .fmt_pes         (fmt_pes),
    .fmt_track_id    (fmt_track_id),
    .fmt_servo_valid (fmt_servo_valid),
    .fmt_sam_found   (fmt_sam_found),
    .hold_next       (hold_next),
    .d1_det_sign_e   (d1_det_e[7]),
    .d1_det_sign_o   (d1_det_o[7]),
    .d1_yq_a_e       (d1_yq_a_e),
    .d1_yq_a_o       (d1_yq_a_o),
    .d1_yq_b_e       (d1_yq_b_e),
    .d1_yq_b_o       (d1_yq_b_o),
    .ctx_load        (ctx_load),
    .ctx_servo       (ctx_servo)
  );

  // ---------------------------------------------------------------------------
  // South: context controller and ring node
  // ---------------------------------------------------------------------------

  rfe_context #(
    .EQ_TAPS (EQ_TAPS)
  ) u_context (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .servo_gate_q     (servo_gate_q),
    .band_q           (band_q),
    .coefficients     (coefficients),
    .freq             (freq),
    .ring_req         (ring_req),
    .ring_cmd         (ring_cmd),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .ring_ack         (ring_ack),
    .ring_rdata       (ring_rdata),
    .ctx_load         (ctx_load),
    .ctx_taps         (ctx_taps),
    .ctx_phase_a      (ctx_phase_a),
    .ctx_phase_b      (ctx_phase_b),
    .ctx_freq         (ctx_freq),
    .ctx_delay_a      (ctx_delay_a),
    .ctx_delay_b      (ctx_delay_b),
    .ctx_gain_a       (ctx_gain_a),
    .ctx_gain_b       (ctx_gain_b),
    .ctx_offset_a     (ctx_offset_a),
    .ctx_offset_b     (ctx_offset_b),
    .ctx_target_a     (ctx_target_a),
    .ctx_target_b     (ctx_target_b),
    .ctx_servo        (ctx_servo),
    .mu_step          (mu_step),
    .slicer_threshold (slicer_threshold),
    .target_level     (target_level),
    .sp               (sp),
    .sf               (sf),
    .gain_step        (gain_step),
    .offset_step      (offset_step)
  );

  rfe_ring #(
    .EQ_TAPS (EQ_TAPS)
  ) u_ring (
    .clk_ring        (clk_ring),
    .ring_rst        (ring_rst),
    .rst_core_n      (rst_core_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .ring_req        (ring_req),
    .ring_cmd        (ring_cmd),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata)
  );

endmodule
