// =============================================================================
// rfe_scan_tb.sv : scan shift test of the final netlist
// =============================================================================

module rfe_scan_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam time PERIOD = 10ns;

  logic        clk = 0;
  logic        scan_en = 1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Both clocks shift in step, core and ring alike
  always #(PERIOD / 2) clk = ~clk;

  rfe u_rfe (
    .clk_core        (clk),
    .clk_ring        (clk),
    .rst_core_n      (1'b1),
    .rst_ring_n      (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .afe_adc_a       ('0),
    .afe_adc_b       ('0),
    .fmt_servo_gate  (1'b0),
    .fmt_read_gate   (1'b0),
    .fmt_band        ('0),
    .ring_in_valid   (1'b0),
    .ring_in_header  (1'b0),
    .ring_in_data    ('0),
    .afe_gain_a      (),
    .afe_gain_b      (),
    .afe_offset_a    (),
    .afe_offset_b    (),
    .det_data        (),
    .det_valid       (),
    .fmt_pes         (),
    .fmt_track_id    (),
    .fmt_servo_valid (),
    .fmt_sam_found   (),
    .ring_out_valid  (),
    .ring_out_header (),
    .ring_out_data   ()
  );

  // Stimulus and check
  localparam int MAX_LENGTH = 1024;
  localparam int CYCLES = 2 * MAX_LENGTH;

  logic [15:0] history [CYCLES];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1 || CHAIN_LENGTH[chain] > MAX_LENGTH) $fatal(1, "chain %0d: length %0d out of range", chain, CHAIN_LENGTH[chain]);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // scan_out shows the bit that entered CHAIN_LENGTH edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain])) begin
            if (errors[chain] < 3) $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle,
                scan_out[chain], history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain]);
            errors[chain]++;
          end
        end
      end

      scan_in = 16'($urandom);
      history[cycle] = scan_in;
      @(posedge clk);
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
          checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $display("scan shift: %0d passed, 0 failed", CHAINS);
    $finish;
  end

endmodule
