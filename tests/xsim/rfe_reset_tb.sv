// =============================================================================
// rfe_reset_tb.sv : control outputs known after reset
// =============================================================================

`timescale 1ns / 1ps

module rfe_reset_tb #(
  parameter int EQ_TAPS = 20
);

  localparam realtime CORE_PERIOD = 0.6667;
  localparam realtime RING_PERIOD = 5.0;
  localparam int      RESET_RING_CYCLES = 5;
  localparam int      RUN_RING_CYCLES = 40;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic released = 0;

  logic [7:0]  afe_gain_a, afe_gain_b, afe_offset_a, afe_offset_b;
  logic [15:0] det_data, fmt_pes, fmt_track_id, scan_out;
  logic [31:0] ring_out_data;
  logic        det_valid, fmt_servo_valid, fmt_sam_found, ring_out_valid, ring_out_header;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  rfe #(
    .EQ_TAPS (EQ_TAPS)
  ) u_rfe (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .afe_adc_a       (14'd0),
    .afe_adc_b       (14'd0),
    .afe_gain_a      (afe_gain_a),
    .afe_gain_b      (afe_gain_b),
    .afe_offset_a    (afe_offset_a),
    .afe_offset_b    (afe_offset_b),
    .det_data        (det_data),
    .det_valid       (det_valid),
    .fmt_servo_gate  (1'b0),
    .fmt_read_gate   (1'b0),
    .fmt_band        (7'd0),
    .fmt_pes         (fmt_pes),
    .fmt_track_id    (fmt_track_id),
    .fmt_servo_valid (fmt_servo_valid),
    .fmt_sam_found   (fmt_sam_found),
    .ring_in_valid   (1'b0),
    .ring_in_header  (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Control outputs
  wire [36:0] core_controls = {det_valid, fmt_servo_valid, fmt_sam_found,
                               afe_gain_a, afe_gain_b, afe_offset_a, afe_offset_b};
  wire [1:0]  ring_controls = {ring_out_valid, ring_out_header};

  int core_checks = 0;
  int ring_checks = 0;
  int failures = 0;

  // Checks from the end of the minimum reset on
  always @(negedge clk_core) if (released) begin
    core_checks++;
    if ($isunknown(core_controls)) begin
      if (failures < 5) $display("%t: core control outputs unknown: det_valid %b fmt_servo_valid %b fmt_sam_found %b afe_gain %h %h afe_offset %h %h",
          $realtime, det_valid, fmt_servo_valid, fmt_sam_found, afe_gain_a, afe_gain_b, afe_offset_a, afe_offset_b);
      failures++;
    end
  end

  always @(negedge clk_ring) if (released) begin
    ring_checks++;
    if ($isunknown(ring_controls)) begin
      if (failures < 5) $display("%t: ring control outputs unknown: ring_out_valid %b ring_out_header %b",
          $realtime, ring_out_valid, ring_out_header);
      failures++;
    end
  end

  // Reset and run
  initial begin
    #(CORE_PERIOD / 4);
    if (!$isunknown({core_controls, ring_controls})) $error("reset: the outputs do not start unknown");

    #(RESET_RING_CYCLES * RING_PERIOD - CORE_PERIOD / 4);
    released = 1;
    rst_core_n = 1;
    rst_ring_n = 1;
    #(RUN_RING_CYCLES * RING_PERIOD);

    $display("reset: %0d core and %0d ring checks, %0d with unknown outputs", core_checks, ring_checks, failures);
    if (core_checks == 0 || ring_checks == 0) $error("reset: no output was checked");
    else if (failures != 0) $error("reset: control outputs unknown after reset");
    else $display("reset: 1 passed, 0 failed");
    $finish;
  end

endmodule
