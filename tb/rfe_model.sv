// ============================================================================
// rfe_model.sv : behavioural reference model of the read front end
// ============================================================================

module rfe_model #(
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
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic [15:0] probe_nco,
  output logic [10:0] probe_freq,
  output logic [16:0] probe_phase_a,
  output logic [16:0] probe_phase_b,
  output logic        probe_hold,
  output logic [13:0] probe_window_a,
  output logic [13:0] probe_window_b,
  output logic        probe_switch_start,
  output logic        probe_context_load,
  output logic [2*EQ_TAPS*16-1:0] probe_coefficient
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TAPS       = 2 * EQ_TAPS;
  localparam int STAGES     = (EQ_TAPS + 1) / 2;
  localparam int TAP_MACROS = (EQ_TAPS + 2) / 3;
  localparam int SIGN_DEPTH = STAGES + 4;
  localparam int HISTORY    = 2048;
  localparam int F_LIMIT    = 1310;
  localparam int PHASE_LOW  = -65536 * 256;
  localparam int PHASE_HIGH = 65535 * 256 + 255;

  localparam int INTERPOLATOR [32][4] = '{
    '{ 0, 64,  0,  0}, '{-1, 63,  2,  0}, '{-1, 62,  4, -1}, '{-2, 60,  6, -1},
    '{-2, 59,  8, -1}, '{-3, 58, 11, -2}, '{-3, 56, 13, -2}, '{-3, 54, 15, -2},
    '{-4, 53, 18, -3}, '{-4, 51, 20, -3}, '{-4, 49, 22, -3}, '{-4, 47, 24, -3},
    '{-4, 45, 27, -3}, '{-4, 43, 29, -4}, '{-4, 40, 31, -4}, '{-4, 38, 34, -4},
    '{-4, 36, 36, -4}, '{-4, 34, 38, -4}, '{-4, 31, 40, -4}, '{-4, 29, 43, -4},
    '{-3, 27, 45, -4}, '{-3, 24, 47, -4}, '{-3, 22, 49, -4}, '{-3, 20, 51, -4},
    '{-3, 18, 53, -4}, '{-2, 15, 54, -3}, '{-2, 13, 56, -3}, '{-2, 11, 58, -3},
    '{-1,  8, 59, -2}, '{-1,  6, 60, -2}, '{-1,  4, 62, -1}, '{ 0,  2, 63, -1}
  };

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ  = 2'd1;
  localparam logic [1:0] COMMAND_FETCH = 2'd2;

  localparam logic [3:0] ANSWER_TAKEN = 4'b1000;
  localparam logic [3:0] ANSWER_BUSY  = 4'b0100;
  localparam logic [3:0] ANSWER_ERROR = 4'b0010;
  localparam logic [3:0] ANSWER_READY = 4'b0001;

  typedef enum logic [2:0] {
    SERVO_IDLE, SERVO_SEARCH, SERVO_TRACK, SERVO_BURSTS, SERVO_RESULT, SERVO_OUTPUT, SERVO_DONE
  } servo_state_t;

  typedef enum logic [2:0] {
    RING_IDLE, RING_WRITE_DATA, RING_REQUEST, RING_DROP, RING_READ_DONE, RING_READ_ERROR
  } ring_state_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int saturate(int value, int bits);
    return clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1);
  endfunction

  function automatic int sign_of(int value);
    return value >= 0 ? 1 : -1;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int field(logic [63:0] word, int low, int width);
    logic [63:0] bits;
    bits = (word >> low) & ((64'd1 << width) - 64'd1);
    return int'(bits[31:0]);
  endfunction

  function automatic int signed_field(logic [63:0] word, int low, int width);
    int value;
    value = field(word, low, width);
    return value >= (1 << (width - 1)) ? value - (1 << width) : value;
  endfunction

  function automatic int interpolate(int window [10], int theta, int output_index);
    int offset;
    int row;
    int sum;
    offset = theta >>> 15;
    row = (theta & 32767) >> 10;
    sum = 0;
    for (int i = 0; i < 4; i++) sum += INTERPOLATOR[row][i] * window[2 + offset + output_index + i];
    return saturate((sum + 16) >>> 5, 8);
  endfunction

  // ==========================================================================
  // Tap macro layout
  // ==========================================================================

  // Accumulator i is tap i % EQ_TAPS of reader i / EQ_TAPS.
  function automatic int tap_macro_of(int index);
    return (index % EQ_TAPS) / 3;
  endfunction

  function automatic int tap_slot_of(int index);
    return 3 * (index / EQ_TAPS) + (index % EQ_TAPS) % 3;
  endfunction

  // ==========================================================================
  // Address map
  // ==========================================================================

  function automatic logic is_macro_address(logic [15:0] address);
    return int'(address) < 'h200 * TAP_MACROS || (address >= 16'h1000 && address < 16'h1600);
  endfunction

  function automatic logic is_control_address(logic [15:0] address);
    return address >= 16'h2000 && address <= 16'h2003;
  endfunction

  function automatic logic is_mapped(logic [15:0] address);
    return is_macro_address(address) || is_control_address(address) || address == 16'h3000;
  endfunction

  // Half 0 writes stay in the ring domain, in the staging register.
  function automatic logic is_core_access(logic [1:0] command, logic [15:0] address);
    return is_control_address(address) || (is_macro_address(address) && (command == COMMAND_READ || address[0]));
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // resets and crossings
  logic core_sync_1, core_sync_2;
  logic ring_sync_1, ring_sync_2;
  logic request_sync_1, request_sync_2;
  logic acknowledge_sync_1, acknowledge_sync_2;
  logic core_flag_1, core_flag_2;
  logic core_reset;

  // handshake, core side
  logic        acknowledge;
  logic        captured;
  logic        captured_read;
  logic [15:0] captured_address;
  logic [63:0] captured_data;
  logic        macro_access;
  logic [31:0] macro_read_data;

  // The read data has no reset, so a core reset cannot change it after the acknowledge.
  logic [31:0] core_read_data;

  // formatter and ADC input registers
  logic        servo_gate;
  logic        read_gate;
  logic [6:0]  band;
  int          adc [2][2];

  // input capture
  int          cycle;
  int          history [2][HISTORY];
  int          delay_history [2][4];
  int          window [2][10];

  // interpolators and broadcast
  int          interp_1 [2][2];
  int          interp_2 [2][2];
  int          interp_3 [2][2];
  int          broadcast_1 [2][3];
  int          broadcast_2 [2][3];

  // equalizer rows, row sums and decisions
  int          accumulator [TAPS];
  int          sum_even [2][STAGES];
  int          sum_odd [2][STAGES];
  int          row_output [2][2];
  int          joint [2];
  int          detector [2];
  int          decision [2];
  int          error_sign [2];
  int          quantized [2][2];
  int          error_1 [2];
  int          error_2 [2];
  int          sign_line [2][SIGN_DEPTH][3];

  // timing error, loop filter and NCO
  int          previous_quantized [2];
  int          previous_decision;
  int          timing_error [2];
  int          filter_error [2];
  int          filter_sum;
  int          phase_step [2];
  int          frequency_step;
  int          phase_integrator [2];
  int          frequency_integrator;
  int          reader_phase [2];
  int          frequency;
  int          nco_phase;
  logic        hold;

  // gain and offset loops
  int          gain_accumulator [2];
  int          offset_accumulator [2];
  int          target [2];
  int          delay [2];

  // servo parameters and demodulator
  int          weight [2];
  int          scale_n;
  int          scale_q;
  int          pes_offset;
  logic [15:0] sam_pattern;
  servo_state_t servo_state;
  logic [15:0] data_bits;
  int          odd_sum;
  int          odd_quantized [2];
  int          servo_count;
  logic        odd_ended;
  logic [15:0] gray_code;
  int          burst [2][4];
  int          product_n [2];
  int          product_q [2];
  int          pes_n;
  int          pes_q;
  int          scaled_n;
  int          scaled_q;

  // control registers
  int          mu_step;
  int          threshold;
  int          target_level;
  int          phase_shift;
  int          frequency_shift;
  int          gain_step;
  int          offset_step;
  logic        enable;

  // context controller
  int          switch_step;
  logic [7:0]  switch_entry;
  logic        write_back_decided;
  logic [TAP_MACROS-1:0] write_back_words;
  logic [7:0]  write_back_entry;
  logic        switch_ended;
  logic        context_in_use;
  logic [7:0]  entry_in_use;
  logic [TAP_MACROS-1:0] armed;
  logic [63:0] switch_words [TAP_MACROS + 3];
  logic [63:0] captured_taps [TAP_MACROS];

  // context macros, never reset
  logic [63:0] tap_macro [TAP_MACROS][256];
  logic [63:0] reader_macro [2][256];
  logic [63:0] servo_macro [256];

  // ring node
  ring_state_t ring_state;
  ring_state_t drop_next;
  logic        request;
  logic        request_read;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic [31:0] staging;
  logic [31:0] result;
  logic        write_lost;
  logic        fill_pending;

  assign core_reset = !core_sync_2;

  // NCO and interpolators use the integer parts
  always_comb begin
    for (int r = 0; r < 2; r++) reader_phase[r] = phase_integrator[r] >>> 8;
    frequency = frequency_integrator >>> 12;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    logic        switch_due;
    logic        switch_start;
    logic        access_issue;
    logic        lms_enable;
    logic        loop_enable;
    logic        sam_odd;
    logic        sam_even;
    logic [15:0] address;
    int          entry;
    int          half;
    int          group;
    int          step;
    int          coarse;
    int          fine;
    int          position;
    int          index;
    int          sample;
    int          theta;
    int          upstream_even;
    int          upstream_odd;
    int          coefficient_even;
    int          coefficient_odd;
    int          tap;
    int          macro;
    int          slot;
    int          binary;
    int          sum;
    int          rounded [2];
    logic [63:0] word;
    logic [63:0] gathered [TAP_MACROS];

    core_sync_1    <= rst_core_n;
    core_sync_2    <= core_sync_1;
    request_sync_1 <= request;
    request_sync_2 <= request_sync_1;

    if (core_reset) begin

      // ----------------------------------------------------------------------
      // Core reset
      // ----------------------------------------------------------------------

      acknowledge          <= 1'b0;
      captured             <= 1'b0;
      captured_read        <= 1'b0;
      captured_address     <= '0;
      captured_data        <= '0;
      macro_access         <= 1'b0;
      servo_gate           <= 1'b0;
      read_gate            <= 1'b0;
      band                 <= '0;
      cycle                <= 0;
      previous_decision    <= 0;
      filter_sum           <= 0;
      frequency_step       <= 0;
      frequency_integrator <= 0;
      nco_phase            <= 0;
      hold                 <= 1'b0;
      scale_n              <= 0;
      scale_q              <= 0;
      pes_offset           <= 0;
      sam_pattern          <= '0;
      servo_state          <= SERVO_IDLE;
      data_bits            <= '0;
      odd_sum              <= 0;
      servo_count          <= 0;
      odd_ended            <= 1'b0;
      gray_code            <= '0;
      pes_n                <= 0;
      pes_q                <= 0;
      scaled_n             <= 0;
      scaled_q             <= 0;
      mu_step              <= 4;
      threshold            <= 32;
      target_level         <= 64;
      phase_shift          <= 8;
      frequency_shift      <= 12;
      gain_step            <= 1;
      offset_step          <= 1;
      enable               <= 1'b0;
      switch_step          <= 0;
      switch_ended         <= 1'b0;
      switch_entry         <= '0;
      write_back_decided   <= 1'b0;
      write_back_words     <= '0;
      write_back_entry     <= '0;
      context_in_use       <= 1'b0;
      entry_in_use         <= '0;
      armed                <= '0;
      det_data             <= '0;
      det_valid            <= 1'b0;
      fmt_pes              <= '0;
      fmt_track_id         <= '0;
      fmt_servo_valid      <= 1'b0;
      fmt_sam_found        <= 1'b0;
      afe_gain_a           <= '0;
      afe_gain_b           <= '0;
      afe_offset_a         <= '0;
      afe_offset_b         <= '0;
      for (int s = 0; s < 2; s++) begin
        joint[s]      <= 0;
        detector[s]   <= 0;
        decision[s]   <= 0;
        error_sign[s] <= 1;
        error_1[s]    <= 1;
        error_2[s]    <= 1;
      end
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 2; s++) begin
          adc[r][s]        <= 0;
          interp_1[r][s]   <= 0;
          interp_2[r][s]   <= 0;
          interp_3[r][s]   <= 0;
          row_output[r][s] <= 0;
          quantized[r][s]  <= 0;
        end
        for (int k = 0; k < 3; k++) begin
          broadcast_1[r][k] <= 0;
          broadcast_2[r][k] <= 0;
        end
        for (int k = 0; k < 10; k++) window[r][k] <= 0;
        for (int m = 0; m < STAGES; m++) begin
          sum_even[r][m] <= 0;
          sum_odd[r][m]  <= 0;
        end
        for (int d = 0; d < SIGN_DEPTH; d++)
          for (int k = 0; k < 3; k++) sign_line[r][d][k] <= 1;
        for (int k = 0; k < 4; k++) begin
          delay_history[r][k] <= 0;
          burst[r][k]         <= 0;
        end
        odd_quantized[r]      <= 0;
        previous_quantized[r] <= 0;
        timing_error[r]       <= 0;
        filter_error[r]       <= 0;
        phase_step[r]         <= 0;
        phase_integrator[r]   <= 0;
        gain_accumulator[r]   <= 0;
        offset_accumulator[r] <= 0;
        target[r]             <= 0;
        delay[r]              <= 0;
        weight[r]             <= 0;
        product_n[r]          <= 0;
        product_q[r]          <= 0;
      end
      for (int i = 0; i < TAPS; i++) accumulator[i] <= 0;
      for (int n = 0; n < TAP_MACROS + 3; n++) switch_words[n] <= '0;
      for (int n = 0; n < TAP_MACROS; n++) captured_taps[n] <= '0;

    end else begin

      // ----------------------------------------------------------------------
      // Input registers
      // ----------------------------------------------------------------------

      servo_gate <= fmt_servo_gate;
      read_gate  <= fmt_read_gate;
      band       <= fmt_band;
      cycle      <= cycle + 1;

      adc[0][0] <= int'($signed(afe_adc_a[6:0]));
      adc[0][1] <= int'($signed(afe_adc_a[13:7]));
      adc[1][0] <= int'($signed(afe_adc_b[6:0]));
      adc[1][1] <= int'($signed(afe_adc_b[13:7]));
      history[0][(2 * cycle) % HISTORY]     <= int'($signed(afe_adc_a[6:0]));
      history[0][(2 * cycle + 1) % HISTORY] <= int'($signed(afe_adc_a[13:7]));
      history[1][(2 * cycle) % HISTORY]     <= int'($signed(afe_adc_b[6:0]));
      history[1][(2 * cycle + 1) % HISTORY] <= int'($signed(afe_adc_b[13:7]));

      // A due switch goes ahead of a waiting macro access, except in the
      // first cycle after a switch, where the access goes and the switch is
      // compared again in the next cycle.
      switch_due   = switch_step == 0 && enable && (!context_in_use || servo_gate != entry_in_use[7]);
      access_issue = captured && request_sync_2 && !is_control_address(captured_address) && switch_step == 0
                     && (switch_ended || !switch_due);
      switch_start = switch_due && !access_issue;
      lms_enable   = read_gate && !servo_gate;
      loop_enable  = read_gate || servo_gate;

      // ----------------------------------------------------------------------
      // Input capture and sample window
      // ----------------------------------------------------------------------

      // The delay seen by output group G is the one after edge 4G - 4.
      if ((cycle & 3) == 1)
        for (int r = 0; r < 2; r++) delay_history[r][((cycle + 3) >> 2) & 3] <= delay[r];

      group = (cycle - 1) >>> 2;
      step  = cycle - 1 - 4 * group;
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < 2; j++) begin
          coarse   = delay_history[r][group & 3] >> 3;
          fine     = delay_history[r][group & 3] & 7;
          position = 8 + 2 * step + j - fine;
          if (position >= 8) index = 8 * (group - 2 - coarse) + position - 8;
          else index = 8 * (group - 3 - (delay_history[r][(group - 1) & 3] >> 3)) + position;
          sample = index < 0 ? 0 : history[r][index % HISTORY];
          window[r][8 + j] <= sample;
        end
        for (int k = 0; k < 8; k++) window[r][k] <= window[r][k + 2];
      end

      // ----------------------------------------------------------------------
      // Gain and offset loops
      // ----------------------------------------------------------------------

      for (int r = 0; r < 2; r++) begin
        sum = 0;
        for (int s = 0; s < 2; s++)
          sum += magnitude(adc[r][s]) < target[r] ? 1 : (magnitude(adc[r][s]) > target[r] ? -1 : 0);
        gain_accumulator[r] <= clip(gain_accumulator[r] + gain_step * sum, 0, 65535);
        sum = 0;
        for (int s = 0; s < 2; s++) sum += adc[r][s] > 0 ? 1 : (adc[r][s] < 0 ? -1 : 0);
        offset_accumulator[r] <= clip(offset_accumulator[r] - offset_step * sum, -32768, 32767);
      end
      afe_gain_a   <= 8'(gain_accumulator[0] >>> 8);
      afe_gain_b   <= 8'(gain_accumulator[1] >>> 8);
      afe_offset_a <= 8'(offset_accumulator[0] >>> 8);
      afe_offset_b <= 8'(offset_accumulator[1] >>> 8);

      // ----------------------------------------------------------------------
      // NCO and hold
      // ----------------------------------------------------------------------

      if (hold) begin
        hold <= 1'b0;
      end else begin
        nco_phase <= (nco_phase + frequency) % 65536;
        hold      <= nco_phase + frequency > 65535;
      end

      // Port strobes are not held, so they are masked with the hold instead.
      det_valid <= !hold;

      sam_odd  = {data_bits[13:0], detector[0] >= 0, detector[1] >= 0} == sam_pattern;
      sam_even = {data_bits[14:0], detector[0] >= 0} == sam_pattern;
      fmt_sam_found   <= !hold && servo_gate && servo_state == SERVO_SEARCH && (sam_odd || sam_even);
      fmt_servo_valid <= !hold && servo_gate && servo_state == SERVO_OUTPUT && servo_count == 3;

      if (!hold) begin

        // --------------------------------------------------------------------
        // Interpolators and broadcast
        // --------------------------------------------------------------------

        for (int r = 0; r < 2; r++) begin
          theta = nco_phase + reader_phase[r];
          for (int j = 0; j < 2; j++) begin
            interp_1[r][j] <= interpolate(window[r], theta, j);
            interp_2[r][j] <= interp_1[r][j];
            interp_3[r][j] <= interp_2[r][j];
          end
          broadcast_1[r][0] <= interp_3[r][0];
          broadcast_1[r][1] <= interp_3[r][1];
          broadcast_1[r][2] <= broadcast_1[r][1];
          for (int k = 0; k < 3; k++) broadcast_2[r][k] <= broadcast_1[r][k];
        end

        // --------------------------------------------------------------------
        // Transposed rows
        // --------------------------------------------------------------------

        for (int r = 0; r < 2; r++) begin
          for (int m = 0; m < STAGES; m++) begin
            tap              = r * EQ_TAPS + 2 * m;
            coefficient_even = accumulator[tap] >>> 6;
            coefficient_odd  = 2 * m + 1 < EQ_TAPS ? accumulator[tap + 1] >>> 6 : 0;
            upstream_even    = m + 1 < STAGES ? sum_even[r][m + 1] : 0;
            upstream_odd     = m + 1 < STAGES ? sum_odd[r][m + 1] : 0;
            sum_even[r][m] <= upstream_even + coefficient_even * broadcast_2[r][0]
                              + coefficient_odd * broadcast_2[r][2];
            sum_odd[r][m]  <= upstream_odd + coefficient_even * broadcast_2[r][1]
                              + coefficient_odd * broadcast_2[r][0];
          end
          row_output[r][0] <= sum_even[r][0];
          row_output[r][1] <= sum_odd[r][0];
        end
        joint[0] <= sum_even[0][0] + sum_even[1][0];
        joint[1] <= sum_odd[0][0] + sum_odd[1][0];

        // --------------------------------------------------------------------
        // Detector output, decisions and error signs
        // --------------------------------------------------------------------

        for (int s = 0; s < 2; s++) begin
          rounded[s] = saturate(sign_of(joint[s]) * ((magnitude(joint[s]) + 64) >> 7), 8);
          detector[s] <= rounded[s];
          if (joint[s] >= 128 * threshold) begin
            decision[s]   <= 1;
            error_sign[s] <= sign_of(joint[s] - 128 * target_level);
          end else if (joint[s] <= -128 * threshold) begin
            decision[s]   <= -1;
            error_sign[s] <= sign_of(joint[s] + 128 * target_level);
          end else begin
            decision[s]   <= 0;
            error_sign[s] <= sign_of(joint[s]);
          end
          for (int r = 0; r < 2; r++) quantized[r][s] <= saturate(row_output[r][s] >>> 7, 9);
        end
        det_data <= {8'(rounded[1]), 8'(rounded[0])};

        // --------------------------------------------------------------------
        // Sign-sign LMS
        // --------------------------------------------------------------------

        error_1 <= error_sign;
        error_2 <= error_1;
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < 3; k++) sign_line[r][0][k] <= sign_of(broadcast_2[r][k]);
          for (int d = 1; d < SIGN_DEPTH; d++) sign_line[r][d] <= sign_line[r][d - 1];
          if (lms_enable) begin
            for (int m = 0; m < STAGES; m++) begin
              tap = r * EQ_TAPS + 2 * m;
              accumulator[tap] <= clip(accumulator[tap] - mu_step
                                       * (error_2[0] * sign_line[r][m + 4][0] + error_2[1] * sign_line[r][m + 4][1]),
                                       -32768, 32767);
              if (2 * m + 1 < EQ_TAPS)
                accumulator[tap + 1] <= clip(accumulator[tap + 1] - mu_step
                                             * (error_2[0] * sign_line[r][m + 4][2] + error_2[1] * sign_line[r][m + 4][0]),
                                             -32768, 32767);
            end
          end
        end

        // --------------------------------------------------------------------
        // Timing error, loop filter and phase update
        // --------------------------------------------------------------------

        for (int r = 0; r < 2; r++) begin
          timing_error[r] <= quantized[r][0] * previous_decision - previous_quantized[r] * decision[0]
                             + quantized[r][1] * decision[0] - quantized[r][0] * decision[1];
          previous_quantized[r] <= quantized[r][1];
          filter_error[r] <= timing_error[r];
          phase_step[r]   <= (filter_error[r] * 256) >>> phase_shift;
          if (loop_enable)
            phase_integrator[r] <= clip(phase_integrator[r] + phase_step[r], PHASE_LOW, PHASE_HIGH);
        end
        previous_decision <= decision[1];
        filter_sum        <= timing_error[0] + timing_error[1];
        frequency_step    <= (filter_sum * 4096) >>> frequency_shift;
        if (loop_enable)
          frequency_integrator <= clip(frequency_integrator + frequency_step, 0, F_LIMIT * 4096);

        // --------------------------------------------------------------------
        // Servo demodulator
        // --------------------------------------------------------------------

        data_bits <= {data_bits[13:0], detector[0] >= 0, detector[1] >= 0};
        odd_sum   <= quantized[0][1] + quantized[1][1];
        for (int r = 0; r < 2; r++) odd_quantized[r] <= quantized[r][1];

        if (!servo_gate) begin
          servo_state <= SERVO_IDLE;
        end else begin
          case (servo_state)
            SERVO_IDLE:
              servo_state <= SERVO_SEARCH;
            SERVO_SEARCH:
              if (sam_odd || sam_even) begin
                servo_state <= SERVO_TRACK;
                odd_ended   <= sam_odd;
                servo_count <= 0;
              end
            SERVO_TRACK: begin
              if (odd_ended) sum = (quantized[0][0] + quantized[1][0]) - (quantized[0][1] + quantized[1][1]);
              else sum = odd_sum - (quantized[0][0] + quantized[1][0]);
              gray_code   <= {gray_code[14:0], sum >= 0};
              servo_count <= servo_count == 15 ? 0 : servo_count + 1;
              if (servo_count == 15) begin
                servo_state <= SERVO_BURSTS;
                for (int r = 0; r < 2; r++)
                  for (int k = 0; k < 4; k++) burst[r][k] <= 0;
              end
            end
            // After an even-ended mark each window starts at the odd sample of the previous pair.
            SERVO_BURSTS: begin
              for (int r = 0; r < 2; r++)
                burst[r][servo_count >> 3] <= burst[r][servo_count >> 3] + magnitude(quantized[r][0])
                                              + magnitude(odd_ended ? quantized[r][1] : odd_quantized[r]);
              servo_count <= servo_count + 1;
              if (servo_count == 31) servo_state <= SERVO_RESULT;
            end
            SERVO_RESULT: begin
              for (int r = 0; r < 2; r++) begin
                product_n[r] <= weight[r] * (burst[r][0] - burst[r][1]);
                product_q[r] <= weight[r] * (burst[r][2] - burst[r][3]);
              end
              servo_count <= 1;
              servo_state <= SERVO_OUTPUT;
            end
            SERVO_OUTPUT: begin
              servo_count <= servo_count + 1;
              case (servo_count)
                1: begin
                  pes_n <= (product_n[0] + product_n[1]) >>> 6;
                  pes_q <= (product_q[0] + product_q[1]) >>> 6;
                end
                2: begin
                  scaled_n <= scale_n * pes_n;
                  scaled_q <= scale_q * pes_q;
                end
                default: begin
                  fmt_pes <= 16'(saturate((scaled_n >>> 4) + (scaled_q >>> 4) + pes_offset, 16));
                  binary = 0;
                  for (int b = 15; b >= 0; b--) binary |= (((binary >> (b + 1)) & 1) ^ int'(gray_code[b])) << b;
                  fmt_track_id <= 16'(binary);
                  servo_state  <= SERVO_DONE;
                end
              endcase
            end
            default: ;
          endcase
        end
      end

      // ----------------------------------------------------------------------
      // Context switch
      // ----------------------------------------------------------------------

      if (switch_start) begin
        switch_step        <= 1;
        switch_entry       <= {servo_gate, band};
        write_back_decided <= |armed;
        write_back_words   <= armed;
        write_back_entry   <= entry_in_use;
      end else if (switch_step != 0) begin
        switch_step <= switch_step == 8 ? 0 : switch_step + 1;
      end
      switch_ended <= switch_step == 8;

      if (switch_step == 1) begin
        for (int n = 0; n < TAP_MACROS; n++) switch_words[n] <= tap_macro[n][switch_entry];
        switch_words[TAP_MACROS]     <= reader_macro[0][switch_entry];
        switch_words[TAP_MACROS + 1] <= reader_macro[1][switch_entry];
        switch_words[TAP_MACROS + 2] <= servo_macro[switch_entry];
      end

      // A context load wins over the loops and ignores the hold.
      if (switch_step == 5) begin
        for (int n = 0; n < TAP_MACROS; n++) gathered[n] = '0;
        for (int i = 0; i < TAPS; i++) begin
          macro = tap_macro_of(i);
          slot  = tap_slot_of(i);
          gathered[macro] = gathered[macro] | ((64'(accumulator[i] >>> 6) & 64'h3FF) << (10 * slot));
          accumulator[i] <= 64 * signed_field(switch_words[macro], 10 * slot, 10);
        end
        for (int n = 0; n < TAP_MACROS; n++) captured_taps[n] <= gathered[n];
        for (int r = 0; r < 2; r++) begin
          word = switch_words[TAP_MACROS + r];
          phase_integrator[r]   <= 256 * signed_field(word, 0, 17);
          delay[r]              <= field(word, 17, 10);
          gain_accumulator[r]   <= 256 * field(word, 27, 8);
          offset_accumulator[r] <= 256 * signed_field(word, 35, 8);
          target[r]             <= field(word, 43, 7);
        end
        frequency_integrator <= 4096 * clip(field(switch_words[TAP_MACROS], 50, 11), 0, F_LIMIT);
        word        = switch_words[TAP_MACROS + 2];
        weight[0]   <= signed_field(word, 0, 8);
        weight[1]   <= signed_field(word, 8, 8);
        scale_n     <= signed_field(word, 16, 8);
        scale_q     <= signed_field(word, 24, 8);
        pes_offset  <= signed_field(word, 32, 16);
        sam_pattern <= word[63:48];
        context_in_use <= 1'b1;
        entry_in_use   <= switch_entry;
        armed          <= {TAP_MACROS{!switch_entry[7]}};
      end

      // Only the tap words that no ring write reached since the load
      if (switch_step == 8 && write_back_decided)
        for (int n = 0; n < TAP_MACROS; n++)
          if (write_back_words[n]) tap_macro[n][write_back_entry] <= captured_taps[n];

      // ----------------------------------------------------------------------
      // Handshake, core side
      // ----------------------------------------------------------------------

      address = captured_address;
      entry   = int'(address[8:1]);
      half    = int'(address[0]);

      if (acknowledge && !request_sync_2) acknowledge <= 1'b0;

      // Only a ring reset lowers req before ack rises. A request that it
      // leaves pending, not yet done or issued, is dropped and raises no ack.
      if (captured && !request_sync_2) captured <= 1'b0;

      if (request_sync_2 && !acknowledge && !captured && !macro_access) begin
        captured         <= 1'b1;
        captured_read    <= request_read;
        captured_address <= request_address;
        captured_data    <= request_data;
      end

      // control registers, at the edge after the capture
      if (captured && request_sync_2 && is_control_address(address)) begin
        captured    <= 1'b0;
        acknowledge <= 1'b1;
        if (captured_read) begin
          case (address[1:0])
            2'd0: core_read_data <= {9'd0, 7'(target_level), 1'b0, 7'(threshold), 8'(mu_step)};
            2'd1: core_read_data <= {16'd0, 4'(offset_step), 4'(gain_step), 4'(frequency_shift), 4'(phase_shift)};
            2'd2: core_read_data <= {31'd0, enable};
            default: core_read_data <= {5'd0, 11'(frequency), 5'd0, switch_step != 0, |armed, context_in_use,
                                        entry_in_use};
          endcase
        end else begin
          case (address[1:0])
            2'd0: begin
              mu_step      <= int'(captured_data[7:0]);
              threshold    <= int'(captured_data[14:8]);
              target_level <= int'(captured_data[22:16]);
            end
            2'd1: begin
              phase_shift     <= int'(captured_data[3:0]);
              frequency_shift <= int'(captured_data[7:4]);
              gain_step       <= int'(captured_data[11:8]);
              offset_step     <= int'(captured_data[15:12]);
            end
            2'd2: enable <= captured_data[0];
            default: ;
          endcase
        end
      end

      // macros
      if (access_issue) begin
        captured     <= 1'b0;
        macro_access <= 1'b1;
        if (address < 16'h1000) word = tap_macro[int'(address[11:9])][entry];
        else if (address < 16'h1400) word = reader_macro[int'(address[9])][entry];
        else word = servo_macro[entry];
        macro_read_data <= half != 0 ? word[63:32] : word[31:0];
        if (!captured_read) begin
          if (address < 16'h1000) tap_macro[int'(address[11:9])][entry] <= captured_data;
          else if (address < 16'h1400) reader_macro[int'(address[9])][entry] <= captured_data;
          else servo_macro[entry] <= captured_data;
          if (address < 16'h1000 && entry_in_use == 8'(entry)) armed[int'(address[11:9])] <= 1'b0;
        end
      end

      if (macro_access) begin
        macro_access <= 1'b0;
        acknowledge  <= 1'b1;
        if (captured_read) core_read_data <= macro_read_data;
      end

    end
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  always_ff @(posedge clk_ring) begin
    logic [1:0]  command;
    logic [15:0] address;
    logic [3:0]  answer;
    logic        read_pending;

    ring_sync_1        <= rst_ring_n;
    ring_sync_2        <= ring_sync_1;
    acknowledge_sync_1 <= acknowledge;
    acknowledge_sync_2 <= acknowledge_sync_1;
    core_flag_1        <= !rst_core_n;
    core_flag_2        <= core_flag_1;

    command = ring_in_data[31:30];
    address = ring_in_data[15:0];
    answer  = 4'b0000;

    if (!ring_sync_2) begin

      // ----------------------------------------------------------------------
      // Ring reset
      // ----------------------------------------------------------------------

      ring_state   <= RING_DROP;
      drop_next    <= RING_IDLE;
      request      <= 1'b0;
      staging      <= '0;
      result       <= '0;
      write_lost   <= 1'b0;
      fill_pending <= 1'b0;

    end else begin

      // ----------------------------------------------------------------------
      // Request in progress
      // ----------------------------------------------------------------------

      fill_pending <= 1'b0;

      case (ring_state)
        RING_WRITE_DATA:
          if (request_address == 16'h3000) begin
            if (ring_in_data[0]) write_lost <= 1'b0;
            ring_state <= RING_IDLE;
          end else if (is_macro_address(request_address) && !request_address[0]) begin
            staging    <= ring_in_data;
            ring_state <= RING_IDLE;
          end else begin
            request_data <= is_macro_address(request_address) ? {ring_in_data, staging} : {32'd0, ring_in_data};
            request      <= 1'b1;
            ring_state   <= RING_REQUEST;
          end
        RING_REQUEST:
          if (acknowledge_sync_2) begin
            request    <= 1'b0;
            drop_next  <= request_read ? RING_READ_DONE : RING_IDLE;
            ring_state <= RING_DROP;
            if (request_read) result <= core_read_data;
          end else if (core_flag_2) begin
            request    <= 1'b0;
            drop_next  <= request_read ? RING_READ_ERROR : RING_IDLE;
            ring_state <= RING_DROP;
            if (!request_read) write_lost <= 1'b1;
          end
        RING_DROP:
          if (!acknowledge_sync_2) ring_state <= drop_next;
        default: ;
      endcase

      // ----------------------------------------------------------------------
      // Header addressed to this node
      // ----------------------------------------------------------------------

      // A read stays pending until its result is held or has failed.
      read_pending = (ring_state == RING_REQUEST && request_read)
                     || (ring_state == RING_DROP && drop_next != RING_IDLE);

      if (ring_in_valid && ring_in_header && ring_in_data[29:24] == 6'd0) begin
        if (command == 2'd3) begin
          answer = ANSWER_ERROR;
        end else if (command == COMMAND_FETCH) begin
          if (ring_state == RING_READ_DONE) begin
            answer = ANSWER_TAKEN | ANSWER_READY;
            fill_pending <= 1'b1;
            ring_state   <= RING_IDLE;
          end else if (ring_state == RING_READ_ERROR) begin
            answer = ANSWER_ERROR;
            ring_state <= RING_IDLE;
          end else if (read_pending) begin
            answer = ANSWER_BUSY;
          end else begin
            answer = ANSWER_ERROR;
          end
        end else if (!is_mapped(address)) begin
          answer = ANSWER_ERROR;
        end else if (core_flag_2 && is_core_access(command, address)) begin
          answer = ANSWER_ERROR;
        end else if (ring_state != RING_IDLE) begin
          answer = ANSWER_BUSY;
        end else begin
          answer = ANSWER_TAKEN;
          request_address <= address;
          request_read    <= command == COMMAND_READ;
          if (command == COMMAND_WRITE) begin
            ring_state <= RING_WRITE_DATA;
          end else if (address == 16'h3000) begin
            result     <= {30'd0, core_flag_2, write_lost};
            ring_state <= RING_READ_DONE;
          end else begin
            request    <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
      end

    end

    // ------------------------------------------------------------------------
    // Forwarding, never reset
    // ------------------------------------------------------------------------

    // A missing data word after an answered fetch is passed on unfilled.
    ring_out_valid  <= ring_in_valid;
    ring_out_header <= ring_in_header;
    if (fill_pending && ring_in_valid && !ring_in_header)
      ring_out_data <= result;
    else if (ring_in_valid && ring_in_header)
      ring_out_data <= {ring_in_data[31:30], ring_in_data[29:24] - 6'd1, ring_in_data[23:20] | answer,
                        ring_in_data[19:0]};
    else
      ring_out_data <= ring_in_data;
  end

  // ==========================================================================
  // Outputs and probes
  // ==========================================================================

  assign scan_out           = '0;
  assign probe_nco          = 16'(nco_phase);
  assign probe_freq         = 11'(frequency);
  assign probe_phase_a      = 17'(reader_phase[0]);
  assign probe_phase_b      = 17'(reader_phase[1]);
  assign probe_hold         = hold;
  assign probe_window_a     = {7'(window[0][9]), 7'(window[0][8])};
  assign probe_window_b     = {7'(window[1][9]), 7'(window[1][8])};
  assign probe_switch_start = switch_step == 1;
  assign probe_context_load = switch_step == 6;

  for (genvar i = 0; i < TAPS; i++) begin : g_probe
    assign probe_coefficient[16*i +: 16] = 16'(accumulator[i]);
  end

endmodule
