// Register ring node that forwards frames and answers the requests addressed to this tile.
module mcr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // synchronized ring reset
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_rst_n,        // synchronized core reset, core_clk domain
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,       // core_clk domain
  input  logic        response_error,    // core_clk domain, held while acknowledge is 1
  input  logic [31:0] response_data      // core_clk domain, held while acknowledge is 1
);

  localparam logic [5:0] LAST_ADDRESS = 6'h09;
  localparam logic [2:0] LAST_BYTE = 3'd5;
  localparam logic [2:0] UNKNOWN = 3'd7;   // inside a frame whose first byte was not seen

  typedef enum logic [1:0] {
    FORWARD = 2'd0,
    TAKE    = 2'd1,
    DROP    = 2'd2
  } action_t;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ACCESS  = 2'd1,
    REPLY   = 2'd2,
    RELEASE = 2'd3
  } state_t;

  logic        acknowledge_sync;
  logic        core_running;      // core domain out of reset
  logic [2:0]  byte_index;
  action_t     frame_action;
  action_t     action;
  logic        first_byte;
  logic        take_done;
  logic        mapped;
  state_t      state;
  logic        sending;
  logic [2:0]  send_index;
  logic        reply_error;
  logic [31:0] reply_data;
  logic [7:0]  reply_byte;
  logic [7:0]  forward_byte;
  logic        out_valid;

  // SYNCHRONIZERS
  mcr_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mcr_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // FRAME DECODE
  // Bytes are counted from the first valid byte after a gap. A frame that was
  // already running when a reset ended is dropped up to its end, so its tail is
  // never taken for a new frame. A byte 0 that arrives while the node sends its
  // own reply is dropped with its frame, which only follows a misuse of the ring.
  assign first_byte = ring_in_valid && (byte_index == 3'd0);

  always_comb begin
    if (!first_byte) begin
      action = frame_action;
    end else if (sending) begin
      action = DROP;
    end else if (ring_in_data[7] || (ring_in_data[6:0] != 7'd0)) begin
      action = FORWARD;
    end else if (state == IDLE) begin
      action = TAKE;
    end else begin
      action = DROP;
    end
  end

  assign take_done = ring_in_valid && (byte_index == LAST_BYTE) && (frame_action == TAKE);
  assign mapped = (request_address <= LAST_ADDRESS);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= ring_in_valid ? UNKNOWN : 3'd0;
      frame_action <= DROP;
    end else if (!ring_in_valid) begin
      byte_index <= 3'd0;
    end else begin
      byte_index <= (byte_index == LAST_BYTE) ? 3'd0 : (byte_index == UNKNOWN) ? UNKNOWN : byte_index + 3'd1;
      frame_action <= action;
    end
  end

  // REQUEST CAPTURE
  // Written only while the node is idle, so held while the request is up.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && (action == TAKE)) begin
      case (byte_index)
        3'd1: begin
          request_write <= ring_in_data[7];
          request_address <= ring_in_data[5:0];
        end
        3'd2: request_data[7:0] <= ring_in_data;
        3'd3: request_data[15:8] <= ring_in_data;
        3'd4: request_data[23:16] <= ring_in_data;
        3'd5: request_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // HANDSHAKE
  // Four-phase request and acknowledge. The node answers at once with the error
  // bit when the address is not mapped or the core domain is in reset as the
  // request completes. A raised request always waits for the core domain, which
  // alone decides whether an access that meets a core reset is made.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_done) begin
            if (mapped && core_running) begin
              request <= 1'b1;
              state <= ACCESS;
            end else begin
              state <= REPLY;
            end
          end
        end
        ACCESS: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= REPLY;
          end
        end
        REPLY: begin
          if (sending && (send_index == 3'd5) && acknowledge_sync) begin
            state <= RELEASE;
          end else if (sending && (send_index == 3'd5)) begin
            state <= IDLE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The core domain holds its response while acknowledge is up.
  always_ff @(posedge ring_clk) begin
    if ((state == IDLE) && take_done) begin
      reply_error <= 1'b1;
      reply_data <= 32'd0;
    end else if ((state == ACCESS) && acknowledge_sync) begin
      reply_error <= response_error;
      reply_data <= response_data;
    end
  end

  // REPLY
  // The reply starts in a gap of both the input and the output.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_index <= 3'd0;
    end else if (sending) begin
      sending <= (send_index != 3'd5);
      send_index <= send_index + 3'd1;
    end else if ((state == REPLY) && !ring_in_valid && !out_valid) begin
      sending <= 1'b1;
      send_index <= 3'd0;
    end
  end

  always_comb begin
    case (send_index)
      3'd0: reply_byte = 8'h80;
      3'd1: reply_byte = {request_write, reply_error, request_address};
      3'd2: reply_byte = reply_data[7:0];
      3'd3: reply_byte = reply_data[15:8];
      3'd4: reply_byte = reply_data[23:16];
      default: reply_byte = reply_data[31:24];
    endcase
  end

  // OUTPUT REGISTER
  // A request passing through loses one hop; responses and later bytes pass unchanged.
  assign forward_byte = (first_byte && !ring_in_data[7]) ? {1'b0, ring_in_data[6:0] - 7'd1} : ring_in_data;

  // The valid output changes only at ring_clk edges, also when a ring reset
  // starts, because the next tile samples it without a synchronizer.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending || (ring_in_valid && (action == FORWARD));
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= sending ? reply_byte : forward_byte;
  end

  assign ring_out_valid = out_valid;

endmodule
