// =============================================================================
// rfe_capture_reader.sv : ADC register and alignment delay of one reader
// =============================================================================

module rfe_capture_reader (
  input  logic        clk_core,
  input  logic        core_rst,

  input  logic [13:0] afe_adc,

  input  logic [1:0]  group_phase,
  input  logic [7:0]  group_count,
  input  logic [6:0]  write_address,

  input  logic        ctx_load,
  input  logic [9:0]  ctx_delay,

  output logic [13:0] adc_pair,
  output logic [13:0] window_pair
);

  // ---------------------------------------------------------------------------
  // ADC port register and word assembly
  // ---------------------------------------------------------------------------

  logic [13:0] staged_pair_1;
  logic [13:0] staged_pair_2;
  logic [13:0] staged_pair_3;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      adc_pair <= '0;
      staged_pair_1 <= '0;
      staged_pair_2 <= '0;
      staged_pair_3 <= '0;
    end else begin
      adc_pair <= afe_adc;
      staged_pair_1 <= adc_pair;
      staged_pair_2 <= staged_pair_1;
      staged_pair_3 <= staged_pair_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay register
  // ---------------------------------------------------------------------------

  logic [9:0] delay;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      delay <= '0;
    end else if (ctx_load) begin
      delay <= ctx_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  // Taken one edge after the write, from the delay that the write edge
  // left, so that the coarse and fine parts always belong together. A word
  // from before the reset reads as zero.
  logic [6:0] read_address;
  logic       read_zero;
  logic [2:0] read_fine;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_address <= '0;
      read_zero <= 1'b0;
      read_fine <= '0;
    end else if (group_phase == 2'd1) begin
      read_address <= write_address - delay[9:3];
      read_zero <= group_count <= {1'b0, delay[9:3]};
      read_fine <= delay[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Delay macro
  // ---------------------------------------------------------------------------

  // Each group is written once, at the edge after its last pair, and a word
  // is read two edges after each write. That read comes after the newest
  // word it can need is written and before the oldest is overwritten.
  logic        write_enable;
  logic [63:0] write_word;
  logic        read_enable;
  logic [63:0] read_data;

  assign write_enable = (group_phase == 2'd0) && (group_count != 8'd0);
  assign write_word = {8'd0, adc_pair, staged_pair_1, staged_pair_2, staged_pair_3};
  assign read_enable = (group_phase == 2'd2);

  rfe_sram_128x64_1r1w u_delay_memory (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  logic [55:0] read_word;
  logic [7:0]  read_spare_unused;

  assign read_spare_unused = read_data[63:56];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_word <= '0;
    end else if (group_phase == 2'd3) begin
      read_word <= read_data[55:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Group window
  // ---------------------------------------------------------------------------

  // The low half is always the previous group's high half, which after a
  // delay change is the older word of the previous coarse value.
  logic [55:0] window_high;
  logic [55:0] window_low;
  logic [2:0]  window_fine;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      window_high <= '0;
      window_low <= '0;
      window_fine <= '0;
    end else if (group_phase == 2'd0) begin
      window_high <= read_zero ? '0 : read_word;
      window_low <= window_high;
      window_fine <= read_fine;
    end
  end

  // ---------------------------------------------------------------------------
  // Output pair, earlier sample in the low bits
  // ---------------------------------------------------------------------------

  logic [15:0][6:0] window_samples;
  logic [1:0]       pair_slot;
  logic [3:0]       even_index;
  logic [3:0]       odd_index;

  assign window_samples = {window_high, window_low};
  assign pair_slot = group_phase - 2'd1;
  assign even_index = 4'd8 + {1'b0, pair_slot, 1'b0} - {1'b0, window_fine};
  assign odd_index = even_index + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      window_pair <= '0;
    end else begin
      window_pair <= {window_samples[odd_index], window_samples[even_index]};
    end
  end

endmodule
