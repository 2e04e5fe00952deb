// =============================================================================
// rfe_ring.sv : register ring node and ring side of the handshake
// =============================================================================

module rfe_ring #(
  parameter int EQ_TAPS = 20
) (
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        rst_core_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [31:0] ring_out_data,

  output logic        ring_req,
  output logic [1:0]  ring_cmd,
  output logic [13:0] ring_addr,
  output logic [63:0] ring_wdata,
  input  logic        ring_ack,
  input  logic [31:0] ring_rdata
);

  localparam int TAP_MACROS = (EQ_TAPS + 2) / 3;

  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_FETCH = 2'd2;
  localparam logic [1:0] CMD_UNUSED = 2'd3;

  // Ring reset leaves the node in drop, which is the zero state
  typedef enum logic [2:0] {
    NODE_DROP       = 3'd0,
    NODE_IDLE       = 3'd1,
    NODE_WRITE_DATA = 3'd2,
    NODE_REQUEST    = 3'd3,
    NODE_READ_DONE  = 3'd4,
    NODE_READ_ERROR = 3'd5
  } node_state_t;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_seen;
  logic core_running;
  logic core_in_reset;

  rfe_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_ring),
    .d   (ring_ack),
    .q   (ack_seen)
  );

  rfe_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_ring),
    .d   (rst_core_n),
    .q   (core_running)
  );

  assign core_in_reset = ~core_running;

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic        header;
  logic [1:0]  command;
  logic [5:0]  hop;
  logic [15:0] address;
  logic        arrived;

  assign header = ring_in_valid & ring_in_header;
  assign command = ring_in_data[31:30];
  assign hop = ring_in_data[29:24];
  assign address = ring_in_data[15:0];
  assign arrived = header & (hop == 6'd0) & ~ring_rst;

  // Address map
  logic context_address;
  logic control_address;
  logic node_address;
  logic mapped;
  logic staging_write;
  logic core_access;

  assign context_address = (address[15:13] == 3'd0) &
                           (address[12] ? (address[11:9] < 3'd3) : (32'(address[11:9]) < TAP_MACROS));
  assign control_address = address[15:2] == 14'h0800;
  assign node_address = address == 16'h3000;
  assign mapped = context_address | control_address | node_address;
  assign staging_write = context_address & ~address[0] & (command == CMD_WRITE);
  assign core_access = (context_address | control_address) & ~staging_write;

  // ---------------------------------------------------------------------------
  // Answer to a header
  // ---------------------------------------------------------------------------

  node_state_t state;
  logic        request_failed;
  logic [1:0]  request_command;
  logic        read_pending;

  logic        answer_taken;
  logic        answer_busy;
  logic        answer_error;
  logic        answer_ready;
  logic        accept;
  logic        release_result;

  // A read stays pending through request and drop until its result or
  // failure is held; after a ring reset the command is a write
  assign read_pending = ((state == NODE_REQUEST) | (state == NODE_DROP)) & (request_command == CMD_READ);

  // First matching row wins
  always_comb begin
    answer_taken = 1'b0;
    answer_busy = 1'b0;
    answer_error = 1'b0;
    answer_ready = 1'b0;

    if (command == CMD_UNUSED) begin
      answer_error = 1'b1;
    end else if (command == CMD_FETCH) begin
      if (state == NODE_READ_DONE) begin
        answer_taken = 1'b1;
        answer_ready = 1'b1;
      end else if (state == NODE_READ_ERROR) begin
        answer_error = 1'b1;
      end else if (read_pending) begin
        answer_busy = 1'b1;
      end else begin
        answer_error = 1'b1;
      end
    end else if (!mapped) begin
      answer_error = 1'b1;
    end else if (core_access && core_in_reset) begin
      answer_error = 1'b1;
    end else if (state != NODE_IDLE) begin
      answer_busy = 1'b1;
    end else begin
      answer_taken = 1'b1;
    end
  end

  assign accept = arrived & answer_taken & (command != CMD_FETCH);
  assign release_result = arrived & (command == CMD_FETCH);

  // ---------------------------------------------------------------------------
  // Node state and handshake
  // ---------------------------------------------------------------------------

  logic        write_lost;
  logic [31:0] staging;
  logic [31:0] write_word;
  logic [31:0] read_buffer;
  logic        fill_next;
  logic        held_node;
  logic        held_staging;

  // Only mapped addresses are held, all below 0x4000, so bit 13 clear
  // means a context word
  assign held_node = ring_addr == 14'h3000;
  assign held_staging = ~ring_addr[13] & ~ring_addr[0];

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      state <= NODE_DROP;
      ring_req <= 1'b0;
      request_command <= '0;
      request_failed <= 1'b0;
      ring_addr <= '0;
      write_word <= '0;
      staging <= '0;
      write_lost <= 1'b0;
      fill_next <= 1'b0;
    end else begin
      fill_next <= arrived & answer_ready;

      case (state)
        NODE_IDLE: begin
          if (accept) begin
            request_command <= command;
            ring_addr <= address[13:0];
            request_failed <= 1'b0;
            if (command == CMD_WRITE) begin
              state <= NODE_WRITE_DATA;
            end else if (node_address) begin
              state <= NODE_READ_DONE;
            end else begin
              ring_req <= 1'b1;
              state <= NODE_REQUEST;
            end
          end
        end

        // The data word follows its header in the very next cycle
        NODE_WRITE_DATA: begin
          if (held_node) begin
            write_lost <= write_lost & ~ring_in_data[0];
            state <= NODE_IDLE;
          end else if (held_staging) begin
            staging <= ring_in_data;
            state <= NODE_IDLE;
          end else begin
            write_word <= ring_in_data;
            ring_req <= 1'b1;
            state <= NODE_REQUEST;
          end
        end

        // A seen acknowledge is success even when the core-reset flag
        // arrives in the same cycle, because the read data has no reset
        NODE_REQUEST: begin
          if (ack_seen) begin
            ring_req <= 1'b0;
            state <= NODE_DROP;
          end else if (core_in_reset) begin
            ring_req <= 1'b0;
            request_failed <= 1'b1;
            if (request_command == CMD_WRITE) begin
              write_lost <= 1'b1;
            end
            state <= NODE_DROP;
          end
        end

        NODE_DROP: begin
          if (!ack_seen) begin
            if (request_command != CMD_READ) begin
              state <= NODE_IDLE;
            end else if (request_failed) begin
              state <= NODE_READ_ERROR;
            end else begin
              state <= NODE_READ_DONE;
            end
          end
        end

        NODE_READ_DONE, NODE_READ_ERROR: begin
          if (release_result) begin
            state <= NODE_IDLE;
          end
        end

        default: begin
          state <= NODE_DROP;
        end
      endcase
    end
  end

  // The data word stands above the staging word, so a control write
  // carries its value in the upper half
  assign ring_cmd = request_command;
  assign ring_wdata = {write_word, staging};

  // Read result from the core or from NODE, without reset
  always_ff @(posedge clk_ring) begin
    if (state == NODE_IDLE && accept && command == CMD_READ && node_address) begin
      read_buffer <= {30'd0, core_in_reset, write_lost};
    end else if (state == NODE_REQUEST && ack_seen) begin
      read_buffer <= ring_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding registers, no reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    ring_out_valid <= ring_in_valid;
    ring_out_header <= ring_in_header;
    // Only a valid data word is filled, so a missing data word cannot
    // cost another transaction its header or its data
    if (header) begin
      ring_out_data <= {command,
                        hop - 6'd1,
                        ring_in_data[23:20] | ({answer_taken, answer_busy, answer_error, answer_ready} & {4{arrived}}),
                        ring_in_data[19:0]};
    end else if (fill_next && ring_in_valid) begin
      ring_out_data <= read_buffer;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
