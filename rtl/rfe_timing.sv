// =============================================================================
// rfe_timing.sv : NCO, reader phases, hold and timing loop filter
// =============================================================================

module rfe_timing (
  input  logic               clk_core,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic signed [8:0]  d1_yq_a_e,
  input  logic signed [8:0]  d1_yq_a_o,
  input  logic signed [8:0]  d1_yq_b_e,
  input  logic signed [8:0]  d1_yq_b_o,
  input  logic [1:0]         d1_dec_e,
  input  logic [1:0]         d1_dec_o,

  input  logic               loop_en,
  input  logic [3:0]         sp,
  input  logic [3:0]         sf,

  input  logic               ctx_load,
  input  logic signed [16:0] ctx_phase_a,
  input  logic signed [16:0] ctx_phase_b,
  input  logic [10:0]        ctx_freq,

  output logic [15:0]        nco_phase,
  output logic signed [16:0] phase_a,
  output logic signed [16:0] phase_b,
  output logic [10:0]        freq,
  output logic               hold,
  output logic               hold_next
);

  localparam logic [10:0] FREQ_LIMIT = 11'd1310;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Reset opens every gate so that a reset never waits on the hold. The
  // context load opens the loop gate, because it wins over the hold.
  logic stage_enable;
  logic loop_enable;
  logic clk_nco;
  logic clk_loop;
  logic clk_error;
  logic clk_filter_sum;
  logic clk_filter_shift;

  assign stage_enable = ~hold | core_rst;
  assign loop_enable = ~hold | core_rst | ctx_load;

  rfe_clock_gate u_gate_nco (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_nco)
  );

  rfe_clock_gate u_gate_loop (
    .clk         (clk_core),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_loop)
  );

  rfe_clock_gate u_gate_error (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  rfe_clock_gate u_gate_filter_sum (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_filter_sum)
  );

  rfe_clock_gate u_gate_filter_shift (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_filter_shift)
  );

  // ---------------------------------------------------------------------------
  // NCO and hold
  // ---------------------------------------------------------------------------

  // The hold is never gated. Its next value leaves the unit so that every
  // region registers its own copy at the same edge. Because F never exceeds
  // 1310, the carry out of P + F is the carry of the low eleven bits with
  // the top five bits of P all ones, which shortens the path across the block.
  logic [15:0] phase_sum;
  logic        low_carry;
  logic [10:0] low_sum_unused;

  assign phase_sum = nco_phase + {5'd0, freq};
  assign {low_carry, low_sum_unused} = {1'b0, nco_phase[10:0]} + {1'b0, freq};
  assign hold_next = ~hold & low_carry & (&nco_phase[15:11]);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  always_ff @(posedge clk_nco) begin
    if (core_rst) begin
      nco_phase <= '0;
    end else begin
      nco_phase <= phase_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D2: Mueller and Muller error
  // ---------------------------------------------------------------------------

  logic signed [8:0]  previous_yq_a;
  logic signed [8:0]  previous_yq_b;
  logic [1:0]         previous_decision;
  logic signed [11:0] error_a;
  logic signed [11:0] error_b;

  // Decision codes: 01 is +1, 11 is -1, 00 is 0. Each term is formed in
  // ones' complement and the +1 of every negation is added once, so the four
  // terms meet in one carry-save tree without incrementers in front.
  function automatic logic [11:0] error_term(
    input logic signed [8:0] sample,
    input logic [1:0]        decision,
    input logic              subtract
  );
    if (!decision[0]) begin
      return '0;
    end
    return 12'(sample) ^ {12{decision[1] ^ subtract}};
  endfunction

  logic       negate_previous;
  logic       negate_odd;
  logic [1:0] error_correction;

  assign negate_previous = previous_decision[0] & previous_decision[1];
  assign negate_odd = d1_dec_o[0] & ~d1_dec_o[1];
  assign error_correction = 2'(negate_previous) + 2'(d1_dec_e[0]) + 2'(negate_odd);

  always_ff @(posedge clk_error) begin
    if (core_rst) begin
      previous_yq_a <= '0;
      previous_yq_b <= '0;
      previous_decision <= '0;
      error_a <= '0;
      error_b <= '0;
    end else begin
      previous_yq_a <= d1_yq_a_o;
      previous_yq_b <= d1_yq_b_o;
      previous_decision <= d1_dec_o;
      error_a <= error_term(d1_yq_a_e, previous_decision, 1'b0) + error_term(previous_yq_a, d1_dec_e, 1'b1)
               + error_term(d1_yq_a_o, d1_dec_e, 1'b0) + error_term(d1_yq_a_e, d1_dec_o, 1'b1)
               + 12'(error_correction);
      error_b <= error_term(d1_yq_b_e, previous_decision, 1'b0) + error_term(previous_yq_b, d1_dec_e, 1'b1)
               + error_term(d1_yq_b_o, d1_dec_e, 1'b0) + error_term(d1_yq_b_e, d1_dec_o, 1'b1)
               + 12'(error_correction);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage L1: error sum
  // ---------------------------------------------------------------------------

  logic signed [11:0] filter_error_a;
  logic signed [11:0] filter_error_b;
  logic signed [12:0] filter_error_sum;

  always_ff @(posedge clk_filter_sum) begin
    if (core_rst) begin
      filter_error_a <= '0;
      filter_error_b <= '0;
      filter_error_sum <= '0;
    end else begin
      filter_error_a <= error_a;
      filter_error_b <= error_b;
      filter_error_sum <= 13'(error_a) + 13'(error_b);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage L2: shifted increments
  // ---------------------------------------------------------------------------

  logic signed [19:0] phase_step_a;
  logic signed [19:0] phase_step_b;
  logic signed [24:0] freq_step;

  always_ff @(posedge clk_filter_shift) begin
    if (core_rst) begin
      phase_step_a <= '0;
      phase_step_b <= '0;
      freq_step <= '0;
    end else begin
      phase_step_a <= signed'({filter_error_a, 8'd0}) >>> sp;
      phase_step_b <= signed'({filter_error_b, 8'd0}) >>> sp;
      freq_step <= signed'({filter_error_sum, 12'd0}) >>> sf;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage U: phase and frequency update
  // ---------------------------------------------------------------------------

  // Integrators with fraction bits
  logic signed [24:0] phase_integrator_a;
  logic signed [24:0] phase_integrator_b;
  logic [22:0]        freq_integrator;

  assign phase_a = phase_integrator_a[24:8];
  assign phase_b = phase_integrator_b[24:8];
  assign freq = freq_integrator[22:12];

  // The phase limits are the ends of the 25-bit range, so the clip is the
  // signed overflow of the sum.
  function automatic logic signed [24:0] phase_update(
    input logic signed [24:0] phase,
    input logic signed [19:0] step
  );
    logic signed [25:0] total;
    total = 26'(phase) + 26'(step);
    if (total[25] != total[24]) begin
      return total[25] ? {1'b1, 24'd0} : {1'b0, {24{1'b1}}};
    end
    return total[24:0];
  endfunction

  // The upper clip comes from the sign of a second sum that also subtracts
  // the limit plus one. It runs beside the first sum, so no compare follows
  // the carry chain.
  localparam logic [22:0]        FREQ_FINE_LIMIT = {FREQ_LIMIT, 12'd0};
  localparam logic signed [25:0] FREQ_EXCESS_BIAS = -26'sd1 - signed'({3'b000, FREQ_FINE_LIMIT});

  logic        freq_negative;
  logic [1:0]  freq_total_unused;
  logic [22:0] freq_total;
  logic        freq_within_limit;
  logic [24:0] freq_excess_unused;
  logic [22:0] freq_updated;
  logic [10:0] freq_loaded;

  assign {freq_negative, freq_total_unused, freq_total} = signed'({3'b000, freq_integrator}) + 26'(freq_step);
  assign {freq_within_limit, freq_excess_unused} = signed'({3'b000, freq_integrator}) + 26'(freq_step)
                                                 + FREQ_EXCESS_BIAS;
  assign freq_updated = freq_negative ? 23'd0
                      : freq_within_limit ? freq_total
                      : FREQ_FINE_LIMIT;
  assign freq_loaded = (ctx_freq > FREQ_LIMIT) ? FREQ_LIMIT : ctx_freq;

  always_ff @(posedge clk_loop) begin
    if (core_rst) begin
      phase_integrator_a <= '0;
      phase_integrator_b <= '0;
      freq_integrator <= '0;
    end else if (ctx_load) begin
      phase_integrator_a <= {ctx_phase_a, 8'd0};
      phase_integrator_b <= {ctx_phase_b, 8'd0};
      freq_integrator <= {freq_loaded, 12'd0};
    end else if (loop_en) begin
      phase_integrator_a <= phase_update(phase_integrator_a, phase_step_a);
      phase_integrator_b <= phase_update(phase_integrator_b, phase_step_b);
      freq_integrator <= freq_updated;
    end
  end

endmodule
