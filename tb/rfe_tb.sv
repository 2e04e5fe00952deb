// =============================================================================
// rfe_tb.sv : self-checking top-level testbench of the read front end
// =============================================================================

module rfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rfe_tb_channel_pkg::*;

  // ===========================================================================
  // Sizes, addresses and header status
  // ===========================================================================
  localparam int EQ_TAPS    = 20;
  localparam int TAPS       = 2 * EQ_TAPS;
  localparam int TAP_MACROS = (TAPS + 5) / 6;
  localparam int READER_A   = TAP_MACROS;
  localparam int READER_B   = TAP_MACROS + 1;
  localparam int SERVO      = TAP_MACROS + 2;
  localparam int MACROS     = TAP_MACROS + 3;

  localparam logic [15:0] EQ_CTRL   = 16'h2000;
  localparam logic [15:0] LOOP_CTRL = 16'h2001;
  localparam logic [15:0] CTRL      = 16'h2002;
  localparam logic [15:0] STATUS    = 16'h2003;
  localparam logic [15:0] NODE      = 16'h3000;

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ  = 2'd1;
  localparam logic [1:0] COMMAND_FETCH = 2'd2;
  localparam logic [1:0] COMMAND_UNUSED = 2'd3;

  localparam logic [3:0] TAKEN = 4'b1000;
  localparam logic [3:0] BUSY  = 4'b0100;
  localparam logic [3:0] ERROR = 4'b0010;
  localparam logic [3:0] READY = 4'b0001;
  localparam logic [3:0] NONE  = 4'b0000;

  localparam realtime RING_HALF     = 2.5;
  localparam realtime RESET_MINIMUM = 25.0;
  localparam logic [15:0] SAM_PATTERN = 16'h0F33;

  typedef logic [63:0] context_t [MACROS];

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic    clk_core;
  logic    clk_ring;
  real     period_ns;
  realtime core_half;
  bit      twin_run;
  bit      neighbour_run;
  logic    clk_twin;
  logic    clk_neighbour;

  // Core edges fall on even picoseconds and ring edges on odd ones, so the
  // two domains never share a simulation time step.
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6667;
    core_half = 2.0 * $floor(period_ns * 1000.0 / 4.0 + 0.5) / 1000.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #(0.001);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  assign clk_twin = clk_core & twin_run;
  assign clk_neighbour = clk_core & neighbour_run;

  // ===========================================================================
  // Stimulus signals
  // ===========================================================================
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [13:0] afe_adc_a;
  logic [13:0] afe_adc_b;
  logic        fmt_servo_gate;
  logic        fmt_read_gate;
  logic [6:0]  fmt_band;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [13:0] twin_adc_a [2];

  logic        master_valid;
  logic        master_header;
  logic [31:0] master_data;
  logic        return_valid;
  logic        return_header;
  logic [31:0] return_data;
  logic        ring_in_valid;
  logic        ring_in_header;
  logic [31:0] ring_in_data;
  logic        neighbour_in_valid;
  logic        neighbour_in_header;
  logic [31:0] neighbour_in_data;
  logic        neighbour_rst_core_n;
  logic        neighbour_rst_ring_n;

  // ===========================================================================
  // Design, reference model, twins and neighbour
  // ===========================================================================
  logic [7:0]  dut_gain_a, dut_gain_b, dut_offset_a, dut_offset_b;
  logic [15:0] dut_det_data;
  logic        dut_det_valid;
  logic [15:0] dut_pes, dut_track_id;
  logic        dut_servo_valid, dut_sam_found;
  logic        dut_ring_valid, dut_ring_header;
  logic [31:0] dut_ring_data;

  rfe dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .afe_adc_a       (afe_adc_a),
    .afe_adc_b       (afe_adc_b),
    .afe_gain_a      (dut_gain_a),
    .afe_gain_b      (dut_gain_b),
    .afe_offset_a    (dut_offset_a),
    .afe_offset_b    (dut_offset_b),
    .det_data        (dut_det_data),
    .det_valid       (dut_det_valid),
    .fmt_servo_gate  (fmt_servo_gate),
    .fmt_read_gate   (fmt_read_gate),
    .fmt_band        (fmt_band),
    .fmt_pes         (dut_pes),
    .fmt_track_id    (dut_track_id),
    .fmt_servo_valid (dut_servo_valid),
    .fmt_sam_found   (dut_sam_found),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (dut_ring_valid),
    .ring_out_header (dut_ring_header),
    .ring_out_data   (dut_ring_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  logic [7:0]  model_gain_a, model_gain_b, model_offset_a, model_offset_b;
  logic [15:0] model_det_data;
  logic        model_det_valid;
  logic [15:0] model_pes, model_track_id;
  logic        model_servo_valid, model_sam_found;
  logic        model_ring_valid, model_ring_header;
  logic [31:0] model_ring_data;
  logic [15:0] model_nco;
  logic [10:0] model_freq;
  logic [16:0] model_phase_a, model_phase_b;
  logic        model_hold;
  logic [13:0] model_window_a, model_window_b;
  logic        model_switch_start, model_context_load;
  logic [TAPS*16-1:0] model_coefficient;

  rfe_model #(.EQ_TAPS(EQ_TAPS)) model (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .afe_adc_a          (afe_adc_a),
    .afe_adc_b          (afe_adc_b),
    .afe_gain_a         (model_gain_a),
    .afe_gain_b         (model_gain_b),
    .afe_offset_a       (model_offset_a),
    .afe_offset_b       (model_offset_b),
    .det_data           (model_det_data),
    .det_valid          (model_det_valid),
    .fmt_servo_gate     (fmt_servo_gate),
    .fmt_read_gate      (fmt_read_gate),
    .fmt_band           (fmt_band),
    .fmt_pes            (model_pes),
    .fmt_track_id       (model_track_id),
    .fmt_servo_valid    (model_servo_valid),
    .fmt_sam_found      (model_sam_found),
    .ring_in_valid      (ring_in_valid),
    .ring_in_header     (ring_in_header),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (model_ring_valid),
    .ring_out_header    (model_ring_header),
    .ring_out_data      (model_ring_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (),
    .probe_nco          (model_nco),
    .probe_freq         (model_freq),
    .probe_phase_a      (model_phase_a),
    .probe_phase_b      (model_phase_b),
    .probe_hold         (model_hold),
    .probe_window_a     (model_window_a),
    .probe_window_b     (model_window_b),
    .probe_switch_start (model_switch_start),
    .probe_context_load (model_context_load),
    .probe_coefficient  (model_coefficient)
  );

  // Twins see the model's stimulus with one ADC pair changed.
  logic [10:0] twin_freq [2];
  logic [16:0] twin_phase_a [2];
  logic [16:0] twin_phase_b [2];
  logic [13:0] twin_window_a [2];

  for (genvar k = 0; k < 2; k++) begin : twin
    rfe_model #(.EQ_TAPS(EQ_TAPS)) model (
      .clk_core           (clk_twin),
      .clk_ring           (clk_ring),
      .rst_core_n         (rst_core_n),
      .rst_ring_n         (rst_ring_n),
      .afe_adc_a          (twin_adc_a[k]),
      .afe_adc_b          (afe_adc_b),
      .afe_gain_a         (),
      .afe_gain_b         (),
      .afe_offset_a       (),
      .afe_offset_b       (),
      .det_data           (),
      .det_valid          (),
      .fmt_servo_gate     (fmt_servo_gate),
      .fmt_read_gate      (fmt_read_gate),
      .fmt_band           (fmt_band),
      .fmt_pes            (),
      .fmt_track_id       (),
      .fmt_servo_valid    (),
      .fmt_sam_found      (),
      .ring_in_valid      (ring_in_valid),
      .ring_in_header     (ring_in_header),
      .ring_in_data       (ring_in_data),
      .ring_out_valid     (),
      .ring_out_header    (),
      .ring_out_data      (),
      .scan_en            (scan_en),
      .scan_in            (scan_in),
      .scan_out           (),
      .probe_nco          (),
      .probe_freq         (twin_freq[k]),
      .probe_phase_a      (twin_phase_a[k]),
      .probe_phase_b      (twin_phase_b[k]),
      .probe_hold         (),
      .probe_window_a     (twin_window_a[k]),
      .probe_window_b     (),
      .probe_switch_start (),
      .probe_context_load (),
      .probe_coefficient  ()
    );
  end

  logic        neighbour_out_valid;
  logic        neighbour_out_header;
  logic [31:0] neighbour_out_data;

  rfe_model #(.EQ_TAPS(EQ_TAPS)) neighbour (
    .clk_core           (clk_neighbour),
    .clk_ring           (clk_ring),
    .rst_core_n         (neighbour_rst_core_n),
    .rst_ring_n         (neighbour_rst_ring_n),
    .afe_adc_a          (14'b0),
    .afe_adc_b          (14'b0),
    .afe_gain_a         (),
    .afe_gain_b         (),
    .afe_offset_a       (),
    .afe_offset_b       (),
    .det_data           (),
    .det_valid          (),
    .fmt_servo_gate     (1'b0),
    .fmt_read_gate      (1'b0),
    .fmt_band           (7'b0),
    .fmt_pes            (),
    .fmt_track_id       (),
    .fmt_servo_valid    (),
    .fmt_sam_found      (),
    .ring_in_valid      (neighbour_in_valid),
    .ring_in_header     (neighbour_in_header),
    .ring_in_data       (neighbour_in_data),
    .ring_out_valid     (neighbour_out_valid),
    .ring_out_header    (neighbour_out_header),
    .ring_out_data      (neighbour_out_data),
    .scan_en            (1'b0),
    .scan_in            (16'b0),
    .scan_out           (),
    .probe_nco          (),
    .probe_freq         (),
    .probe_phase_a      (),
    .probe_phase_b      (),
    .probe_hold         (),
    .probe_window_a     (),
    .probe_window_b     (),
    .probe_switch_start (),
    .probe_context_load (),
    .probe_coefficient  ()
  );

  // ===========================================================================
  // Ring master and topology
  // ===========================================================================
  rfe_tb_ring ring (
    .clk_ring      (clk_ring),
    .send_valid    (master_valid),
    .send_header   (master_header),
    .send_data     (master_data),
    .return_valid  (return_valid),
    .return_header (return_header),
    .return_data   (return_data)
  );

  // neighbour place in the ring (0 none, 1 before, 2 after)
  int topology;
  int dut_hop;

  always_comb begin
    ring_in_valid = master_valid;
    ring_in_header = master_header;
    ring_in_data = master_data;
    neighbour_in_valid = 0;
    neighbour_in_header = 0;
    neighbour_in_data = 0;
    return_valid = dut_ring_valid;
    return_header = dut_ring_header;
    return_data = dut_ring_data;
    if (topology == 1) begin
      neighbour_in_valid = master_valid;
      neighbour_in_header = master_header;
      neighbour_in_data = master_data;
      ring_in_valid = neighbour_out_valid;
      ring_in_header = neighbour_out_header;
      ring_in_data = neighbour_out_data;
    end else if (topology == 2) begin
      neighbour_in_valid = dut_ring_valid;
      neighbour_in_header = dut_ring_header;
      neighbour_in_data = dut_ring_data;
      return_valid = neighbour_out_valid;
      return_header = neighbour_out_header;
      return_data = neighbour_out_data;
    end
  end

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================
  string  test_name;
  int     errors;
  int     checks;
  int     mismatches;
  longint core_compared;
  longint ring_compared;
  bit     compare_core;
  bit     compare_ring;
  longint core_edge;
  int     high_count;
  int     low_count;
  bit     reset_acted;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 25) $display("BENCH ERROR at core edge %0d: %s", core_edge, text);
    end
  endfunction

  function automatic void compare_port(string port, string domain, longint cycle,
                                       logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      mismatches++;
      if (mismatches <= 12)
        $display("MISMATCH %s in %s cycle %0d: expected %h, dut %h", port, domain, cycle, expected, actual);
    end
  endfunction

  // ===========================================================================
  // Core-side drive and reset tracking
  // ===========================================================================
  rfe_tb_channel channel;
  bit            perturb [2];
  logic [13:0]   perturb_pair;
  longint        pair_cycle [4096];
  bit            follow_frequency;

  // With follow_frequency set the channel's sample rate tracks the model's F,
  // so the symbol phase seen by the interpolator stays put.
  always @(negedge clk_core) begin
    logic [13:0] pair_a;
    logic [13:0] pair_b;
    if (follow_frequency) channel.step = 1.0 / (1.0 + real'(model_freq) / 65536.0);
    pair_cycle[(channel.sample_index / 2) % 4096] = core_edge;
    channel.next_pair(pair_a, pair_b);
    afe_adc_a = pair_a;
    afe_adc_b = pair_b;
    for (int k = 0; k < 2; k++) begin
      twin_adc_a[k] = perturb[k] ? perturb_pair : pair_a;
      perturb[k] = 0;
    end
  end

  // ===========================================================================
  // Cycle-by-cycle comparison against the model
  // ===========================================================================
  always @(negedge clk_core) begin
    if (compare_core) begin
      core_compared++;
      compare_port("afe_gain_a", "clk_core", core_edge, 64'(dut_gain_a), 64'(model_gain_a));
      compare_port("afe_gain_b", "clk_core", core_edge, 64'(dut_gain_b), 64'(model_gain_b));
      compare_port("afe_offset_a", "clk_core", core_edge, 64'(dut_offset_a), 64'(model_offset_a));
      compare_port("afe_offset_b", "clk_core", core_edge, 64'(dut_offset_b), 64'(model_offset_b));
      compare_port("det_data", "clk_core", core_edge, 64'(dut_det_data), 64'(model_det_data));
      compare_port("det_valid", "clk_core", core_edge, 64'(dut_det_valid), 64'(model_det_valid));
      compare_port("fmt_pes", "clk_core", core_edge, 64'(dut_pes), 64'(model_pes));
      compare_port("fmt_track_id", "clk_core", core_edge, 64'(dut_track_id), 64'(model_track_id));
      compare_port("fmt_servo_valid", "clk_core", core_edge, 64'(dut_servo_valid), 64'(model_servo_valid));
      compare_port("fmt_sam_found", "clk_core", core_edge, 64'(dut_sam_found), 64'(model_sam_found));
    end
  end

  longint ring_cycle;
  always @(negedge clk_ring) begin
    ring_cycle++;
    if (compare_ring) begin
      ring_compared++;
      compare_port("ring_out_valid", "clk_ring", ring_cycle, 64'(dut_ring_valid), 64'(model_ring_valid));
      compare_port("ring_out_header", "clk_ring", ring_cycle, 64'(dut_ring_header), 64'(model_ring_header));
      compare_port("ring_out_data", "clk_ring", ring_cycle, 64'(dut_ring_data), 64'(model_ring_data));
    end
  end

  // ===========================================================================
  // Port rules checked on the design alone
  // ===========================================================================
  longint last_invalid;
  int     shortest_hold_interval;
  int     hold_intervals;
  bit     previous_invalid;
  int     sam_strobes;
  int     servo_strobes;
  int     sam_after_hold;
  int     servo_after_hold;
  longint valid_cycles;
  longint counted_cycles;
  bit     count_throughput;

  always @(negedge clk_core) begin
    bit in_reset;
    bit running;
    in_reset = low_count >= 3 || (reset_acted && high_count >= 1 && high_count <= 2);
    running = high_count >= 4;
    if (compare_core && in_reset) begin
      check(dut_gain_a === 0 && dut_gain_b === 0 && dut_offset_a === 0 && dut_offset_b === 0 &&
            dut_det_data === 0 && dut_det_valid === 0 && dut_pes === 0 && dut_track_id === 0 &&
            dut_servo_valid === 0 && dut_sam_found === 0, "core outputs not zero in core reset");
    end
    if (compare_core && running) begin
      if (dut_det_valid === 1'b0) begin
        check(dut_sam_found !== 1'b1 && dut_servo_valid !== 1'b1, "strobe in the cycle after a hold");
        if (last_invalid >= 0) begin
          hold_intervals++;
          if (core_edge - last_invalid < shortest_hold_interval)
            shortest_hold_interval = int'(core_edge - last_invalid);
          check(core_edge - last_invalid >= 50, $sformatf("holds %0d cycles apart", core_edge - last_invalid));
        end
        last_invalid = core_edge;
      end
      if (dut_sam_found === 1'b1) begin
        sam_strobes++;
        if (previous_invalid) sam_after_hold++;
      end
      if (dut_servo_valid === 1'b1) begin
        servo_strobes++;
        if (previous_invalid) servo_after_hold++;
      end
      if (count_throughput) begin
        counted_cycles++;
        if (dut_det_valid === 1'b1) valid_cycles++;
      end
    end else begin
      last_invalid = -1;
    end
    previous_invalid = running && dut_det_valid === 1'b0;
  end

  // ===========================================================================
  // Context-load latency and loaded-entry tracking
  // ===========================================================================
  logic   sampled_gate;
  logic [7:0] sampled_entry [2];
  longint gate_edge;
  bit     gate_pending;
  bit     measure_context;
  int     context_latency_worst;
  int     context_loads_measured;
  logic [7:0] switch_entry;
  int     loads_seen;

  always @(negedge clk_core) begin
    if (model_switch_start === 1'b1) switch_entry = sampled_entry[1];
    if (model_context_load === 1'b1) begin
      loads_seen++;
      if (gate_pending) begin
        context_loads_measured++;
        if (core_edge - gate_edge > context_latency_worst) context_latency_worst = int'(core_edge - gate_edge);
        gate_pending = 0;
      end
    end
  end

  // ===========================================================================
  // Macro accesses in the model: capture to issue or drop
  // ===========================================================================
  bit     measure_wait;
  bit     capture_open;
  bit     capture_blocked;
  longint capture_edge;
  int     wait_count;
  int     wait_worst;
  int     wait_blocked;
  int     accesses_issued;
  int     last_drop_wait;
  bit     last_drop_blocked;

  always @(negedge clk_core) begin
    int edges;
    if (capture_open && model.captured !== 1'b1) begin
      capture_open = 0;
      edges = int'(core_edge - capture_edge);
      if (model.macro_access === 1'b1) begin
        accesses_issued++;
        if (measure_wait) begin
          wait_count++;
          if (edges > wait_worst) wait_worst = edges;
          if (capture_blocked) wait_blocked++;
          check(edges <= 10, $sformatf("macro access captured at core edge %0d issued %0d edges later, %0s",
                                       capture_edge, edges, "expected 10 at most"));
        end
      end else begin
        last_drop_wait = edges;
        last_drop_blocked = capture_blocked;
      end
    end
    if (!capture_open && model.captured === 1'b1 && model.captured_address < EQ_CTRL) begin
      capture_open = 1;
      capture_blocked = 0;
      capture_edge = core_edge;
    end
    if (capture_open && model.switch_step != 0) capture_blocked = 1;
    if (capture_open && measure_wait && core_edge - capture_edge == 11)
      check(0, $sformatf("macro access captured at core edge %0d not issued within 10 edges", capture_edge));
  end

  // ===========================================================================
  // Load edge of each gate change
  // ===========================================================================
  // The model's load strobe gives the edge at which every tap and loop
  // register loads. The design's gain and offset ports load GA[15:8] and
  // OA[15:8] one edge after that, so with contexts whose codes differ they
  // show the design's own load edge.
  bit         bound_check;
  bit         bound_open;
  bit         bound_loaded;
  longint     bound_edge;
  logic       bound_kind;
  int         bound_edges;
  int         bound_conflicts;
  logic [7:0] bound_gain [2][2];
  logic [7:0] bound_offset [2][2];

  always @(negedge clk_core) begin
    bit new_codes;
    bit old_codes;
    if (bound_open) begin
      new_codes = dut_gain_a === bound_gain[bound_kind][0] && dut_gain_b === bound_gain[bound_kind][1] &&
                  dut_offset_a === bound_offset[bound_kind][0] && dut_offset_b === bound_offset[bound_kind][1];
      old_codes = dut_gain_a !== bound_gain[bound_kind][0] && dut_gain_b !== bound_gain[bound_kind][1] &&
                  dut_offset_a !== bound_offset[bound_kind][0] && dut_offset_b !== bound_offset[bound_kind][1];
      if (model_context_load === 1'b1 && !bound_loaded) begin
        bound_loaded = 1;
        check(core_edge - bound_edge == 6,
              $sformatf("gate change registered at core edge %0d: context loaded %0d edges later, expected 6",
                        bound_edge, core_edge - bound_edge));
      end
      if (core_edge == bound_edge + 1 && model_switch_start === 1'b1 && capture_open && capture_edge <= bound_edge)
        bound_conflicts++;
      if (core_edge == bound_edge + 6)
        check(old_codes, $sformatf("gate change registered at core edge %0d: gain and offset ports %h %h %h %h %0s",
                                   bound_edge, dut_gain_a, dut_gain_b, dut_offset_a, dut_offset_b,
                                   "show the new context before the seventh edge"));
      if (core_edge == bound_edge + 7) begin
        check(bound_loaded, $sformatf("gate change registered at core edge %0d: no context load by edge 6",
                                      bound_edge));
        check(new_codes, $sformatf("gate change registered at core edge %0d: gain and offset ports %h %h %h %h, %0s %h %h %h %h",
                                   bound_edge, dut_gain_a, dut_gain_b, dut_offset_a, dut_offset_b,
                                   "expected the new context's codes at the seventh edge,",
                                   bound_gain[bound_kind][0], bound_gain[bound_kind][1],
                                   bound_offset[bound_kind][0], bound_offset[bound_kind][1]));
        bound_edges++;
        bound_open = 0;
      end
    end
  end

  // ===========================================================================
  // Helpers: context words
  // ===========================================================================
  logic [63:0] shadow [MACROS][256];

  function automatic logic [15:0] word_address(int macro, int entry, int half);
    logic [15:0] base;
    if (macro < TAP_MACROS) base = 16'(macro * 'h200);
    else base = 16'h1000 + 16'((macro - TAP_MACROS) * 'h200);
    return base + 16'(2 * entry + half);
  endfunction

  function automatic logic [63:0] reader_word(int phase, int delay, int gain, int offset, int target, int frequency);
    logic [63:0] word;
    word = 0;
    word[16:0] = 17'(phase);
    word[26:17] = 10'(delay);
    word[34:27] = 8'(gain);
    word[42:35] = 8'(offset);
    word[49:43] = 7'(target);
    word[60:50] = 11'(frequency);
    return word;
  endfunction

  function automatic logic [63:0] servo_word(int weight_a, int weight_b, int gain_n, int gain_q, int pes_offset,
                                             logic [15:0] pattern);
    return {pattern, 16'(pes_offset), 8'(gain_q), 8'(gain_n), 8'(weight_b), 8'(weight_a)};
  endfunction

  // Tap macro n holds taps 3n to 3n+2 of reader a in slots 0 to 2 and of
  // reader b in slots 3 to 5. Taps are numbered i for reader a and
  // EQ_TAPS + i for reader b; -1 marks an unused slot.
  function automatic int slot_tap(int macro, int slot);
    int tap;
    tap = 3 * macro + slot % 3;
    if (tap >= EQ_TAPS) return -1;
    return slot < 3 ? tap : EQ_TAPS + tap;
  endfunction

  function automatic int tap_macro(int index);
    return (index % EQ_TAPS) / 3;
  endfunction

  function automatic void pack_taps(input int coefficient [TAPS], inout context_t words);
    for (int macro = 0; macro < TAP_MACROS; macro++) begin
      words[macro] = 0;
      for (int slot = 0; slot < 6; slot++)
        if (slot_tap(macro, slot) >= 0) words[macro][10 * slot +: 10] = 10'(coefficient[slot_tap(macro, slot)]);
    end
  endfunction

  // write-back words from accumulators
  function automatic void taps_from_accumulators(input logic [TAPS*16-1:0] accumulators,
                                                 output logic [63:0] words [TAP_MACROS]);
    for (int macro = 0; macro < TAP_MACROS; macro++) begin
      words[macro] = 0;
      for (int slot = 0; slot < 6; slot++)
        if (slot_tap(macro, slot) >= 0)
          words[macro][10 * slot +: 10] = accumulators[16 * slot_tap(macro, slot) + 6 +: 10];
    end
  endfunction

  function automatic int tap_accumulator(int index);
    return int'($signed(model_coefficient[16 * index +: 16]));
  endfunction

  // ===========================================================================
  // Helpers: ring accesses to the design
  // ===========================================================================
  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [3:0] answer;
    ring.write(dut_hop, address, data, answer);
    check(answer === TAKEN, $sformatf("write to %h answered %b", address, answer));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    logic [3:0] answer;
    ring.read(dut_hop, address, data, answer);
    check(answer === (TAKEN | READY), $sformatf("read of %h answered %b", address, answer));
  endtask

  // The node takes a NODE read only when idle, so the last write has reached
  // the core when it is answered.
  task automatic ring_settle();
    logic [31:0] unused;
    register_read(NODE, unused);
  endtask

  task automatic word_write(int macro, int entry, logic [63:0] word);
    register_write(word_address(macro, entry, 0), word[31:0]);
    register_write(word_address(macro, entry, 1), word[63:32]);
    shadow[macro][entry] = word;
    ring_settle();
  endtask

  task automatic word_read(int macro, int entry, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    register_read(word_address(macro, entry, 0), low);
    register_read(word_address(macro, entry, 1), high);
    word = {high, low};
  endtask

  // whole entry at full ring rate
  task automatic context_write(int entry, context_t words);
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    for (int macro = 0; macro < MACROS; macro++) begin
      addresses.push_back(word_address(macro, entry, 0));
      data.push_back(words[macro][31:0]);
      addresses.push_back(word_address(macro, entry, 1));
      data.push_back(words[macro][63:32]);
      shadow[macro][entry] = words[macro];
    end
    ring.stream(dut_hop, addresses, data);
    ring_settle();
  endtask

  task automatic context_check(int entry, context_t words, string what);
    logic [63:0] word;
    for (int macro = 0; macro < MACROS; macro++) begin
      word_read(macro, entry, word);
      check(word === words[macro], $sformatf("%s: entry %0d macro %0d reads %h, expected %h",
                                             what, entry, macro, word, words[macro]));
    end
  endtask

  task automatic taps_check(int entry, logic [63:0] words [TAP_MACROS], string what);
    logic [63:0] word;
    for (int macro = 0; macro < TAP_MACROS; macro++) begin
      word_read(macro, entry, word);
      check(word === words[macro], $sformatf("%s: entry %0d tap word %0d reads %h, expected %h",
                                             what, entry, macro, word, words[macro]));
    end
  endtask

  // ===========================================================================
  // Helpers: core side
  // ===========================================================================
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic gates(bit servo, bit read, int band);
    @(negedge clk_core);
    fmt_servo_gate = servo;
    fmt_read_gate = read;
    fmt_band = 7'(band);
  endtask

  task automatic wait_load(string what);
    for (int i = 0; i < 80; i++) begin
      @(negedge clk_core);
      if (model_context_load === 1'b1) return;
    end
    check(0, $sformatf("no context load: %s", what));
  endtask

  // gate change and its context switch
  task automatic switch_to(bit servo, bit read, int band);
    gates(servo, read, band);
    wait_load($sformatf("gate %0d band %0d", servo, band));
    core_wait(5);
  endtask

  task automatic reload(bit read, int band);
    switch_to(1, 0, band);
    switch_to(0, read, band);
  endtask

  task automatic enable();
    register_write(CTRL, 1);
    wait_load("enable");
    core_wait(5);
  endtask

  task automatic core_reset(realtime length);
    @(negedge clk_core);
    rst_core_n = 0;
    #(length);
    rst_core_n = 1;
  endtask

  task automatic ring_reset(realtime length);
    @(negedge clk_ring);
    rst_ring_n = 0;
    #(length);
    rst_ring_n = 1;
  endtask

  // end of the core-reset flag
  task automatic core_ready();
    logic [31:0] node;
    for (int i = 0; i < 40; i++) begin
      register_read(NODE, node);
      if (node[1] === 1'b0) return;
    end
    check(0, "core-reset flag stays set");
  endtask

  function automatic int gray(int value);
    return value ^ (value >> 1);
  endfunction

  // ===========================================================================
  // Helpers: servo-gate patterns
  // ===========================================================================
  bit gate_toggling;
  bit toggler_running;

  // Levels of exactly one switch length keep the controller switching back
  // to back.
  task automatic toggle_servo_gate(int band);
    toggler_running = 1;
    while (gate_toggling) begin
      gates(!fmt_servo_gate, 0, band);
      core_wait(8);
    end
    toggler_running = 0;
  endtask

  // ring edge times, to tell which word the node samples next
  realtime ring_rise_time;
  realtime ring_fall_time;

  always @(posedge clk_ring) ring_rise_time = $realtime;
  always @(negedge clk_ring) ring_fall_time = $realtime;

  function automatic bit crosses(logic [1:0] command, logic [15:0] address);
    bit macro;
    macro = int'(address) < TAP_MACROS * 'h200 || (address >= 16'h1000 && address < 16'h1600);
    return (address >= EQ_CTRL && address <= STATUS) || (macro && (command == COMMAND_READ || address[0]));
  endfunction

  // core rising edges in the interval (first, last]
  function automatic int core_edges_between(realtime first, realtime last);
    return int'($floor((last / core_half - 1.0) / 2.0)) - int'($floor((first / core_half - 1.0) / 2.0));
  endfunction

  // Core edges until the model captures the next request, or -1, and the
  // time at which its req rises. Called at a core negedge, it looks ahead
  // to the word that the node samples next. The capture is the third core
  // edge after req rises.
  realtime request_rise;

  function automatic int edges_to_capture();
    logic [1:0]  command;
    logic [15:0] address;
    if (model.captured === 1'b1 || model.macro_access === 1'b1 || model.acknowledge === 1'b1) return -1;
    request_rise = ring_rise_time;
    if (model.request_sync_2 === 1'b1) return 1;
    if (model.request_sync_1 === 1'b1) return 2;
    if (model.request === 1'b1) return 3;
    command = ring_in_data[31:30];
    address = ring_in_data[15:0];
    if (model.ring_state == model.RING_WRITE_DATA && crosses(COMMAND_WRITE, model.request_address))
      request_rise = ring_rise_time + 2.0 * RING_HALF;
    else if (model.ring_state == model.RING_IDLE && ring_fall_time > ring_rise_time && ring_in_valid === 1'b1 &&
             ring_in_header === 1'b1 && ring_in_data[29:24] === 6'd0 && crosses(command, address))
      request_rise = ring_rise_time + (command == COMMAND_WRITE ? 4.0 : 2.0) * RING_HALF;
    else
      return -1;
    return core_edges_between($realtime, request_rise) + 3;
  endfunction

  // The same levels, started so that the first change is registered lead
  // edges before the edge that captures the next request, which then waits
  // 10 - lead edges for the switch. A negative lead aims the end of that
  // wait at the edge that drops a req held for one ring cycle, the third
  // core edge after it falls. Without a request the levels start after 60
  // cycles.
  longint toggle_edge;

  task automatic toggle_before_capture(int band, int lead);
    int ahead;
    int aim;
    toggler_running = 1;
    for (int i = 0; i < 60; i++) begin
      ahead = edges_to_capture();
      aim = lead;
      if (lead < 0) aim = 10 - core_edges_between(request_rise, request_rise + 2.0 * RING_HALF);
      if (ahead == aim + 1) break;
      @(negedge clk_core);
    end
    toggle_edge = core_edge + 1;
    while (gate_toggling) begin
      fmt_servo_gate = !fmt_servo_gate;
      fmt_read_gate = 0;
      fmt_band = 7'(band);
      core_wait(9);
    end
    toggler_running = 0;
  endtask

  // Levels of 10 cycles, stretched to at most 16 so that the gate change is
  // registered at the edge that captures a ring request when one is close.
  int level_histogram [10:16];

  task automatic toggle_at_bound(int band, int changes);
    for (int n = 0; n < changes; n++) begin
      int level;
      int ahead;
      level = 0;
      forever begin
        @(negedge clk_core);
        level++;
        if (level >= 10) begin
          ahead = edges_to_capture();
          if (ahead == 1 || ahead < 0 || level + ahead - 1 > 16) break;
        end
      end
      level_histogram[level]++;
      fmt_servo_gate = !fmt_servo_gate;
      fmt_read_gate = !fmt_servo_gate;
      fmt_band = 7'(band);
    end
  endtask

  // ===========================================================================
  // Servo field: preamble, mark, Manchester track ID, bursts A to D
  // ===========================================================================

  // Each burst keeps one amplitude for its 16 samples, so a burst window that
  // is one sample off changes the sums whenever neighbouring bursts differ.
  task automatic push_servo_field(int amplitude, int preamble, int track,
                                  int burst_a [4], int burst_b [4], int tail);
    int code;
    code = gray(track);
    for (int i = 0; i < preamble; i++)
      channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
    for (int i = 15; i >= 0; i--)
      channel.push_field(SAM_PATTERN[i] ? amplitude : -amplitude, SAM_PATTERN[i] ? amplitude : -amplitude);
    for (int i = 15; i >= 0; i--) begin
      int first;
      first = code[i] ? amplitude : -amplitude;
      channel.push_field(first, first);
      channel.push_field(-first, -first);
    end
    for (int burst = 0; burst < 4; burst++)
      for (int i = 0; i < 16; i++)
        channel.push_field(i % 2 ? -burst_a[burst] : burst_a[burst], i % 2 ? -burst_b[burst] : burst_b[burst]);
    channel.push_field(tail, tail);
    for (int i = 0; i < 8; i++) channel.push_field(0, 0);
  endtask

  // magnitude of field sample i after the track ID, -1 being its last sample
  function automatic int burst_sample(int index, int burst [4], int amplitude, int tail);
    if (index == -1) return amplitude;
    if (index >= 0 && index < 64) return burst[index / 16];
    if (index == 64) return tail < 0 ? -tail : tail;
    return 0;
  endfunction

  // PES of a field read with every burst window moved by shift samples
  function automatic int expected_pes(int burst_a [4], int burst_b [4], int amplitude, int tail, int shift,
                                      int weight_a, int weight_b, int gain_n, int gain_q, int pes_offset);
    int sum_a [4];
    int sum_b [4];
    int n;
    int q;
    longint pes;
    for (int burst = 0; burst < 4; burst++) begin
      sum_a[burst] = 0;
      sum_b[burst] = 0;
      for (int i = 16 * burst + shift; i < 16 * burst + 16 + shift; i++) begin
        sum_a[burst] += burst_sample(i, burst_a, amplitude, tail);
        sum_b[burst] += burst_sample(i, burst_b, amplitude, tail);
      end
    end
    n = (weight_a * (sum_a[0] - sum_a[1]) + weight_b * (sum_b[0] - sum_b[1])) >>> 6;
    q = (weight_a * (sum_a[2] - sum_a[3]) + weight_b * (sum_b[2] - sum_b[3])) >>> 6;
    pes = ((gain_n * n) >>> 4) + ((gain_q * q) >>> 4) + pes_offset;
    if (pes > 32767) pes = 32767;
    if (pes < -32768) pes = -32768;
    return int'(pes);
  endfunction

  // ===========================================================================
  // Common set-up
  // ===========================================================================
  function automatic void main_taps(output int coefficient [TAPS], input int value_a, input int value_b);
    for (int i = 0; i < TAPS; i++) coefficient[i] = 0;
    coefficient[0] = value_a;
    coefficient[EQ_TAPS] = value_b;
  endfunction

  // short partial-response target
  function automatic void channel_taps(output int coefficient [TAPS]);
    int shape [6] = '{-12, 40, 70, 30, -10, 4};
    for (int i = 0; i < TAPS; i++) coefficient[i] = 0;
    for (int i = 0; i < 6; i++) begin
      coefficient[i] = shape[i];
      coefficient[EQ_TAPS + i] = shape[i] * 3 / 4;
    end
  endfunction

  function automatic context_t make_context(int coefficient [TAPS], logic [63:0] reader_a, logic [63:0] reader_b,
                                            logic [63:0] servo);
    context_t words;
    pack_taps(coefficient, words);
    words[READER_A] = reader_a;
    words[READER_B] = reader_b;
    words[SERVO] = servo;
    return words;
  endfunction

  task automatic power_up(realtime length);
    #(length);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    core_wait(4);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  // From the edge that loads the changed pair into window rank W0 to the
  // first phase or frequency update that differs between model and twin.
  // The reader phase must make I1 read the pair from W0 with a nonzero
  // coefficient (sample offset 3, table row 2 or more), which the check
  // below confirms, so the count starts at the rank that I1 reads.
  task automatic trial_latency(int k, output int latency, output int holds);
    longint window_edge;
    int     theta;
    window_edge = -1;
    latency = -1;
    holds = 0;
    for (int i = 0; i < 120; i++) begin
      @(negedge clk_core);
      if (window_edge < 0 && twin_window_a[k] !== model_window_a) begin
        window_edge = core_edge;
        theta = int'(model_nco) + int'($signed(model_phase_a));
        check((theta >>> 15) == 3 && ((theta & 32'h7FFF) >> 10) >= 2,
              $sformatf("latency trial %0d: theta %0d does not use the new pair at once", k, theta));
      end
      if (window_edge >= 0) begin
        if (model_hold === 1'b1) holds++;
        if (twin_phase_a[k] !== model_phase_a || twin_phase_b[k] !== model_phase_b || twin_freq[k] !== model_freq) begin
          latency = int'(core_edge - window_edge);
          return;
        end
      end
    end
  endtask

  task automatic test_workload();
    context_t calibration;
    context_t data_context [3];
    context_t servo_context [3];
    int       bands [3] = '{3, 9, 77};
    int       coefficient [TAPS];
    int       servo_taps [TAPS];
    int       latency [2];
    int       holds [2];
    int       burst_a [4] = '{30, 20, 26, 22};
    int       burst_b [4] = '{24, 28, 20, 27};
    logic [31:0] word;
    logic [63:0] wide;
    longint   start_cycles;

    // latency calibration entry
    main_taps(coefficient, 511, 0);
    calibration = make_context(coefficient, reader_word(65535, 0, 64, 0, 40, 256),
                               reader_word(65535, 0, 64, 0, 40, 0), servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
    context_write(0, calibration);

    channel_taps(coefficient);
    for (int w = 0; w < 3; w++) begin
      data_context[w] = make_context(coefficient, reader_word(1000 * w, 0, 90 + w, -3, 36, 1310),
                                     reader_word(-700 * w, 40, 80 + w, 2, 36, 0),
                                     servo_word(20, 12, 40, -24, 100 * w, SAM_PATTERN));
      main_taps(servo_taps, 64, 64);
      servo_context[w] = make_context(servo_taps, reader_word(0, 0, 70, 0, 30, 1250),
                                      reader_word(0, 40, 70, 0, 30, 0),
                                      servo_word(20, 12, 40, -24, 100 * w, SAM_PATTERN));
      context_write(bands[w], data_context[w]);
      context_write(128 + bands[w], servo_context[w]);
    end

    // Quiet input keeps both loops still until the changed pair arrives.
    register_write(EQ_CTRL, 32'h00400100);
    register_write(LOOP_CTRL, 32'h000011F0);
    gates(0, 1, 0);
    enable();

    // first trial, no hold
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk_core);
      if (model_nco >= 36000 && model_nco <= 52000 && model_hold === 1'b0) break;
    end
    @(posedge clk_core);
    perturb_pair = {7'd0, 7'd63};
    perturb[0] = 1;
    trial_latency(0, latency[0], holds[0]);

    // second trial, hold inside
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk_core);
      if (model_nco >= 65536 - 256 * 16 && model_nco < 65536 - 256 * 15) break;
    end
    @(posedge clk_core);
    perturb[1] = 1;
    trial_latency(1, latency[1], holds[1]);
    @(negedge clk_core);
    twin_run = 0;
    $display("latency trial 0: %0d cycles, %0d holds inside", latency[0], holds[0]);
    $display("latency trial 1: %0d cycles, %0d holds inside", latency[1], holds[1]);
    check(latency[0] > 0 && latency[1] > 0, "a changed pair caused no phase update");
    check(holds[1] > 0, "no hold inside the second latency trial");

    // sustained traffic
    register_write(EQ_CTRL, 32'h00201002);
    register_write(LOOP_CTRL, 32'h000011C8);
    channel.step = 1.0 - 1250.0 / 65536.0;
    channel.offset[0] = 40.0;
    channel.offset[1] = 0.0;
    channel.wander = 0.15;
    channel.wander_period = 900.0;
    channel.amplitude = 24.0;
    channel.noise = 2.0;
    channel.transition = 0.3;
    channel.random_data = 1;
    ring.background = 1;
    measure_context = 1;
    count_throughput = 1;
    start_cycles = core_edge;

    for (int wedge = 0; wedge < 6; wedge++) begin
      int band;
      band = bands[wedge % 3];

      // servo wedge and write-back
      switch_to(1, 0, band);
      push_servo_field(28, 20, 1000 + wedge, burst_a, burst_b, 24);
      core_wait(200);

      // data wedge with ring traffic
      switch_to(0, 1, band);
      core_wait(60);
      register_read(STATUS, word);
      check(word[7:0] === 8'(band) && word[8] === 1'b1 && word[9] === 1'b1,
            $sformatf("STATUS %h in data wedge of band %0d", word, band));
      wide = {32'(wedge), 32'h5A5A0000 | 32'(band)};
      word_write(SERVO, 100 + wedge, wide);
      word_read(SERVO, 100 + wedge, wide);
      check(wide === shadow[SERVO][100 + wedge], "context word written during traffic reads back");
      core_wait(200);
      gates(0, 0, band);
      core_wait(20);
    end
    count_throughput = 0;
    measure_context = 0;
    ring.background = 0;

    check(context_loads_measured >= 12, $sformatf("only %0d context loads measured", context_loads_measured));
    check(sam_strobes >= 1, "no servo mark found in the workload");
    // An unmeasured figure is left out so that it cannot pass.
    if (counted_cycles > 0)
      $display("FIGURE det_samples_per_cycle %0.4f", 2.0 * real'(valid_cycles) / real'(counted_cycles));
    if (latency[0] > 0 && latency[1] > 0 && holds[1] > 0)
      $display("FIGURE timing_loop_latency_cycles %0d", latency[0] > latency[1] ? latency[0] : latency[1]);
    if (context_loads_measured > 0)
      $display("FIGURE context_load_latency_cycles %0d", context_latency_worst);
    $display("throughput window %0d cycles from core edge %0d, %0d context loads measured",
             counted_cycles, start_cycles, context_loads_measured);
    $display("servo: %0d marks found, %0d results in 6 wedges", sam_strobes, servo_strobes);
  endtask

  // ===========================================================================
  // Test: impulse through every tap
  // ===========================================================================
  int     impulse_position [$];
  int     impulse_value [$];
  bit     record_output;
  longint output_origin;

  always @(negedge clk_core) begin
    if (record_output && dut_det_valid === 1'b1) begin
      for (int j = 0; j < 2; j++) begin
        logic [7:0] sample;
        sample = dut_det_data[8 * j +: 8];
        if (sample !== 8'd0) begin
          impulse_position.push_back(int'(2 * (core_edge - output_origin) + j));
          impulse_value.push_back(int'($signed(sample)));
        end
      end
    end
  end

  // impulse response in samples from the impulse
  task automatic send_impulse(int reader, int parity, int amplitude, int span,
                              output int positions [$], output int values [$]);
    longint index;
    int     pad;
    while (channel.field_left() > 0) @(negedge clk_core);
    pad = 6 + int'((channel.drawn() + 6 + parity) % 2);
    index = channel.drawn() + pad;
    for (int i = 0; i < pad; i++) channel.push_field(0, 0);
    channel.push_field(reader == 0 ? amplitude : 0, reader == 1 ? amplitude : 0);
    for (int i = 0; i < 12; i++) channel.push_field(0, 0);
    while (channel.sample_index <= index + 1) @(negedge clk_core);
    core_wait(1);
    output_origin = pair_cycle[(index / 2) % 4096];
    impulse_position.delete();
    impulse_value.delete();
    record_output = 1;
    core_wait(span);
    record_output = 0;
    positions.delete();
    values.delete();
    foreach (impulse_position[i]) begin
      positions.push_back(impulse_position[i] - int'(index % 2));
      values.push_back(impulse_value[i]);
    end
  endtask

  task automatic quiet_channel();
    channel.step = 1.0;
    channel.offset[0] = 0.0;
    channel.offset[1] = 0.0;
    channel.wander = 0.0;
    channel.noise = 0.0;
    channel.random_data = 0;
    channel.random_samples = 0;
  endtask

  task automatic test_impulse();
    context_t words;
    int       coefficient [TAPS];
    int       base [2][2];
    int       positions [$];
    int       values [$];
    int       previous;
    int       amplitudes [2] = '{50, -60};

    quiet_channel();
    main_taps(coefficient, 0, 0);
    words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 0, 64, 0, 40, 0),
                         servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
    context_write(128, words);
    context_write(0, words);
    register_write(EQ_CTRL, 32'h00201000);
    register_write(LOOP_CTRL, 32'h000011FF);
    enable();

    previous = -1;
    for (int reader = 0; reader < 2; reader++) begin
      for (int tap = 0; tap < EQ_TAPS; tap++) begin
        int index;
        index = reader * EQ_TAPS + tap;
        if (previous >= 0) coefficient[previous] = 0;
        coefficient[index] = 64;
        pack_taps(coefficient, words);
        if (previous >= 0 && tap_macro(previous) != tap_macro(index))
          word_write(tap_macro(previous), 0, words[tap_macro(previous)]);
        word_write(tap_macro(index), 0, words[tap_macro(index)]);
        previous = index;
        reload(0, 0);

        // A pulse of -60 gives an equalizer input of -120, whose top Booth
        // digit is -2, so both signs of that digit meet every encoder.
        for (int parity = 0; parity < 2; parity++) begin
          foreach (amplitudes[k]) begin
            send_impulse(reader, parity, amplitudes[k], 40, positions, values);
            check(positions.size() == 1, $sformatf("reader %0d tap %0d parity %0d pulse %0d: %0d output samples",
                                                   reader, tap, parity, amplitudes[k], positions.size()));
            if (positions.size() == 1) begin
              check(values[0] == amplitudes[k], $sformatf("reader %0d tap %0d parity %0d pulse %0d: output %0d",
                                                          reader, tap, parity, amplitudes[k], values[0]));
              if (tap == 0 && k == 0) base[reader][parity] = positions[0];
              else check(positions[0] == base[reader][parity] + tap,
                         $sformatf("reader %0d tap %0d parity %0d: delay %0d, tap 0 gave %0d",
                                   reader, tap, parity, positions[0], base[reader][parity]));
            end
          end
        end
      end
    end
    check(base[0][0] == base[0][1] && base[0][0] == base[1][0] && base[1][0] == base[1][1],
          $sformatf("tap 0 delays differ: %0d %0d %0d %0d", base[0][0], base[0][1], base[1][0], base[1][1]));
    $display("impulse: tap 0 delay %0d samples, %0d taps per reader checked", base[0][0], EQ_TAPS);
  endtask

  // ===========================================================================
  // Test: interpolator phases
  // ===========================================================================
  function automatic int table_row(int mu, int i);
    int rows [32][4] = '{
      '{ 0, 64,  0,  0}, '{-1, 63,  2,  0}, '{-1, 62,  4, -1}, '{-2, 60,  6, -1},
      '{-2, 59,  8, -1}, '{-3, 58, 11, -2}, '{-3, 56, 13, -2}, '{-3, 54, 15, -2},
      '{-4, 53, 18, -3}, '{-4, 51, 20, -3}, '{-4, 49, 22, -3}, '{-4, 47, 24, -3},
      '{-4, 45, 27, -3}, '{-4, 43, 29, -4}, '{-4, 40, 31, -4}, '{-4, 38, 34, -4},
      '{-4, 36, 36, -4}, '{-4, 34, 38, -4}, '{-4, 31, 40, -4}, '{-4, 29, 43, -4},
      '{-3, 27, 45, -4}, '{-3, 24, 47, -4}, '{-3, 22, 49, -4}, '{-3, 20, 51, -4},
      '{-3, 18, 53, -4}, '{-2, 15, 54, -3}, '{-2, 13, 56, -3}, '{-2, 11, 58, -3},
      '{-1,  8, 59, -2}, '{-1,  6, 60, -2}, '{-1,  4, 62, -1}, '{ 0,  2, 63, -1}};
    return rows[mu][i];
  endfunction

  task automatic test_phase();
    context_t words;
    int       coefficient [TAPS];
    int       base [2];
    int       positions [$];
    int       values [$];

    quiet_channel();
    main_taps(coefficient, 128, 128);
    words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 0, 64, 0, 40, 0),
                         servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
    context_write(128, words);
    context_write(0, words);
    register_write(EQ_CTRL, 32'h00201000);
    register_write(LOOP_CTRL, 32'h000011FF);
    enable();

    for (int step = 0; step < 64; step++) begin
      int theta;
      int k;
      int mu;
      theta = step * 1024 + 512;
      k = theta >> 15;
      mu = (theta >> 10) & 31;
      if (step > 0) begin
        logic [15:0] addresses [$];
        logic [31:0] data [$];
        words[READER_A] = reader_word(theta, 0, 64, 0, 40, 0);
        words[READER_B] = reader_word(theta, 0, 64, 0, 40, 0);
        for (int macro = READER_A; macro <= READER_B; macro++) begin
          addresses.push_back(word_address(macro, 0, 0));
          data.push_back(words[macro][31:0]);
          addresses.push_back(word_address(macro, 0, 1));
          data.push_back(words[macro][63:32]);
          shadow[macro][0] = words[macro];
        end
        ring.stream(dut_hop, addresses, data);
        ring_settle();
        reload(0, 0);
      end
      for (int reader = 0; reader < 2; reader++) begin
        int expected [8];
        int found [8];
        send_impulse(reader, 0, 32, 40, positions, values);
        if (step == 0) begin
          check(positions.size() == 1 && values[0] == 64, $sformatf("reader %0d phase 0: %0d outputs",
                                                                  reader, positions.size()));
          base[reader] = positions.size() > 0 ? positions[0] : 0;
        end
        for (int i = 0; i < 8; i++) begin
          expected[i] = 0;
          found[i] = 0;
        end
        for (int i = 0; i < 4; i++) expected[5 - i - k] = table_row(mu, i);
        foreach (positions[i]) begin
          int slot;
          slot = positions[i] - base[reader] + 4;
          if (slot >= 0 && slot < 8) found[slot] = values[i];
          else check(0, $sformatf("reader %0d phase %0d: output %0d samples from the centre",
                                  reader, step, slot - 4));
        end
        for (int i = 0; i < 8; i++)
          check(found[i] == expected[i], $sformatf("reader %0d phase %0d: sample %0d is %0d, expected %0d",
                                                   reader, step, i - 4, found[i], expected[i]));
      end
    end
    $display("phase: 64 phases checked on both readers, centre delay %0d samples", base[0]);
  endtask

  // ===========================================================================
  // Test: hold at the frequency limit
  // ===========================================================================
  // Tries four sampling phases of the channel on a field of pairs of equal
  // symbols and keeps the one whose detector output dips least. Both gates
  // must be low, so that the loop leaves F alone, with clean taps in use.
  task automatic align_channel(int amplitude);
    real base [2];
    real best_shift;
    int  best;
    base[0] = channel.offset[0];
    base[1] = channel.offset[1];
    best = -1;
    best_shift = 0.0;
    for (int trial = 0; trial < 4; trial++) begin
      int smallest;
      channel.offset[0] = base[0] + 0.25 * trial;
      channel.offset[1] = base[1] + 0.25 * trial;
      for (int i = 0; i < 200; i++)
        channel.push_field((i / 2) % 2 ? -amplitude : amplitude, (i / 2) % 2 ? -amplitude : amplitude);
      core_wait(40);
      smallest = 1000;
      for (int i = 0; i < 56; i++) begin
        @(negedge clk_core);
        for (int j = 0; j < 2; j++) begin
          int value;
          value = int'($signed(dut_det_data[8 * j +: 8]));
          if (value < 0) value = -value;
          if (value < smallest) smallest = value;
        end
      end
      while (channel.field_left() > 0) @(negedge clk_core);
      core_wait(40);
      if (smallest > best) begin
        best = smallest;
        best_shift = 0.25 * trial;
      end
    end
    channel.offset[0] = base[0] + best_shift;
    channel.offset[1] = base[1] + best_shift;
    $display("hold: channel phase %0.2f kept, field dips to %0d of %0d", best_shift, best, 2 * amplitude);
    check(best >= amplitude / 2, "channel phase not aligned to the detector");
  endtask

  // next held edge from P and F
  function automatic longint next_held_edge();
    longint cycles;
    if (model_hold === 1'b1) return core_edge + 1;
    if (model_freq == 0) return core_edge + 1000000;
    cycles = (65536 - longint'(model_nco) + longint'(model_freq) - 1) / longint'(model_freq);
    return core_edge + cycles + 1;
  endfunction

  // servo wedge with strobe delays
  task automatic timed_wedge(longint push_edge, output longint mark_delay, output longint result_delay);
    int       burst_a [4] = '{30, 20, 26, 22};
    int       burst_b [4] = '{24, 28, 20, 27};
    longint   pushed;
    int       marks;
    int       results;
    marks = sam_strobes;
    results = servo_strobes;
    mark_delay = -1;
    result_delay = -1;
    while (core_edge < push_edge) @(negedge clk_core);
    pushed = core_edge;
    push_servo_field(28, 20, 321, burst_a, burst_b, 24);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk_core);
      if (dut_sam_found === 1'b1) mark_delay = core_edge - pushed;
      if (dut_servo_valid === 1'b1) result_delay = core_edge - pushed;
    end
    check(sam_strobes - marks == 1 && servo_strobes - results == 1,
          $sformatf("wedge pushed at edge %0d: %0d mark and %0d result strobes", pushed,
                    sam_strobes - marks, servo_strobes - results));
  endtask

  task automatic test_hold();
    context_t words;
    int       coefficient [TAPS];
    logic [31:0] word;
    longint   mark_delay;
    longint   result_delay;
    longint   unused_mark;
    longint   unused_result;

    channel_taps(coefficient);
    words = make_context(coefficient, reader_word(0, 0, 80, 0, 36, 2047), reader_word(0, 16, 80, 0, 36, 0),
                         servo_word(20, 12, 40, -24, 0, SAM_PATTERN));
    context_write(1, words);
    main_taps(coefficient, 64, 64);
    words = make_context(coefficient, reader_word(0, 0, 80, 0, 36, 1311), reader_word(0, 16, 80, 0, 36, 0),
                         servo_word(20, 12, 40, -24, 0, SAM_PATTERN));
    context_write(129, words);
    words[READER_A] = reader_word(0, 0, 80, 0, 36, 128);
    context_write(2, words);
    context_write(130, words);
    register_write(EQ_CTRL, 32'h00201002);
    register_write(LOOP_CTRL, 32'h000011C8);

    channel.step = 1.0 - 1310.0 / 65536.0;
    channel.offset[0] = 16.0;
    channel.offset[1] = 0.0;
    channel.amplitude = 24.0;
    channel.noise = 2.0;
    channel.random_data = 1;

    // F at its clamped limit
    gates(0, 0, 1);
    enable();
    register_read(STATUS, word);
    check(word[26:16] === 11'd1310, $sformatf("F loaded as %0d from 2047", word[26:16]));
    core_wait(5200);

    // holds in adapting traffic
    gates(0, 1, 1);
    register_write(LOOP_CTRL, 32'h00001108);
    core_wait(2500);
    gates(0, 0, 1);

    // Strobes timed onto hold cycles at a slow F. The slicer threshold above
    // every sample zeroes the decisions, so the timing error is zero and the
    // loop leaves F and the phases alone while the gate is high.
    register_write(LOOP_CTRL, 32'h000011FF);
    register_write(EQ_CTRL, 32'h00207F00);
    channel.random_data = 0;
    channel.noise = 0.0;
    channel.transition = 0.05;
    follow_frequency = 1;
    switch_to(1, 0, 2);
    switch_to(0, 0, 2);
    align_channel(28);
    switch_to(1, 0, 2);
    while (next_held_edge() < core_edge + 200) core_wait(1);
    timed_wedge(core_edge + 1, mark_delay, result_delay);
    switch_to(0, 0, 2);
    $display("hold: mark strobe %0d and result strobe %0d edges after the field", mark_delay, result_delay);
    for (int target = 0; target < 2; target++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        longint delay;
        longint held;
        delay = target == 0 ? mark_delay : result_delay;
        switch_to(1, 0, 2);
        held = next_held_edge();
        while (held - delay + offset < core_edge + 4) begin
          core_wait(1);
          held = next_held_edge();
        end
        timed_wedge(held - delay + offset, unused_mark, unused_result);
        switch_to(0, 0, 2);
      end
    end
    follow_frequency = 0;

    $display("hold: shortest interval %0d cycles over %0d intervals", shortest_hold_interval, hold_intervals);
    $display("hold: %0d mark strobes (%0d right after a hold), %0d result strobes (%0d right after a hold)",
             sam_strobes, sam_after_hold, servo_strobes, servo_after_hold);
    check(hold_intervals >= 100, "fewer than 100 hold intervals");
    check(shortest_hold_interval >= 50, "holds closer than 50 cycles");
    check(sam_after_hold > 0 && servo_after_hold > 0, "no strobe met a hold");
  endtask

  // ===========================================================================
  // Test: LMS limits and write-back
  // ===========================================================================
  logic [TAPS*16-1:0] previous_coefficient;
  logic [TAPS*16-1:0] captured_coefficient;

  always @(negedge clk_core) begin
    if (model_context_load === 1'b1) begin
      captured_coefficient = previous_coefficient;
    end
    previous_coefficient = model_coefficient;
  end

  task automatic test_lms();
    context_t    words;
    int          coefficient [TAPS];
    logic [63:0] expected [TAP_MACROS];
    int          limits [2] = '{32767, -32768};
    int          start [2] = '{500, -500};

    register_write(LOOP_CTRL, 32'h000011FF);
    channel.offset[0] = 0.0;
    channel.offset[1] = 0.0;

    for (int side = 0; side < 2; side++) begin
      main_taps(coefficient, start[side], 0);
      words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 0, 64, 0, 40, 0),
                           servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
      context_write(1 + side, words);
      context_write(129 + side, words);
    end
    register_write(EQ_CTRL, 32'h007F01FF);
    gates(0, 0, 1);
    enable();

    for (int side = 0; side < 2; side++) begin
      bit reached;
      bit wrapped;
      int value;
      int last;
      channel.random_samples = 1;
      channel.amplitude = 15.0;
      reload(0, 1 + side);
      core_wait(40);
      gates(0, 1, 1 + side);
      reached = 0;
      wrapped = 0;
      last = tap_accumulator(0);
      for (int i = 0; i < 16; i++) begin
        @(negedge clk_core);
        value = tap_accumulator(0);
        if (value == limits[side]) reached = 1;
        if ((side == 0 && value < last - 1024) || (side == 1 && value > last + 1024)) wrapped = 1;
        last = value;
      end
      check(reached, $sformatf("tap 0 never reached %0d", limits[side]));
      check(!wrapped, $sformatf("tap 0 wrapped near %0d", limits[side]));
      gates(0, 0, 1 + side);
      channel.random_samples = 0;
      core_wait(20);
      switch_to(1, 0, 1 + side);
      taps_from_accumulators(captured_coefficient, expected);
      check(expected[0][9:0] === (side == 0 ? 10'h1FF : 10'h200), "captured tap 0 not at its limit");
      taps_check(1 + side, expected, "write-back at the limit");
      switch_to(0, 0, 1 + side);
    end

    // data wedge with the read gate low
    channel_taps(coefficient);
    words = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 700), reader_word(0, 0, 64, 0, 40, 0),
                         servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
    context_write(3, words);
    context_write(131, words);
    channel.random_data = 1;
    channel.amplitude = 24.0;
    channel.step = 1.0 - 700.0 / 65536.0;
    reload(0, 3);
    begin
      logic [TAPS*16-1:0] loaded;
      bit changed;
      loaded = model_coefficient;
      changed = 0;
      for (int i = 0; i < 300; i++) begin
        @(negedge clk_core);
        if (model_coefficient !== loaded) changed = 1;
      end
      check(!changed, "taps changed with the read gate low");
      for (int i = 0; i < TAPS; i++)
        check(tap_accumulator(i) == coefficient[i] * 64, $sformatf("tap %0d not loaded as programmed", i));
    end
    switch_to(1, 0, 3);
    for (int macro = 0; macro < TAP_MACROS; macro++) expected[macro] = words[macro];
    taps_check(3, expected, "write-back with the read gate low");
  endtask

  // ===========================================================================
  // Test: context switches
  // ===========================================================================

  // ring macro traffic at the rate the node takes it, checked word by word
  bit traffic_on;
  bit traffic_running;
  int traffic_words;

  task automatic macro_traffic();
    int          macros [3] = '{SERVO, READER_B, 3};
    logic [63:0] value;
    logic [63:0] word;
    traffic_running = 1;
    traffic_words = 0;
    while (traffic_on) begin
      int macro;
      int entry;
      macro = macros[traffic_words % 3];
      entry = 60 + (traffic_words / 3) % 8;
      value = {32'hC0DE0000 | 32'(traffic_words), 32'h600D0000 | 32'(traffic_words)};
      register_write(word_address(macro, entry, 0), value[31:0]);
      register_write(word_address(macro, entry, 1), value[63:32]);
      shadow[macro][entry] = value;
      word_read(macro, entry, word);
      check(word === value, $sformatf("traffic word %0d, macro %0d entry %0d, reads %h, expected %h",
                                      traffic_words, macro, entry, word, value));
      traffic_words++;
    end
    traffic_running = 0;
  endtask

  task automatic test_switch();
    context_t    words [2];
    int          coefficient [TAPS];
    logic [63:0] expected [TAP_MACROS];
    logic [63:0] word;
    logic [31:0] status;

    channel_taps(coefficient);
    words[0] = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 900), reader_word(0, 8, 64, 0, 40, 0),
                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    main_taps(coefficient, 64, 64);
    words[1] = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 300), reader_word(512, 8, 64, 0, 40, 0),
                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    for (int band = 5; band <= 6; band++) begin
      context_write(band, words[0]);
      context_write(128 + band, words[1]);
    end
    channel.step = 1.0 - 900.0 / 65536.0;
    channel.offset[0] = 8.0;
    channel.amplitude = 24.0;
    channel.noise = 2.0;
    channel.random_data = 1;

    // ENABLE after programming
    gates(0, 1, 5);
    core_wait(40);
    check(loads_seen == 0, "a context loaded before ENABLE");
    enable();

    // gate levels from 1 to 10 cycles
    for (int length = 1; length <= 10; length++) begin
      for (int first = 1; first >= 0; first--) begin
        gates(first, !first, 5);
        core_wait(length - 1);
        gates(!first, first, 5);
        core_wait(40);
        register_read(STATUS, status);
        check(status[7:0] === {!first, 7'd5} && status[8] === 1'b1 && status[10] === 1'b0,
              $sformatf("gate level of %0d cycles: STATUS %h", length, status));
        core_wait(30);
      end
    end

    // switches stop with ENABLE clear
    register_write(CTRL, 0);
    ring_settle();
    begin
      int loads;
      loads = loads_seen;
      gates(0, 1, 6);
      core_wait(5);
      gates(1, 0, 6);
      core_wait(40);
      check(loads_seen == loads, "a context loaded with ENABLE clear");
      register_read(STATUS, status);
      check(status[8] === 1'b1 && status[7:0] === 8'h85, $sformatf("STATUS %h with ENABLE clear", status));
      gates(1, 0, 5);
      register_write(CTRL, 1);
      core_wait(40);
      check(loads_seen == loads, "a context loaded on ENABLE with the kind in use");
    end

    // core reset with the gate high
    switch_to(0, 1, 5);
    core_wait(150);
    switch_to(1, 0, 5);
    taps_from_accumulators(captured_coefficient, expected);
    taps_check(5, expected, "write-back of adapted taps");
    core_reset(RESET_MINIMUM);
    core_ready();
    gates(0, 1, 5);
    core_wait(5);
    gates(1, 0, 5);
    core_wait(40);
    check(loads_seen > 0, "bookkeeping");
    taps_check(5, expected, "data entry after a core reset with the gate high");
    enable();
    switch_to(0, 0, 5);
    switch_to(1, 0, 5);
    taps_check(5, expected, "data entry after loads following the reset");

    // core reset with a servo wedge in progress
    begin
      int burst_a [4] = '{30, 20, 26, 22};
      push_servo_field(28, 20, 77, burst_a, burst_a, 24);
      core_wait(60);
      core_reset(RESET_MINIMUM);
      core_ready();
      enable();
      switch_to(0, 1, 5);
      core_wait(100);
      switch_to(1, 0, 5);
      taps_from_accumulators(captured_coefficient, expected);
      taps_check(5, expected, "data entry after a reset in a servo wedge");
    end

    // ring write to one tap word: the others are still written back
    switch_to(0, 1, 6);
    core_wait(100);
    word = 64'h0000_0123_4567_89AB;
    word_write(0, 6, word);
    core_wait(20);
    register_read(STATUS, status);
    check(status[9] === 1'b1, $sformatf("write-back of the other tap words disarmed by a ring write: STATUS %h", status));
    switch_to(1, 0, 6);
    taps_from_accumulators(captured_coefficient, expected);
    expected[0] = word;
    taps_check(6, expected, "data entry after a ring write to one tap word");

    // ring writes to every tap word cancelling the write-back
    switch_to(0, 1, 6);
    core_wait(100);
    for (int macro = 0; macro < TAP_MACROS; macro++) word_write(macro, 6, 64'(macro + 1) << 40 | 64'h0000_0000_0123_4567);
    core_wait(20);
    register_read(STATUS, status);
    check(status[9] === 1'b0, $sformatf("write-back still armed after ring writes to every tap word: STATUS %h", status));
    switch_to(1, 0, 6);
    for (int macro = 0; macro < TAP_MACROS; macro++) expected[macro] = shadow[macro][6];
    taps_check(6, expected, "data entry after a cancelled write-back");

    // ring accesses around a switch
    // A ring write reaches the core about 50 cycles after it is queued, so
    // the sweep runs the switch from well before that to well after it. The
    // read targets reader a's word, which differs between the two entries,
    // so a read from the entry being loaded or written back is seen.
    switch_to(0, 1, 6);
    for (int delay = 0; delay < 64; delay += 2) begin
      logic [63:0] value;
      core_wait(40);
      value = {32'h0000_0ABC, 32'(delay)};
      fork
        word_write(1, 6, value);
        begin
          core_wait(delay);
          gates(1, 0, 6);
        end
      join
      core_wait(40);
      word_read(1, 6, word);
      check(word === value, $sformatf("switch %0d cycles after a ring write: word %h, written %h",
                                      delay, word, value));
      fork
        word_read(READER_A, 128 + 6, word);
        begin
          core_wait(delay);
          gates(0, 1, 6);
        end
      join
      check(word === words[1][READER_A], $sformatf("switch %0d cycles after a ring read: word %h, expected %h",
                                                   delay, word, words[1][READER_A]));
      core_wait(40);
    end

    // 8-cycle bound under ring traffic
    // The gain and offset codes of both readers differ between the two
    // kinds, so the ports show the load edge of each gate change.
    channel_taps(coefficient);
    words[0] = make_context(coefficient, reader_word(0, 0, 40, -20, 40, 900), reader_word(0, 8, 52, -34, 40, 0),
                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    main_taps(coefficient, 64, 64);
    words[1] = make_context(coefficient, reader_word(512, 0, 200, 30, 40, 300), reader_word(512, 8, 180, 22, 40, 0),
                            servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    context_write(7, words[0]);
    context_write(128 + 7, words[1]);
    for (int kind = 0; kind < 2; kind++) begin
      bound_gain[kind][0]   = words[kind][READER_A][34:27];
      bound_gain[kind][1]   = words[kind][READER_B][34:27];
      bound_offset[kind][0] = words[kind][READER_A][42:35];
      bound_offset[kind][1] = words[kind][READER_B][42:35];
    end
    reload(1, 7);
    core_wait(20);
    bound_check = 1;
    traffic_on = 1;
    fork
      macro_traffic();
    join_none
    toggle_at_bound(7, 400);
    core_wait(20);
    bound_check = 0;
    traffic_on = 0;
    wait (!traffic_running);
    $display("bound: %0d gate changes, %0d met a waiting ring access, %0d traffic words", bound_edges,
             bound_conflicts, traffic_words);
    $display("bound: levels of 10 to 16 cycles %0d %0d %0d %0d %0d %0d %0d", level_histogram[10],
             level_histogram[11], level_histogram[12], level_histogram[13], level_histogram[14],
             level_histogram[15], level_histogram[16]);
    check(bound_edges == 400, $sformatf("%0d gate changes checked for the bound, expected 400", bound_edges));
    check(bound_conflicts >= 6, $sformatf("%0d gate changes met a waiting ring access, expected 6 or more",
                                          bound_conflicts));

    // ring accesses under back-to-back switches
    // Gate levels of 9 cycles make a switch due in the first cycle after
    // each switch, so an access has to take that cycle. The ring side must
    // see each one done within 8 ring cycles of req rising: capture within
    // 3 core cycles, issue within 10 edges, ack at the next, then up to
    // three ring cycles for each of the rise and the fall of ack.
    begin
      logic [3:0]  answer;
      logic [3:0]  done_answer;
      logic [31:0] data;
      logic [63:0] value;
      int          cycles;
      int          worst [2];
      bit          starved;
      for (int n = 0; n < 6; n++) word_write(READER_B, 80 + n, {32'h0A0B0000 | 32'(n), 32'h0C0D0000 | 32'(n)});
      gate_toggling = 1;
      fork
        toggle_servo_gate(7);
      join_none
      core_wait(30);
      wait_count = 0;
      wait_worst = 0;
      wait_blocked = 0;
      measure_wait = 1;
      worst[0] = 0;
      worst[1] = 0;
      starved = 0;
      for (int n = 0; n < 6; n++) begin
        value = shadow[READER_B][80 + n];
        ring.timed_request(COMMAND_READ, dut_hop, word_address(READER_B, 80 + n, n % 2), 0, 40, answer,
                           done_answer, data, cycles);
        check(answer === TAKEN && done_answer === (TAKEN | READY) && data === value[32 * (n % 2) +: 32],
              $sformatf("read %0d under back-to-back switches: %b, then %b with %h, %0s %h", n, answer,
                        done_answer, data, "expected TAKEN, then TAKEN and READY with", value[32 * (n % 2) +: 32]));
        check(cycles > 0 && cycles <= 8, $sformatf("read %0d under back-to-back switches done %0d ring cycles %0s",
                                                   n, cycles, "after req rose, expected 8 at most"));
        if (cycles > worst[0]) worst[0] = cycles;
        if (cycles < 0) begin
          starved = 1;
          break;
        end

        value = {32'h0E0F0000 | 32'(n), 32'h01020000 | 32'(n)};
        register_write(word_address(READER_B, 80 + n, 0), value[31:0]);
        ring.timed_request(COMMAND_WRITE, dut_hop, word_address(READER_B, 80 + n, 1), value[63:32], 40, answer,
                           done_answer, data, cycles);
        shadow[READER_B][80 + n] = value;
        check(answer === TAKEN && done_answer === TAKEN,
              $sformatf("write %0d under back-to-back switches: %b, then %b, expected TAKEN twice", n, answer,
                        done_answer));
        check(cycles > 0 && cycles <= 8, $sformatf("write %0d under back-to-back switches done %0d ring cycles %0s",
                                                   n, cycles, "after req rose, expected 8 at most"));
        if (cycles > worst[1]) worst[1] = cycles;
        if (cycles < 0) break;
      end
      measure_wait = 0;
      check(toggler_running, "gate toggling ended before the accesses were done");
      gate_toggling = 0;
      wait (!toggler_running);
      gates(0, 1, 7);

      // A read left pending holds its result until fetched.
      for (int attempt = 0; starved && attempt < 100; attempt++) begin
        ring.transact(COMMAND_FETCH, dut_hop, 0, 0, answer, data);
        if (answer !== BUSY) break;
      end
      $display("back-to-back switches: %0d accesses, %0d waited for a switch, longest %0d edges %0s %0d and %0d",
               wait_count, wait_blocked, wait_worst, "from capture to issue, ring side done within",
               worst[0], worst[1]);
      check(wait_count == 12, $sformatf("%0d macro accesses issued under back-to-back switches, expected 12",
                                        wait_count));
      check(wait_blocked >= 6, $sformatf("%0d of the accesses waited for a switch, expected 6 or more",
                                         wait_blocked));
      for (int n = 0; n < 6; n++) begin
        word_read(READER_B, 80 + n, value);
        check(value === shadow[READER_B][80 + n], $sformatf("entry %0d written under back-to-back switches %0s %h, expected %h",
                                                            80 + n, "reads", value, shadow[READER_B][80 + n]));
      end
    end
  endtask

  // ===========================================================================
  // Test: ring
  // ===========================================================================
  task automatic neighbour_write(int hop, logic [15:0] address, logic [31:0] data, logic [3:0] expected);
    logic [3:0] answer;
    ring.write(hop, address, data, answer);
    check(answer === expected, $sformatf("write to hop %0d address %h answered %b, expected %b",
                                         hop, address, answer, expected));
  endtask

  task automatic neighbour_read(int hop, logic [15:0] address, logic [31:0] expected);
    logic [3:0]  answer;
    logic [31:0] data;
    ring.read(hop, address, data, answer);
    check(answer === (TAKEN | READY) && data === expected,
          $sformatf("read at hop %0d address %h: %b %h, expected %h", hop, address, answer, data, expected));
  endtask

  task automatic test_ring();
    context_t    words [4];
    logic [31:0] data;
    logic [3:0]  answer;
    int          busy_before;
    logic [15:0] addresses [$];
    logic [31:0] values [$];

    // reads among traffic for other nodes
    ring.background = 1;
    for (int pass = 0; pass < 3; pass++) begin
      register_read(EQ_CTRL, data);
      check(data === (pass == 0 ? 32'h00402004 : 32'h00112233 & 32'h007F7FFF), $sformatf("EQ_CTRL %h", data));
      register_read(LOOP_CTRL, data);
      check(data === (pass == 0 ? 32'h000011C8 : 32'h0000A55A), $sformatf("LOOP_CTRL %h", data));
      register_read(CTRL, data);
      register_read(STATUS, data);
      register_read(NODE, data);
      check(data === 0, $sformatf("NODE %h", data));
      register_write(EQ_CTRL, 32'h80112233);
      register_write(LOOP_CTRL, 32'hFFFFA55A);
      ring.transact(COMMAND_FETCH, dut_hop, EQ_CTRL, 0, answer, data);
      check(answer === ERROR, $sformatf("fetch without a read answered %b", answer));
      ring.transact(COMMAND_UNUSED, dut_hop, EQ_CTRL, 0, answer, data);
      check(answer === ERROR, $sformatf("unused command answered %b", answer));
      ring.transact(COMMAND_READ, dut_hop, 16'(((EQ_TAPS + 2) / 3) * 'h200), 0, answer, data);
      check(answer === ERROR, $sformatf("read of an unmapped address answered %b", answer));
      ring.transact(COMMAND_WRITE, dut_hop, 16'h2004, 0, answer, data);
      check(answer === ERROR, $sformatf("write to an unmapped address answered %b", answer));
    end

    // request while a result waits
    ring.transact(COMMAND_READ, dut_hop, LOOP_CTRL, 0, answer, data);
    check(answer === TAKEN, "read not taken");
    ring.idle(12);
    ring.transact(COMMAND_WRITE, dut_hop, EQ_CTRL, 0, answer, data);
    check(answer === BUSY, $sformatf("request while a result is held answered %b", answer));
    ring.transact(COMMAND_FETCH, dut_hop, LOOP_CTRL, 0, answer, data);
    check(answer === (TAKEN | READY) && data === 32'h0000A55A, $sformatf("fetch %b %h", answer, data));
    ring.background = 0;

    // context load at full ring rate
    for (int i = 0; i < 4; i++)
      for (int macro = 0; macro < MACROS; macro++) begin
        words[i][macro] = {$urandom(), $urandom()};
        if (macro < TAP_MACROS) words[i][macro][63:60] = 0;
      end
    busy_before = ring.busy_answers;
    for (int i = 0; i < 4; i++)
      for (int macro = 0; macro < MACROS; macro++) begin
        addresses.push_back(word_address(macro, 40 * i + 17, 0));
        values.push_back(words[i][macro][31:0]);
        addresses.push_back(word_address(macro, 40 * i + 17, 1));
        values.push_back(words[i][macro][63:32]);
      end
    ring.stream(dut_hop, addresses, values);
    $display("ring: %0d writes at full rate, %0d BUSY answers", addresses.size(), ring.busy_answers - busy_before);
    check(ring.busy_answers - busy_before > 0, "no BUSY answer at full ring rate");
    for (int i = 0; i < 4; i++) context_check(40 * i + 17, words[i], "full-rate load");

    // neighbour before and after the design
    neighbour_rst_core_n = 1;
    neighbour_rst_ring_n = 1;
    for (int place = 1; place <= 2; place++) begin
      int own;
      int other;
      ring.set_nodes(2);
      topology = place;
      own = place == 1 ? 1 : 0;
      other = place == 1 ? 0 : 1;
      dut_hop = own;
      ring.background = 1;
      neighbour_write(own, EQ_CTRL, 32'h00010100 * place, TAKEN);
      neighbour_write(other, EQ_CTRL, 32'h00000011 * place, TAKEN);
      neighbour_read(own, EQ_CTRL, 32'h00010100 * place);
      neighbour_read(other, EQ_CTRL, 32'h00000011 * place);

      // addressed node in ring reset
      fork
        ring_reset(RESET_MINIMUM);
        begin
          ring.idle(2);
          neighbour_write(own, EQ_CTRL, 32'h00007777, NONE);
        end
      join
      ring.idle(6);
      neighbour_read(own, EQ_CTRL, 32'h00010100 * place);
      neighbour_read(other, EQ_CTRL, 32'h00000011 * place);
      fork
        begin
          @(negedge clk_ring);
          neighbour_rst_ring_n = 0;
          #(RESET_MINIMUM);
          neighbour_rst_ring_n = 1;
        end
        begin
          ring.idle(2);
          neighbour_write(other, EQ_CTRL, 32'h00006666, NONE);
        end
      join
      ring.idle(6);
      neighbour_read(own, EQ_CTRL, 32'h00010100 * place);
      neighbour_read(other, EQ_CTRL, 32'h00000011 * place);
      ring.background = 0;
    end
    ring.set_nodes(1);
    topology = 0;
    dut_hop = 0;
  endtask

  // ===========================================================================
  // Test: core reset alone
  // ===========================================================================
  longint header_edge;
  bit     watch_header;
  logic [15:0] watched_address;

  task automatic test_reset_core();
    context_t    words;
    int          coefficient [TAPS];
    logic [31:0] data;
    logic [31:0] node;
    logic [3:0]  answer;
    logic [63:0] word;
    int          done_count;
    int          lost_count;
    int          first_taken;
    int          refused;
    realtime     length;

    length = RESET_MINIMUM;
    channel_taps(coefficient);
    words = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 1000), reader_word(0, 8, 64, 0, 40, 0),
                         servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    context_write(7, words);
    context_write(135, words);
    channel.step = 1.0 - 1000.0 / 65536.0;
    channel.offset[0] = 8.0;
    channel.amplitude = 24.0;
    channel.noise = 2.0;
    channel.random_data = 1;
    gates(0, 1, 7);
    enable();

    // mid-traffic reset
    ring.background = 1;
    core_wait(100);
    core_reset(length);
    core_ready();
    register_read(CTRL, data);
    check(data === 0, "CTRL survived a core reset");
    register_read(EQ_CTRL, data);
    check(data === 32'h00402004, "EQ_CTRL survived a core reset");
    enable();
    core_wait(100);
    ring.background = 0;

    // reset swept over one write
    word_write(SERVO, 200, 64'h0123_4567_89AB_CDEF);
    done_count = 0;
    lost_count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      logic [63:0] old_word;
      logic [63:0] value;
      old_word = shadow[SERVO][200];
      value = {32'hC0DE0000 | 32'(offset), 32'h12345678};
      register_write(word_address(SERVO, 200, 0), value[31:0]);
      header_edge = -1;
      watched_address = word_address(SERVO, 200, 1);
      watch_header = 1;
      fork
        ring.transact(COMMAND_WRITE, dut_hop, watched_address, value[63:32], answer, data);
        begin
          while (header_edge < 0) @(negedge clk_core);
          core_wait(offset);
          core_reset(length);
        end
      join
      watch_header = 0;
      check(answer === TAKEN, $sformatf("swept write answered %b", answer));
      core_ready();
      register_read(NODE, node);
      word_read(SERVO, 200, word);
      if (word === value) done_count++;
      if (node[0] === 1'b1) lost_count++;
      check(word === value || word === old_word, $sformatf("offset %0d: word %h, neither %h nor %h",
                                                         offset, word, value, old_word));
      check(word === value || node[0] === 1'b1, $sformatf("offset %0d: write lost without WRITE_LOST", offset));
      shadow[SERVO][200] = word;
      if (node[0] === 1'b1) begin
        register_write(NODE, 1);
        register_read(NODE, node);
        check(node[0] === 1'b0, "WRITE_LOST not cleared by a write of 1");
      end
    end
    $display("reset_core: swept 64 cycles, %0d writes done, %0d marked lost", done_count, lost_count);
    check(done_count > 0 && lost_count > 0, "the sweep did not cover both outcomes");

    // reset swept over one read
    for (int offset = 0; offset < 48; offset += 6) begin
      header_edge = -1;
      watched_address = word_address(SERVO, 200, 1);
      watch_header = 1;
      fork
        ring.read(dut_hop, watched_address, data, answer);
        begin
          while (header_edge < 0) @(negedge clk_core);
          core_wait(offset);
          core_reset(length);
        end
      join
      watch_header = 0;
      check(answer === ERROR || (answer === (TAKEN | READY) && data === shadow[SERVO][200][63:32]),
            $sformatf("read caught by a core reset: %b %h", answer, data));
      core_ready();
    end

    // first access after the reset
    // Requests in the first ring cycles of the reset are taken and then fail,
    // ERROR follows while the flag is set, and TAKEN again once it clears.
    first_taken = -1;
    refused = 0;
    for (int gap = 0; gap < 14; gap++) begin
      fork
        core_reset(length);
        begin
          repeat (gap + 1) @(posedge clk_ring);
          ring.transact(COMMAND_WRITE, dut_hop, LOOP_CTRL, 32'h00001100 | 32'(gap), answer, data);
        end
      join
      check(answer === TAKEN || answer === ERROR, $sformatf("gap %0d: answered %b", gap, answer));
      if (answer === ERROR) begin
        refused++;
        check(first_taken < 0, $sformatf("gap %0d refused after gap %0d was taken", gap, first_taken));
      end
      if (answer === TAKEN && refused > 0 && first_taken < 0) first_taken = gap;
      core_ready();
      register_read(NODE, node);
      if (answer === TAKEN && refused == 0) begin
        check(node[0] === 1'b1, $sformatf("gap %0d: write taken in the reset without WRITE_LOST", gap));
      end else if (answer === TAKEN) begin
        check(node[0] === 1'b0, $sformatf("gap %0d: write after the reset marked lost", gap));
        register_read(LOOP_CTRL, data);
        check(data === (32'h00001100 | 32'(gap)), $sformatf("first write after reset lost: %h", data));
      end
      if (node[0] === 1'b1) register_write(NODE, 1);
    end
    $display("reset_core: %0d requests refused, first taken after the flag at sweep step %0d of 14",
             refused, first_taken);
    check(refused > 0 && first_taken > 0, "the sweep did not cross the flag's release");
  endtask

  // ===========================================================================
  // Test: ring reset alone
  // ===========================================================================
  // No answer while the node is in ring reset, BUSY while it waits for the
  // acknowledge to fall, and ERROR only while the core is in reset.
  task automatic retry_after_ring_reset(logic [15:0] address, logic [31:0] value, bit core_resetting = 0);
    logic [3:0]  answer;
    logic [31:0] data;
    int          attempts;
    answer = NONE;
    for (attempts = 0; attempts < 60; attempts++) begin
      ring.transact(COMMAND_WRITE, dut_hop, address, value, answer, data);
      if (answer === TAKEN) break;
      check(answer === NONE || answer === BUSY || (core_resetting && answer === ERROR),
            $sformatf("after ring reset: answered %b", answer));
    end
    check(answer === TAKEN, "no request taken after a ring reset");
  endtask

  // first answer other than none or BUSY after a ring reset
  task automatic request_after_ring_reset(logic [1:0] command, logic [15:0] address, logic [31:0] value,
                                          output logic [3:0] answer);
    logic [31:0] unused;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring.transact(command, dut_hop, address, value, answer, unused);
      if (answer !== NONE && answer !== BUSY) return;
    end
  endtask

  // accesses the model dropped after a ring reset, and those that waited
  // for a switch when dropped, by kind (0 read, 1 write)
  int model_drops;
  int drops_waiting [2];
  int drops_at_issue [2];

  // A drop in the first cycle after a switch lands on the edge that would
  // have issued the access.
  bit drop_at_issue;

  always @(negedge clk_core)
    if (model.captured === 1'b1 && model.request_sync_2 === 1'b0 && model.core_reset === 1'b0 &&
        model.captured_address < EQ_CTRL) begin
      model_drops++;
      drop_at_issue = model.switch_step == 0 && model.switch_ended === 1'b1;
    end

  task automatic wait_in_use();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      register_read(STATUS, status);
      if (status[8] === 1'b1 && status[10] === 1'b0) return;
    end
    check(0, "no context in use after ENABLE");
  endtask

  task automatic test_reset_ring();
    context_t    words;
    int          coefficient [TAPS];
    logic [31:0] data;
    logic [3:0]  answer;
    logic [63:0] word;

    channel_taps(coefficient);
    words = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 1000), reader_word(0, 8, 64, 0, 40, 0),
                         servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    context_write(8, words);
    context_write(136, words);
    channel.step = 1.0 - 1000.0 / 65536.0;
    channel.offset[0] = 8.0;
    channel.amplitude = 24.0;
    channel.random_data = 1;
    gates(0, 1, 8);
    enable();

    // mid-traffic reset
    ring.background = 1;
    core_wait(100);
    ring_reset(RESET_MINIMUM);
    retry_after_ring_reset(EQ_CTRL, 32'h00302010);
    register_read(EQ_CTRL, data);
    check(data === 32'h00302010, $sformatf("EQ_CTRL %h after ring reset", data));
    register_read(CTRL, data);
    check(data === 1, "core state lost in a ring reset");

    // reset swept over a write and a read
    word_write(SERVO, 210, 64'h0F1E_2D3C_4B5A_6978);
    for (int offset = 0; offset < 14; offset++) begin
      logic [63:0] old_word;
      logic [63:0] value;
      old_word = shadow[SERVO][210];
      value = {32'hBEEF0000 | 32'(offset), 32'h0BADF00D};
      register_write(word_address(SERVO, 210, 0), value[31:0]);
      fork
        ring.transact(COMMAND_WRITE, dut_hop, word_address(SERVO, 210, 1), value[63:32], answer, data);
        begin
          @(posedge clk_ring);
          repeat (offset) @(posedge clk_ring);
          ring_reset(RESET_MINIMUM);
        end
      join
      retry_after_ring_reset(word_address(SERVO, 210, 0), value[31:0]);
      register_write(word_address(SERVO, 210, 1), old_word[63:32]);
      word_read(SERVO, 210, word);
      check(word === {old_word[63:32], value[31:0]}, $sformatf("offset %0d: word %h after ring reset", offset, word));
      shadow[SERVO][210] = word;

      fork
        ring.read(dut_hop, STATUS, data, answer);
        begin
          @(posedge clk_ring);
          repeat (offset) @(posedge clk_ring);
          ring_reset(RESET_MINIMUM);
        end
      join
      retry_after_ring_reset(LOOP_CTRL, 32'h000011C8);
    end
    ring.background = 0;
    register_read(NODE, data);
    check(data === 0, $sformatf("NODE %h", data));

    // ring reset while a macro access waits for a switch
    // The gate starts toggling so that the access is captured 0, 1 or 3
    // edges after a gate change is registered and waits 10, 9 or 7 edges
    // for the switch, or so that its wait ends at the edge that drops a req
    // held for one ring cycle. The reset lowers req 2 to 4 ring cycles after
    // the sweep's start, and a read raises req one cycle earlier than a
    // write. A req held for one ring cycle is dropped while its access
    // waits, or at the edge that would issue it, a longer one lets the
    // access issue, and a write reset before its data word never crosses.
    // The next request must be answered with its own result.
    word_write(SERVO, 220, 64'h2200_0000_0000_2200);
    word_write(SERVO, 221, 64'h2210_0000_0000_2210);
    measure_wait = 1;
    for (int step = 0; step < 24; step++) begin
      int          leads [4] = '{0, 1, -1, 3};
      int          offset;
      int          lead;
      bit          write_first;
      int          drops;
      int          issued;
      int          dropped;
      int          crossed;
      logic [63:0] fresh;
      string       what;
      offset = step / 8;
      lead = leads[(step / 2) % 4];
      write_first = step % 2 == 0;
      fresh = {32'hF2E00000 | 32'(step), 32'h0D0E0000 | 32'(step)};
      what = $sformatf("ring reset %0d ring cycles in, %0s, gate change %0s", offset, write_first ? "write" : "read",
                       lead < 0 ? "aimed at the drop" : $sformatf("%0d edges before the capture", lead));

      if (write_first) register_write(word_address(SERVO, 220, 0), fresh[31:0]);
      core_wait(20);
      drops = model_drops;
      issued = accesses_issued;
      gate_toggling = 1;
      fork
        toggle_before_capture(8, lead);
      join_none
      @(negedge clk_ring);
      fork
        ring.transact(write_first ? COMMAND_WRITE : COMMAND_READ, dut_hop, word_address(SERVO, 220, 1),
                      fresh[63:32], answer, data);
        begin
          repeat (offset) @(negedge clk_ring);
          rst_ring_n = 0;
          #(RESET_MINIMUM);
          rst_ring_n = 1;
        end
      join
      check(answer === TAKEN, $sformatf("%s: first request answered %b, expected TAKEN", what, answer));
      dropped = model_drops - drops;
      crossed = accesses_issued - issued;
      check(dropped + crossed <= 1, $sformatf("%s: %0d accesses dropped and %0d issued", what, dropped, crossed));
      if (dropped == 1 && last_drop_blocked) drops_waiting[write_first]++;
      if (dropped == 1 && drop_at_issue) drops_at_issue[write_first]++;
      if (write_first && crossed == 1) shadow[SERVO][220] = fresh;
      if (dropped + crossed == 1)
        $display("%s: captured %0d edges after the gate change, %0s", what, capture_edge - toggle_edge,
                 dropped == 1 ? $sformatf("dropped %0d edges later%0s%0s", last_drop_wait,
                 last_drop_blocked ? " while waiting for the switch" : "", drop_at_issue ? ", at its issue edge" : "")
                 : "issued");
      else
        $display("%s: never crossed", what);

      // second request, taken while the switching goes on
      if (write_first) begin
        request_after_ring_reset(COMMAND_READ, word_address(SERVO, 221, 1), 0, answer);
      end else begin
        request_after_ring_reset(COMMAND_WRITE, word_address(SERVO, 221, 0), fresh[31:0], answer);
        check(answer === TAKEN, $sformatf("%s: staging write answered %b, expected TAKEN", what, answer));
        request_after_ring_reset(COMMAND_WRITE, word_address(SERVO, 221, 1), fresh[63:32], answer);
      end
      check(answer === TAKEN, $sformatf("%s: second request answered %b, expected TAKEN", what, answer));
      ring.idle(4);
      check(toggler_running, $sformatf("%s: gate toggling ended early", what));
      gate_toggling = 0;
      wait (!toggler_running);
      gates(0, 1, 8);

      if (write_first) begin
        for (int attempt = 0; attempt < 100; attempt++) begin
          ring.transact(COMMAND_FETCH, dut_hop, word_address(SERVO, 221, 1), 0, answer, data);
          if (answer !== BUSY) break;
        end
        check(answer === (TAKEN | READY) && data === shadow[SERVO][221][63:32],
              $sformatf("%s: read of entry 221 fetched %b with %h, expected TAKEN and READY with %h",
                        what, answer, data, shadow[SERVO][221][63:32]));
      end else begin
        ring_settle();
        shadow[SERVO][221] = fresh;
      end
      core_wait(20);
      for (int entry = 220; entry <= 221; entry++) begin
        word_read(SERVO, entry, word);
        check(word === shadow[SERVO][entry],
              $sformatf("%s: entry %0d reads %h, expected %h", what, entry, word, shadow[SERVO][entry]));
        shadow[SERVO][entry] = word;
      end
    end
    check(drops_waiting[0] >= 2 && drops_waiting[1] >= 2,
          $sformatf("%0d reads and %0d writes dropped while waiting for a switch, expected 2 or more of each",
                    drops_waiting[0], drops_waiting[1]));
    measure_wait = 0;
    $display("waiting accesses: %0d issued, longest %0d edges from capture to issue", wait_count, wait_worst);
    check(drops_at_issue[0] >= 1 && drops_at_issue[1] >= 1,
          $sformatf("%0d reads and %0d writes dropped at the edge that would issue them, expected 1 or more of each",
                    drops_at_issue[0], drops_at_issue[1]));
    register_read(NODE, data);
    check(data === 0, $sformatf("NODE %h after the waiting accesses, expected 0", data));
  endtask

  // ===========================================================================
  // Test: both resets
  // ===========================================================================
  task automatic test_reset_both();
    context_t    words;
    int          coefficient [TAPS];
    logic [31:0] data;
    logic [3:0]  answer;

    channel_taps(coefficient);
    words = make_context(coefficient, reader_word(0, 0, 64, 0, 40, 1100), reader_word(0, 8, 64, 0, 40, 0),
                         servo_word(10, 10, 20, 20, 0, SAM_PATTERN));
    context_write(9, words);
    context_write(137, words);
    channel.step = 1.0 - 1100.0 / 65536.0;
    channel.offset[0] = 8.0;
    channel.amplitude = 24.0;
    channel.noise = 2.0;
    channel.random_data = 1;
    gates(0, 1, 9);
    enable();
    ring.background = 1;

    for (int order = 0; order < 4; order++) begin
      core_wait(80);
      fork
        ring.transact(COMMAND_WRITE, dut_hop, EQ_CTRL, 32'h00402004, answer, data);
        begin
          case (order)
            0: fork core_reset(RESET_MINIMUM); ring_reset(RESET_MINIMUM); join
            1: fork core_reset(RESET_MINIMUM + 10.0); begin #(5.0); ring_reset(RESET_MINIMUM + 10.0); end join
            2: fork ring_reset(RESET_MINIMUM + 10.0); begin #(5.0); core_reset(RESET_MINIMUM); end join
            default: fork core_reset(RESET_MINIMUM * 2); begin #(10.0); ring_reset(RESET_MINIMUM); end join
          endcase
        end
      join
      retry_after_ring_reset(LOOP_CTRL, 32'h000011C8, 1);
      core_ready();
      register_read(NODE, data);
      check(data[1] === 1'b0, "core-reset flag left set");
      if (data[0] === 1'b1) register_write(NODE, 1);
      register_read(EQ_CTRL, data);
      check(data === 32'h00402004, $sformatf("EQ_CTRL %h after both resets", data));
      register_write(CTRL, 1);
      wait_in_use();
      core_wait(100);
      context_check(9, words, "context after both resets");
    end
    ring.background = 0;
  endtask

  // ===========================================================================
  // Test: servo demodulator
  // ===========================================================================
  task automatic test_servo();
    context_t    words;
    int          coefficient [TAPS];
    int          burst_a [2][4] = '{'{30, 18, 25, 21}, '{17, 31, 22, 27}};
    int          burst_b [2][4] = '{'{22, 29, 19, 26}, '{28, 20, 30, 16}};
    int          tracks [5] = '{16'h1234, 16'h1234, 16'hBEEF, 16'h0F0F, 16'h5A3C};
    int          odd_marks;
    int          even_marks;
    logic [15:0] held_pes;
    logic [15:0] held_track;

    quiet_channel();
    channel.offset[0] = 12.0;
    main_taps(coefficient, 64, 64);
    words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 12, 64, 0, 40, 0),
                         servo_word(20, -12, 50, -30, 1000, SAM_PATTERN));
    context_write(4, words);
    context_write(132, words);
    register_write(EQ_CTRL, 32'h00201000);
    register_write(LOOP_CTRL, 32'h000011FF);
    gates(0, 0, 4);
    enable();

    // marks ending on odd and even samples
    // Each field starts on an even sample, so the preamble length sets the
    // parity of the mark's last sample. The expected PES does not depend on
    // it, because the windows always cover the 64 samples after the track ID.
    odd_marks = 0;
    even_marks = 0;
    for (int wedge = 0; wedge < 4; wedge++) begin
      int    marks;
      int    results;
      int    set;
      int    pes;
      int    late_pes;
      int    early_pes;
      string kind;
      set = wedge / 2;
      pes = expected_pes(burst_a[set], burst_b[set], 28, 9, 0, 20, -12, 50, -30, 1000);
      late_pes = expected_pes(burst_a[set], burst_b[set], 28, 9, 1, 20, -12, 50, -30, 1000);
      early_pes = expected_pes(burst_a[set], burst_b[set], 28, 9, -1, 20, -12, 50, -30, 1000);
      check(late_pes != pes && early_pes != pes,
            $sformatf("wedge %0d: PES %0d, %0d one sample late and %0d early, expected three different values",
                      wedge, pes, late_pes, early_pes));
      marks = sam_strobes;
      results = servo_strobes;
      switch_to(1, 0, 4);
      core_wait(4);
      push_servo_field(28, 20 + (wedge % 2), tracks[wedge], burst_a[set], burst_b[set], 9);
      core_wait(150);
      check(sam_strobes - marks == 1, $sformatf("wedge %0d: %0d mark strobes, expected 1",
                                                wedge, sam_strobes - marks));
      check(servo_strobes - results == 1, $sformatf("wedge %0d: %0d result strobes, expected 1",
                                                    wedge, servo_strobes - results));
      kind = model.odd_ended ? "odd" : "even";
      if (model.odd_ended) odd_marks++;
      else even_marks++;
      check(dut_track_id === 16'(tracks[wedge]),
            $sformatf("wedge %0d, mark ending on the %s sample: track ID %h, expected %h",
                      wedge, kind, dut_track_id, tracks[wedge]));
      check(dut_pes === 16'(pes),
            $sformatf("wedge %0d, mark ending on the %s sample: PES %0d, expected %0d (%0d with the bursts %s",
                      wedge, kind, $signed(dut_pes), pes, late_pes,
                      $sformatf("one sample late, %0d one sample early)", early_pes)));
      held_pes = dut_pes;
      held_track = dut_track_id;
      gates(0, 0, 4);
      core_wait(30);
      check(dut_pes === held_pes && dut_track_id === held_track,
            $sformatf("wedge %0d: PES %0d and track ID %h after the gate fell, expected %0d and %h to hold",
                      wedge, $signed(dut_pes), dut_track_id, $signed(held_pes), held_track));
    end
    $display("servo: %0d wedges with marks ending on an odd sample, %0d on an even sample", odd_marks, even_marks);
    check(odd_marks == 2 && even_marks == 2,
          $sformatf("%0d marks ended on an odd sample and %0d on an even one, expected 2 of each",
                    odd_marks, even_marks));

    // gate falling in burst C
    begin
      int marks;
      int results;
      marks = sam_strobes;
      results = servo_strobes;
      held_pes = dut_pes;
      held_track = dut_track_id;
      switch_to(1, 0, 4);
      core_wait(4);
      push_servo_field(28, 20, tracks[4], burst_a[0], burst_b[0], 9);
      core_wait(80);
      gates(0, 0, 4);
      core_wait(100);
      check(sam_strobes - marks == 1, "mark not found in the cut wedge");
      check(servo_strobes == results, "result strobe after the gate fell");
      check(dut_pes === held_pes && dut_track_id === held_track, "results changed after the gate fell");
    end

    // wedge without a mark
    begin
      int marks;
      marks = sam_strobes;
      switch_to(1, 0, 4);
      for (int i = 0; i < 160; i++) channel.push_field(i % 2 ? -28 : 28, i % 2 ? -28 : 28);
      core_wait(120);
      gates(0, 0, 4);
      core_wait(20);
      check(sam_strobes == marks, "mark strobe without a mark");
    end
  endtask

  // ===========================================================================
  // Test: alignment delay
  // ===========================================================================
  logic [6:0] sample_history [2][8192];
  int         delay_after [2][64];
  int         delay_now [2];
  bit         window_check;
  int         window_lag;
  int         window_checked;
  int         window_errors;

  function automatic logic [6:0] past_sample(int reader, longint index);
    if (index < 0) return 0;
    return sample_history[reader][index % 8192];
  endfunction

  // capture pair after edge E3 + m
  function automatic logic [13:0] expected_window(int reader, int m);
    int group;
    int k;
    int c_group;
    int f_group;
    int c_previous;
    int edge_group;
    logic [6:0] v [16];
    if (m < 0) return 0;
    group = (m - 1) >>> 2;
    k = (m - 1) & 3;
    edge_group = 4 * group - 4;
    c_group = edge_group < 0 ? 0 : delay_after[reader][edge_group % 64] >> 3;
    f_group = edge_group < 0 ? 0 : delay_after[reader][edge_group % 64] & 7;
    c_previous = edge_group - 4 < 0 ? 0 : delay_after[reader][(edge_group - 4) % 64] >> 3;
    for (int i = 0; i < 8; i++) begin
      longint low_word;
      longint high_word;
      low_word = group - 3 - c_previous;
      high_word = group - 2 - c_group;
      v[i] = low_word < 0 ? 7'd0 : past_sample(reader, 8 * low_word + i);
      v[8 + i] = high_word < 0 ? 7'd0 : past_sample(reader, 8 * high_word + i);
    end
    return {v[9 + 2 * k - f_group], v[8 + 2 * k - f_group]};
  endfunction

  always @(negedge clk_core) begin
    int m;
    m = high_count - 3;
    if (m < 0) begin
      delay_now[0] = 0;
      delay_now[1] = 0;
    end else begin
      if (model_context_load === 1'b1) begin
        delay_now[0] = int'(shadow[READER_A][switch_entry][26:17]);
        delay_now[1] = int'(shadow[READER_B][switch_entry][26:17]);
      end
      delay_after[0][m % 64] = delay_now[0];
      delay_after[1][m % 64] = delay_now[1];
      if (window_check) begin
        logic [13:0] observed [2];
        observed[0] = model_window_a;
        observed[1] = model_window_b;
        for (int reader = 0; reader < 2; reader++) begin
          logic [13:0] lag_0;
          logic [13:0] lag_1;
          lag_0 = expected_window(reader, m);
          lag_1 = expected_window(reader, m - 1);
          if (window_lag < 0 && lag_0 !== lag_1) begin
            if (observed[reader] === lag_0) window_lag = 0;
            else if (observed[reader] === lag_1) window_lag = 1;
          end
          window_checked++;
          if (observed[reader] !== (window_lag == 1 ? lag_1 : lag_0)) begin
            window_errors++;
            if (window_errors <= 5)
              $display("BENCH ERROR window of reader %0d at pair %0d: %h, expected %h",
                       reader, m, observed[reader], window_lag == 1 ? lag_1 : lag_0);
          end
        end
      end
    end
  end

  task automatic test_delay();
    context_t words;
    int       coefficient [TAPS];
    int       delays [12][2] = '{'{0, 0}, '{1, 1000}, '{7, 8}, '{8, 7}, '{9, 511}, '{63, 64}, '{511, 9},
                                 '{777, 1023}, '{1016, 3}, '{1023, 1023}, '{0, 0}, '{1023, 1023}};
    int       longest;

    quiet_channel();
    main_taps(coefficient, 64, 64);
    words = make_context(coefficient, reader_word(512, 0, 64, 0, 40, 0), reader_word(512, 0, 64, 0, 40, 0),
                         servo_word(0, 0, 0, 0, 0, SAM_PATTERN));
    context_write(128, words);
    context_write(0, words);
    register_write(LOOP_CTRL, 32'h000011FF);
    channel.random_samples = 1;
    channel.amplitude = 63.0;
    window_check = 1;
    gates(0, 0, 0);
    enable();

    for (int setting = 0; setting < 12; setting++) begin
      logic [15:0] addresses [$];
      logic [31:0] data [$];
      words[READER_A] = reader_word(512, delays[setting][0], 64, 0, 40, 0);
      words[READER_B] = reader_word(512, delays[setting][1], 64, 0, 40, 0);
      for (int macro = READER_A; macro <= READER_B; macro++) begin
        addresses.push_back(word_address(macro, 0, 0));
        data.push_back(words[macro][31:0]);
        addresses.push_back(word_address(macro, 0, 1));
        data.push_back(words[macro][63:32]);
        shadow[macro][0] = words[macro];
      end
      ring.stream(dut_hop, addresses, data);
      ring_settle();

      // zero rule after a core reset
      if (setting == 11) begin
        core_reset(RESET_MINIMUM);
        core_ready();
        core_wait(300);
        enable();
      end else begin
        switch_to(1, 0, 0);
        switch_to(0, 0, 0);
      end
      longest = delays[setting][0] > delays[setting][1] ? delays[setting][0] : delays[setting][1];
      core_wait(longest / 2 + 80);
    end
    window_check = 0;
    $display("delay: %0d window pairs checked, lag %0d, %0d wrong", window_checked, window_lag, window_errors);
    check(window_errors == 0, "capture window differs from the alignment rule");
    check(window_lag >= 0, "capture window never carried data");
  endtask

  // ===========================================================================
  // Rising-edge bookkeeping, in one block so that its order is fixed
  // ===========================================================================
  always @(posedge clk_core) begin
    int m;
    core_edge++;
    if (rst_core_n === 1'b1) begin
      if (high_count < 1000000) high_count++;
      low_count = 0;
    end else begin
      high_count = 0;
      if (low_count < 1000000) low_count++;
      if (low_count >= 3) reset_acted = 1;
    end

    // ADC pairs from E3 on
    m = high_count - 3;
    if (m >= 0) begin
      sample_history[0][(2 * m) % 8192] = afe_adc_a[6:0];
      sample_history[0][(2 * m + 1) % 8192] = afe_adc_a[13:7];
      sample_history[1][(2 * m) % 8192] = afe_adc_b[6:0];
      sample_history[1][(2 * m + 1) % 8192] = afe_adc_b[13:7];
    end

    // formatter inputs
    sampled_entry[1] = sampled_entry[0];
    sampled_entry[0] = {fmt_servo_gate, fmt_band};
    if (fmt_servo_gate !== sampled_gate && measure_context && !gate_pending) begin
      gate_edge = core_edge;
      gate_pending = 1;
    end
    if (fmt_servo_gate !== sampled_gate && bound_check) begin
      check(!bound_open, $sformatf("gate changed at core edge %0d before the last change was loaded", core_edge));
      bound_open = 1;
      bound_loaded = 0;
      bound_edge = core_edge;
      bound_kind = fmt_servo_gate;
    end
    sampled_gate = fmt_servo_gate;

    // watched ring header
    if (watch_header && ring_in_valid === 1'b1 && ring_in_header === 1'b1 &&
        ring_in_data[15:0] === watched_address && header_edge < 0)
      header_edge = core_edge;
  end

  // ===========================================================================
  // Run control
  // ===========================================================================
  realtime watchdog_ns;

  initial begin
    // Every bench variable is set here because gate-level runs start from random values.
    rst_core_n = 0;
    rst_ring_n = 0;
    neighbour_rst_core_n = 0;
    neighbour_rst_ring_n = 0;
    fmt_servo_gate = 0;
    fmt_read_gate = 0;
    fmt_band = 0;
    scan_en = 0;
    scan_in = 0;
    afe_adc_a = 0;
    afe_adc_b = 0;
    twin_adc_a[0] = 0;
    twin_adc_a[1] = 0;
    perturb[0] = 0;
    perturb[1] = 0;
    perturb_pair = 0;
    follow_frequency = 0;
    topology = 0;
    dut_hop = 0;
    errors = 0;
    checks = 0;
    mismatches = 0;
    core_compared = 0;
    ring_compared = 0;
    compare_core = 0;
    compare_ring = 0;
    core_edge = 0;
    ring_cycle = 0;
    high_count = 0;
    low_count = 0;
    reset_acted = 0;
    last_invalid = -1;
    shortest_hold_interval = 1000000;
    hold_intervals = 0;
    previous_invalid = 0;
    sam_strobes = 0;
    servo_strobes = 0;
    sam_after_hold = 0;
    servo_after_hold = 0;
    valid_cycles = 0;
    counted_cycles = 0;
    count_throughput = 0;
    sampled_gate = 0;
    sampled_entry[0] = 0;
    sampled_entry[1] = 0;
    gate_edge = 0;
    gate_pending = 0;
    measure_context = 0;
    context_latency_worst = 0;
    context_loads_measured = 0;
    switch_entry = 0;
    loads_seen = 0;
    record_output = 0;
    output_origin = 0;
    previous_coefficient = 0;
    captured_coefficient = 0;
    header_edge = -1;
    watch_header = 0;
    watched_address = 0;
    gate_toggling = 0;
    toggler_running = 0;
    model_drops = 0;
    drop_at_issue = 0;
    drops_waiting[0] = 0;
    drops_waiting[1] = 0;
    drops_at_issue[0] = 0;
    drops_at_issue[1] = 0;
    toggle_edge = 0;
    request_rise = 0;
    bound_check = 0;
    bound_open = 0;
    bound_loaded = 0;
    bound_edge = 0;
    bound_kind = 0;
    bound_edges = 0;
    bound_conflicts = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int reader = 0; reader < 2; reader++) begin
        bound_gain[kind][reader] = 0;
        bound_offset[kind][reader] = 0;
      end
    for (int level = 10; level <= 16; level++) level_histogram[level] = 0;
    ring_rise_time = 0;
    ring_fall_time = 0;
    measure_wait = 0;
    capture_open = 0;
    capture_blocked = 0;
    capture_edge = 0;
    wait_count = 0;
    wait_worst = 0;
    wait_blocked = 0;
    accesses_issued = 0;
    last_drop_wait = 0;
    last_drop_blocked = 0;
    traffic_on = 0;
    traffic_running = 0;
    traffic_words = 0;
    window_check = 0;
    window_lag = -1;
    window_checked = 0;
    window_errors = 0;
    delay_now[0] = 0;
    delay_now[1] = 0;
    for (int reader = 0; reader < 2; reader++) begin
      for (int i = 0; i < 64; i++) delay_after[reader][i] = 0;
      for (int i = 0; i < 8192; i++) sample_history[reader][i] = 0;
    end
    for (int i = 0; i < 4096; i++) pair_cycle[i] = 0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int entry = 0; entry < 256; entry++) shadow[macro][entry] = 0;
    channel = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    twin_run = test_name == "workload";
    neighbour_run = test_name == "ring";
    case (test_name)
      "workload":   watchdog_ns = 60000.0;
      "impulse":    watchdog_ns = 60000.0;
      "phase":      watchdog_ns = 60000.0;
      "hold":       watchdog_ns = 40000.0;
      "ring":       watchdog_ns = 60000.0;
      "reset_core": watchdog_ns = 80000.0;
      "switch":     watchdog_ns = 60000.0;
      default:      watchdog_ns = 40000.0;
    endcase
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH ERROR watchdog: test %s still running at %0t", test_name, $realtime);
    $display("SUMMARY test=%s watchdog", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // compare from the end of the first reset
  initial begin
    @(posedge clk_ring iff rst_ring_n === 1'b1);
    @(negedge clk_ring);
    compare_ring = 1;
  end

  initial begin
    @(posedge clk_core iff rst_core_n === 1'b1);
    @(negedge clk_core);
    compare_core = 1;
  end

  initial begin
    #1;
    power_up(test_name == "reset_both" ? RESET_MINIMUM : 40.0);
    case (test_name)
      "workload":   test_workload();
      "impulse":    test_impulse();
      "phase":      test_phase();
      "hold":       test_hold();
      "lms":        test_lms();
      "switch":     test_switch();
      "ring":       test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "servo":      test_servo();
      "delay":      test_delay();
      default:      check(0, $sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    ring.idle(4);
    check(ring.frame_errors == 0, $sformatf("%0d ring frame errors", ring.frame_errors));
    check(core_compared > 0 && ring_compared > 0, "nothing compared");
    $display("SUMMARY test=%s core_cycles=%0d ring_cycles=%0d mismatches=%0d checks=%0d errors=%0d",
             test_name, core_compared, ring_compared, mismatches, checks, errors);
    if (mismatches == 0 && errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
