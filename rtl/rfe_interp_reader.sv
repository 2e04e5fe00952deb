// =============================================================================
// rfe_interp_reader.sv : sample window and interpolator of one reader
// =============================================================================

module rfe_interp_reader (
  input  logic               clk_core,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic [13:0]        window_pair,

  input  logic [15:0]        nco_phase,
  input  logic signed [16:0] reader_phase,
  input  logic               hold,

  output logic signed [7:0]  sample_even,
  output logic signed [7:0]  sample_odd
);

  // ---------------------------------------------------------------------------
  // Sample window W1 to W4
  // ---------------------------------------------------------------------------

  logic [13:0] window_pair_1;
  logic [13:0] window_pair_2;
  logic [13:0] window_pair_3;
  logic [13:0] window_pair_4;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      window_pair_1 <= '0;
      window_pair_2 <= '0;
      window_pair_3 <= '0;
      window_pair_4 <= '0;
    end else begin
      window_pair_1 <= window_pair;
      window_pair_2 <= window_pair_1;
      window_pair_3 <= window_pair_2;
      window_pair_4 <= window_pair_3;
    end
  end

  // Oldest sample at index 0. Indices past 9 are never selected and read
  // as zero, which keeps every read of the array defined.
  logic [15:0][6:0] window_samples;

  assign window_samples = {42'd0, window_pair, window_pair_1, window_pair_2, window_pair_3, window_pair_4};

  // ---------------------------------------------------------------------------
  // Phase split
  // ---------------------------------------------------------------------------

  // The phase is in cycles, so bit 15 of theta is half a cycle, one sample.
  logic [2:0] sample_offset;
  logic [4:0] table_index;
  logic [9:0] theta_residue_unused;
  logic [3:0] first_index;

  assign {sample_offset, table_index, theta_residue_unused} = signed'({2'b00, nco_phase}) + 18'(reader_phase);
  assign first_index = {1'b0, sample_offset + 3'd2};

  logic signed [2:0] coefficient_0;
  logic [6:0]        coefficient_1;
  logic [5:0]        coefficient_2;
  logic signed [2:0] coefficient_3;

  rfe_interp_table u_table (
    .table_index   (table_index),
    .coefficient_0 (coefficient_0),
    .coefficient_1 (coefficient_1),
    .coefficient_2 (coefficient_2),
    .coefficient_3 (coefficient_3)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Reset opens every gate so that a reset never waits on the hold
  logic stage_enable;
  logic clk_select;
  logic clk_product_even;
  logic clk_product_odd;
  logic clk_output;

  assign stage_enable = ~hold | core_rst;

  rfe_clock_gate u_gate_select (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  rfe_clock_gate u_gate_product_even (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_product_even)
  );

  rfe_clock_gate u_gate_product_odd (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_product_odd)
  );

  rfe_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // ---------------------------------------------------------------------------
  // Stage I1: selected samples and coefficient row
  // ---------------------------------------------------------------------------

  // Five samples cover both outputs, the odd output starting one later
  logic signed [4:0][6:0] selected;
  logic signed [2:0]      row_0;
  logic [6:0]             row_1;
  logic [5:0]             row_2;
  logic signed [2:0]      row_3;

  always_ff @(posedge clk_select) begin
    if (core_rst) begin
      selected <= '0;
      row_0 <= '0;
      row_1 <= '0;
      row_2 <= '0;
      row_3 <= '0;
    end else begin
      for (int tap = 0; tap < 5; tap++) begin
        selected[tap] <= window_samples[first_index + 4'(tap)];
      end
      row_0 <= coefficient_0;
      row_1 <= coefficient_1;
      row_2 <= coefficient_2;
      row_3 <= coefficient_3;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage I2: products
  // ---------------------------------------------------------------------------

  logic signed [9:0]  product_even_0;
  logic signed [12:0] product_even_1;
  logic signed [12:0] product_even_2;
  logic signed [9:0]  product_even_3;
  logic signed [9:0]  product_odd_0;
  logic signed [12:0] product_odd_1;
  logic signed [12:0] product_odd_2;
  logic signed [9:0]  product_odd_3;

  always_ff @(posedge clk_product_even) begin
    if (core_rst) begin
      product_even_0 <= '0;
      product_even_1 <= '0;
      product_even_2 <= '0;
      product_even_3 <= '0;
    end else begin
      product_even_0 <= 10'(row_0) * 10'(signed'(selected[0]));
      product_even_1 <= signed'({6'd0, row_1}) * 13'(signed'(selected[1]));
      product_even_2 <= signed'({7'd0, row_2}) * 13'(signed'(selected[2]));
      product_even_3 <= 10'(row_3) * 10'(signed'(selected[3]));
    end
  end

  always_ff @(posedge clk_product_odd) begin
    if (core_rst) begin
      product_odd_0 <= '0;
      product_odd_1 <= '0;
      product_odd_2 <= '0;
      product_odd_3 <= '0;
    end else begin
      product_odd_0 <= 10'(row_0) * 10'(signed'(selected[1]));
      product_odd_1 <= signed'({6'd0, row_1}) * 13'(signed'(selected[2]));
      product_odd_2 <= signed'({7'd0, row_2}) * 13'(signed'(selected[3]));
      product_odd_3 <= 10'(row_3) * 10'(signed'(selected[4]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage I3: sum, round and saturate
  // ---------------------------------------------------------------------------

  function automatic logic signed [7:0] round_saturate(
    input logic signed [9:0]  term_0,
    input logic signed [12:0] term_1,
    input logic signed [12:0] term_2,
    input logic signed [9:0]  term_3
  );
    logic signed [14:0] total;
    logic signed [9:0]  scaled;
    total = 15'(term_0) + 15'(term_1) + 15'(term_2) + 15'(term_3) + 15'sd16;
    scaled = 10'(total >>> 5);
    if (scaled > 10'sd127) begin
      return 8'sd127;
    end else if (scaled < -10'sd128) begin
      return -8'sd128;
    end
    return scaled[7:0];
  endfunction

  always_ff @(posedge clk_output) begin
    if (core_rst) begin
      sample_even <= '0;
      sample_odd <= '0;
    end else begin
      sample_even <= round_saturate(product_even_0, product_even_1, product_even_2, product_even_3);
      sample_odd <= round_saturate(product_odd_0, product_odd_1, product_odd_2, product_odd_3);
    end
  end

endmodule
