// =============================================================================
// rfe_eq_row.sv : transposed tap row of one reader
// =============================================================================

module rfe_eq_row #(
  parameter int EQ_TAPS = 20,
  parameter int WIDTH   = 23
) (
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  hold_next,

  input  logic [7:0]            sample_even,
  input  logic [7:0]            sample_odd,
  input  logic                  error_even,
  input  logic                  error_odd,

  input  logic                  lms_en,
  input  logic [7:0]            mu_step,
  input  logic                  ctx_load,
  input  logic [EQ_TAPS*10-1:0] ctx_taps,
  output logic [EQ_TAPS*10-1:0] coefficients,

  output logic [WIDTH-1:0]      even_sum,
  output logic [WIDTH-1:2]      even_carry,
  output logic [WIDTH-1:0]      odd_sum,
  output logic [WIDTH-1:2]      odd_carry
);

  // Groups of about three stages, split evenly along the row
  localparam int STAGES = (EQ_TAPS + 1) / 2;
  localparam int GROUPS = (STAGES + 2) / 3;

  logic             group_hold [GROUPS];
  logic             group_even_sign [GROUPS];
  logic             group_odd_sign [GROUPS];
  logic             sign_even_chain [GROUPS+1];
  logic             sign_odd_chain [GROUPS+1];
  logic [WIDTH-1:0] even_sum_chain [GROUPS+1];
  logic [WIDTH-1:2] even_carry_chain [GROUPS+1];
  logic [WIDTH-1:0] odd_sum_chain [GROUPS+1];
  logic [WIDTH-1:2] odd_carry_chain [GROUPS+1];

  // ---------------------------------------------------------------------------
  // Broadcast source B1
  // ---------------------------------------------------------------------------

  // B1 stands at the west end, beside the last group, and uses its hold copy
  logic       source_advance;
  logic       source_clk;
  logic [7:0] even_sample;
  logic [7:0] odd_sample;
  logic [7:0] previous_sample;

  assign source_advance = ~group_hold[GROUPS-1] | core_rst;

  rfe_clock_gate u_source_gate (
    .clk         (clk_core),
    .enable      (source_advance),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (core_rst) begin
      even_sample <= '0;
      odd_sample <= '0;
      previous_sample <= '0;
    end else begin
      even_sample <= sample_even;
      odd_sample <= sample_odd;
      previous_sample <= odd_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the sample sign delay line
  // ---------------------------------------------------------------------------

  // Four updates of the even sign and five of the odd sign, taken from the
  // first group's B2, before stage 0 keeps the next element.
  logic       head_advance;
  logic       head_clk;
  logic [3:0] head_even;
  logic [4:0] head_odd;

  assign head_advance = ~group_hold[0] | core_rst;

  rfe_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_advance),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (core_rst) begin
      head_even <= '0;
      head_odd <= '0;
    end else begin
      head_even <= {head_even[2:0], group_even_sign[0]};
      head_odd <= {head_odd[3:0], group_odd_sign[0]};
    end
  end

  assign sign_even_chain[0] = head_even[3];
  assign sign_odd_chain[0] = head_odd[4];

  // ---------------------------------------------------------------------------
  // Groups, group 0 at the east end
  // ---------------------------------------------------------------------------

  assign even_sum_chain[GROUPS] = '0;
  assign even_carry_chain[GROUPS] = '0;
  assign odd_sum_chain[GROUPS] = '0;
  assign odd_carry_chain[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int FIRST_STAGE = g * STAGES / GROUPS;
    localparam int LAST_STAGE = (g + 1) * STAGES / GROUPS - 1;
    localparam int FIRST_TAP = 2 * FIRST_STAGE;
    localparam int END_TAP = (2 * LAST_STAGE + 2 > EQ_TAPS) ? EQ_TAPS : 2 * LAST_STAGE + 2;
    localparam int TAPS = END_TAP - FIRST_TAP;

    rfe_eq_group #(
      .WIDTH  (WIDTH),
      .STAGES (LAST_STAGE - FIRST_STAGE + 1),
      .TAPS   (TAPS)
    ) u_group (
      .clk_core        (clk_core),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .hold_next       (hold_next),
      .hold            (group_hold[g]),
      .even_sample     (even_sample),
      .odd_sample      (odd_sample),
      .previous_sample (previous_sample),
      .even_sign       (group_even_sign[g]),
      .odd_sign        (group_odd_sign[g]),
      .error_even_in   (error_even),
      .error_odd_in    (error_odd),
      .sign_even_in    (sign_even_chain[g]),
      .sign_odd_in     (sign_odd_chain[g]),
      .sign_even_out   (sign_even_chain[g+1]),
      .sign_odd_out    (sign_odd_chain[g+1]),
      .lms_en          (lms_en),
      .mu_step         (mu_step),
      .ctx_load        (ctx_load),
      .ctx_taps        (ctx_taps[10*FIRST_TAP +: 10*TAPS]),
      .coefficients    (coefficients[10*FIRST_TAP +: 10*TAPS]),
      .even_sum_in     (even_sum_chain[g+1]),
      .even_carry_in   (even_carry_chain[g+1]),
      .odd_sum_in      (odd_sum_chain[g+1]),
      .odd_carry_in    (odd_carry_chain[g+1]),
      .even_sum        (even_sum_chain[g]),
      .even_carry      (even_carry_chain[g]),
      .odd_sum         (odd_sum_chain[g]),
      .odd_carry       (odd_carry_chain[g])
    );
  end

  assign even_sum = even_sum_chain[0];
  assign even_carry = even_carry_chain[0];
  assign odd_sum = odd_sum_chain[0];
  assign odd_carry = odd_carry_chain[0];

endmodule
