// =============================================================================
// rfe_context.sv : context macros, switch, write-back and control registers
// =============================================================================

module rfe_context #(
  parameter int EQ_TAPS = 20
) (
  input  logic                      clk_core,
  input  logic                      core_rst,
  input  logic                      scan_en,

  input  logic                      servo_gate_q,
  input  logic [6:0]                band_q,
  input  logic [2*EQ_TAPS*10-1:0]   coefficients,
  input  logic [10:0]               freq,

  input  logic                      ring_req,
  input  logic [1:0]                ring_cmd,
  input  logic [13:0]               ring_addr,
  input  logic [63:0]               ring_wdata,
  output logic                      ring_ack,
  output logic [31:0]               ring_rdata,

  output logic                      ctx_load,
  output logic [2*EQ_TAPS*10-1:0]   ctx_taps,
  output logic [16:0]               ctx_phase_a,
  output logic [16:0]               ctx_phase_b,
  output logic [10:0]               ctx_freq,
  output logic [9:0]                ctx_delay_a,
  output logic [9:0]                ctx_delay_b,
  output logic [7:0]                ctx_gain_a,
  output logic [7:0]                ctx_gain_b,
  output logic [7:0]                ctx_offset_a,
  output logic [7:0]                ctx_offset_b,
  output logic [6:0]                ctx_target_a,
  output logic [6:0]                ctx_target_b,
  output logic [63:0]               ctx_servo,

  output logic [7:0]                mu_step,
  output logic [6:0]                slicer_threshold,
  output logic [6:0]                target_level,
  output logic [3:0]                sp,
  output logic [3:0]                sf,
  output logic [3:0]                gain_step,
  output logic [3:0]                offset_step
);

  localparam int TAP_MACROS = (EQ_TAPS + 2) / 3;
  localparam int MACROS = TAP_MACROS + 3;
  localparam int MACRO_BITS = $clog2(MACROS);
  localparam int READER_A = TAP_MACROS;
  localparam int READER_B = TAP_MACROS + 1;
  localparam int SERVO = TAP_MACROS + 2;

  // ---------------------------------------------------------------------------
  // Core side of the ring handshake
  // ---------------------------------------------------------------------------

  logic        request_seen;
  logic        request_pending;
  logic        macro_issued;
  logic        macro_access;
  logic        request_capture;
  logic        request_write;
  logic [13:0] request_address;
  logic [63:0] request_data;

  rfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (ring_req),
    .q   (request_seen)
  );

  assign request_capture = request_seen & ~ring_ack & ~request_pending;

  rfe_context_stage #(
    .WIDTH (15)
  ) u_request_address (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (request_capture),
    .d        ({ring_cmd == 2'd0, ring_addr}),
    .q        ({request_write, request_address})
  );

  rfe_context_stage #(
    .WIDTH (64)
  ) u_request_data (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (request_capture),
    .d        (ring_wdata),
    .q        (request_data)
  );

  // Request decode
  logic                  request_control;
  logic [1:0]            request_register;
  logic [MACRO_BITS-1:0] request_macro;
  logic [7:0]            request_entry;
  logic                  request_upper;
  logic                  request_tap;

  assign request_control = request_address[13];
  assign request_register = request_address[1:0];
  assign request_tap = ~request_address[12];
  assign request_macro = request_tap ? MACRO_BITS'(request_address[11:9]) : MACRO_BITS'(READER_A) + MACRO_BITS'(request_address[10:9]);
  assign request_entry = request_address[8:1];
  assign request_upper = request_address[0];

  // ---------------------------------------------------------------------------
  // Switch sequence
  // ---------------------------------------------------------------------------

  // switch_step[k] is high in the cycle after edge k of a switch
  logic [8:1] switch_step;
  logic       switch_busy;
  logic       switch_due;
  logic       switch_ended;
  logic       switch_start;
  logic       contexts_enabled;
  logic       context_in_use;
  logic [7:0] entry_in_use;
  logic [7:0] entry_index;
  logic [TAP_MACROS-1:0] writeback_armed;
  logic [TAP_MACROS-1:0] writeback_pending;
  logic [6:0]            writeback_band;
  logic [TAP_MACROS-1:0] tap_write_in_use;

  assign switch_busy = |switch_step;
  assign switch_due = contexts_enabled & (~context_in_use | (servo_gate_q != entry_in_use[7]));

  // Ring accesses take the macros between switches. An access that waited
  // for a switch goes in the first idle cycle after it, ahead of the next
  // switch, so back-to-back switches cannot starve it. The macros have no
  // reset, so no access is issued at an edge at which the core reset is
  // active.
  assign macro_access = ~core_rst & request_seen & request_pending & ~request_control & ~macro_issued
                      & ~switch_busy & (switch_ended | ~switch_due);
  assign switch_start = ~switch_busy & switch_due & ~macro_access;
  // A ring write to a tap word of the entry in use cancels that word's
  // write-back alone, at the edge at which it reaches the macro
  for (genvar n = 0; n < TAP_MACROS; n++) begin : gen_tap_write
    assign tap_write_in_use[n] = macro_access & request_write & request_tap & (request_macro == MACRO_BITS'(n))
                               & (request_entry == entry_in_use);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      switch_step <= '0;
      switch_ended <= 1'b0;
      entry_index <= '0;
      writeback_pending <= '0;
      writeback_band <= '0;
      context_in_use <= 1'b0;
      entry_in_use <= '0;
      writeback_armed <= '0;
    end else begin
      switch_step <= {switch_step[7:1], switch_start};
      switch_ended <= switch_step[8];

      if (switch_start) begin
        entry_index <= {servo_gate_q, band_q};
        writeback_pending <= writeback_armed;
        writeback_band <= entry_in_use[6:0];
      end

      if (switch_step[5]) begin
        context_in_use <= 1'b1;
        entry_in_use <= entry_index;
        writeback_armed <= {TAP_MACROS{~entry_index[7]}};
      end else begin
        writeback_armed <= writeback_armed & ~tap_write_in_use;
      end
    end
  end

  assign ctx_load = switch_step[5];

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic              macro_read_switch;
  logic [TAP_MACROS-1:0] macro_writeback;
  logic [7:0]        macro_address;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [63:0]       macro_read_data [MACROS];

  assign macro_read_switch = switch_step[1];
  // A switch writes back only the tap words that are still armed
  assign macro_writeback = {TAP_MACROS{~core_rst & switch_step[8]}} & writeback_pending;

  always_comb begin
    if (switch_step[1]) begin
      macro_address = entry_index;
    end else if (switch_step[8]) begin
      macro_address = {1'b0, writeback_band};
    end else begin
      macro_address = request_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      macro_enable[i] = macro_read_switch | (macro_access & (request_macro == MACRO_BITS'(i)));
      macro_write[i] = macro_access & request_write & (request_macro == MACRO_BITS'(i));
      if (i < TAP_MACROS) begin
        macro_enable[i] = macro_enable[i] | macro_writeback[i];
        macro_write[i] = macro_write[i] | macro_writeback[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap macros, distribution and write-back gather
  // ---------------------------------------------------------------------------

  // Tap macro n holds taps 3n to 3n+2 of reader a in bits 29:0 and of
  // reader b in bits 59:30, with taps past EQ_TAPS - 1 written as zero
  for (genvar n = 0; n < TAP_MACROS; n++) begin : gen_tap
    localparam int TAPS = (EQ_TAPS - 3 * n < 3) ? EQ_TAPS - 3 * n : 3;
    localparam int WIDTH = 10 * TAPS;
    localparam int LOW_A = 30 * n;
    localparam int LOW_B = 10 * EQ_TAPS + 30 * n;

    logic [2*WIDTH-1:0] read_rank;
    logic [2*WIDTH-1:0] first_rank;
    logic [2*WIDTH-1:0] second_rank;
    logic [2*WIDTH-1:0] captured;
    logic [2*WIDTH-1:0] first_gather;
    logic [2*WIDTH-1:0] second_gather;
    logic [63:0]        gather_word;
    logic [63:0]        write_data;

    assign gather_word = {4'd0, 30'(second_gather[WIDTH +: WIDTH]), 30'(second_gather[0 +: WIDTH])};
    assign write_data = macro_writeback[n] ? gather_word : request_data;

    rfe_sram_256x64 u_sram (
      .clk          (clk_core),
      .chip_enable  (macro_enable[n]),
      .write_enable (macro_write[n]),
      .address      (macro_address),
      .write_data   (write_data),
      .read_data    (macro_read_data[n])
    );

    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_read_rank (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[2]),
      .d        ({macro_read_data[n][30 +: WIDTH], macro_read_data[n][0 +: WIDTH]}),
      .q        (read_rank)
    );

    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_first_rank (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[3]),
      .d        (read_rank),
      .q        (first_rank)
    );

    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_second_rank (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[4]),
      .d        (first_rank),
      .q        (second_rank)
    );

    // The equalizer takes reader a's taps first, then reader b's
    assign ctx_taps[LOW_A +: WIDTH] = second_rank[0 +: WIDTH];
    assign ctx_taps[LOW_B +: WIDTH] = second_rank[WIDTH +: WIDTH];

    // Taps in use, taken at the loading edge before they change
    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_capture (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[5] & writeback_pending[n]),
      .d        ({coefficients[LOW_B +: WIDTH], coefficients[LOW_A +: WIDTH]}),
      .q        (captured)
    );

    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_first_gather (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[6] & writeback_pending[n]),
      .d        (captured),
      .q        (first_gather)
    );

    rfe_context_stage #(.WIDTH(2 * WIDTH)) u_second_gather (
      .clk_core (clk_core),
      .core_rst (core_rst),
      .scan_en  (scan_en),
      .load     (switch_step[7] & writeback_pending[n]),
      .d        (first_gather),
      .q        (second_gather)
    );
  end

  // ---------------------------------------------------------------------------
  // Reader macros
  // ---------------------------------------------------------------------------

  logic [60:0] reader_a_read;
  logic [60:0] reader_a_first;
  logic [60:0] reader_a_second;
  logic [49:0] reader_b_read;
  logic [49:0] reader_b_first;
  logic [49:0] reader_b_second;

  rfe_sram_256x64 u_reader_a_sram (
    .clk          (clk_core),
    .chip_enable  (macro_enable[READER_A]),
    .write_enable (macro_write[READER_A]),
    .address      (macro_address),
    .write_data   (request_data),
    .read_data    (macro_read_data[READER_A])
  );

  rfe_context_stage #(.WIDTH(61)) u_reader_a_read (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[2]),
    .d        (macro_read_data[READER_A][60:0]),
    .q        (reader_a_read)
  );

  rfe_context_stage #(.WIDTH(61)) u_reader_a_first (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[3]),
    .d        (reader_a_read),
    .q        (reader_a_first)
  );

  rfe_context_stage #(.WIDTH(61)) u_reader_a_second (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[4]),
    .d        (reader_a_first),
    .q        (reader_a_second)
  );

  rfe_sram_256x64 u_reader_b_sram (
    .clk          (clk_core),
    .chip_enable  (macro_enable[READER_B]),
    .write_enable (macro_write[READER_B]),
    .address      (macro_address),
    .write_data   (request_data),
    .read_data    (macro_read_data[READER_B])
  );

  rfe_context_stage #(.WIDTH(50)) u_reader_b_read (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[2]),
    .d        (macro_read_data[READER_B][49:0]),
    .q        (reader_b_read)
  );

  rfe_context_stage #(.WIDTH(50)) u_reader_b_first (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[3]),
    .d        (reader_b_read),
    .q        (reader_b_first)
  );

  rfe_context_stage #(.WIDTH(50)) u_reader_b_second (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[4]),
    .d        (reader_b_first),
    .q        (reader_b_second)
  );

  // Reader word fields
  assign ctx_phase_a = reader_a_second[16:0];
  assign ctx_delay_a = reader_a_second[26:17];
  assign ctx_gain_a = reader_a_second[34:27];
  assign ctx_offset_a = reader_a_second[42:35];
  assign ctx_target_a = reader_a_second[49:43];
  assign ctx_freq = reader_a_second[60:50];

  assign ctx_phase_b = reader_b_second[16:0];
  assign ctx_delay_b = reader_b_second[26:17];
  assign ctx_gain_b = reader_b_second[34:27];
  assign ctx_offset_b = reader_b_second[42:35];
  assign ctx_target_b = reader_b_second[49:43];

  // ---------------------------------------------------------------------------
  // Servo macro
  // ---------------------------------------------------------------------------

  logic [63:0] servo_read;
  logic [63:0] servo_first;

  rfe_sram_256x64 u_servo_sram (
    .clk          (clk_core),
    .chip_enable  (macro_enable[SERVO]),
    .write_enable (macro_write[SERVO]),
    .address      (macro_address),
    .write_data   (request_data),
    .read_data    (macro_read_data[SERVO])
  );

  rfe_context_stage #(.WIDTH(64)) u_servo_read (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[2]),
    .d        (macro_read_data[SERVO]),
    .q        (servo_read)
  );

  rfe_context_stage #(.WIDTH(64)) u_servo_first (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[3]),
    .d        (servo_read),
    .q        (servo_first)
  );

  rfe_context_stage #(.WIDTH(64)) u_servo_second (
    .clk_core (clk_core),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .load     (switch_step[4]),
    .d        (servo_first),
    .q        (ctx_servo)
  );

  // ---------------------------------------------------------------------------
  // Control registers and request execution
  // ---------------------------------------------------------------------------

  logic        control_done;
  logic        request_done;
  logic        request_dropped;
  logic [31:0] control_read;
  logic [31:0] macro_word;
  logic [63:0] macro_selected;
  logic [31:0] read_value;
  logic        read_clk;

  // A ring reset can lower req while an access still waits for a switch.
  // That access is dropped without an acknowledge, so the next request is
  // never answered by it.
  assign control_done = request_seen & request_pending & request_control;
  assign request_done = control_done | macro_issued;
  assign request_dropped = ~request_seen & request_pending & ~macro_issued;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      request_pending <= 1'b0;
      macro_issued <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      if (request_capture) begin
        request_pending <= 1'b1;
      end else if (request_done || request_dropped) begin
        request_pending <= 1'b0;
      end

      macro_issued <= macro_access;

      if (request_done) begin
        ring_ack <= 1'b1;
      end else if (!request_seen) begin
        ring_ack <= 1'b0;
      end
    end
  end

  // Control writes carry the ring's data word in the upper half
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mu_step <= 8'h04;
      slicer_threshold <= 7'h20;
      target_level <= 7'h40;
      sp <= 4'h8;
      sf <= 4'hC;
      gain_step <= 4'h1;
      offset_step <= 4'h1;
      contexts_enabled <= 1'b0;
    end else if (control_done && request_write) begin
      case (request_register)
        2'd0: begin
          mu_step <= request_data[39:32];
          slicer_threshold <= request_data[46:40];
          target_level <= request_data[54:48];
        end
        2'd1: begin
          sp <= request_data[35:32];
          sf <= request_data[39:36];
          gain_step <= request_data[43:40];
          offset_step <= request_data[47:44];
        end
        2'd2: begin
          contexts_enabled <= request_data[32];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (request_register)
      2'd0: control_read = {9'd0, target_level, 1'b0, slicer_threshold, mu_step};
      2'd1: control_read = {16'd0, offset_step, gain_step, sf, sp};
      2'd2: control_read = {31'd0, contexts_enabled};
      default: control_read = {5'd0, freq, 5'd0, switch_busy, |writeback_armed, context_in_use, entry_in_use};
    endcase
  end

  // Read-back select, zero for an index past the last macro
  always_comb begin
    macro_selected = '0;
    for (int i = 0; i < MACROS; i++) begin
      if (request_macro == MACRO_BITS'(i)) begin
        macro_selected = macro_read_data[i];
      end
    end
  end

  assign macro_word = request_upper ? macro_selected[63:32] : macro_selected[31:0];
  assign read_value = request_control ? control_read : macro_word;

  // Read data has no reset, so a core reset after the acknowledge cannot
  // clear a word that the ring side is about to take
  rfe_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (request_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_rdata <= read_value;
  end

endmodule
