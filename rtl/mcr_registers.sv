// Core-domain registers and event counters behind the register ring.
module mcr_registers #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  // ring handshake, request side in the ring_clk domain
  input  logic                        ring_request,
  input  logic                        ring_write,
  input  logic [5:0]                  ring_address,
  input  logic [31:0]                 ring_data,
  output logic                        ring_acknowledge,
  output logic                        ring_error,
  output logic [31:0]                 ring_response,
  // events
  input  logic                        store_started,
  input  logic [3:0]                  channel_valid,
  input  logic                        ack_unmapped,
  input  logic [NUM_SLICES-1:0][2:0]  stat_corrected,
  input  logic [NUM_SLICES-1:0][2:0]  stat_uncorrect,
  input  logic [NUM_SLICES-1:0]       stat_ack_dropped,
  input  logic [NUM_SLICES-1:0]       stat_rejected,
  input  logic [NUM_SLICES-1:0]       stat_fatal,
  input  logic [NUM_SLICES-1:0]       stat_inj_taken,
  // configuration
  output logic                        enable,
  output logic [3:0]                  tile_x,
  output logic [2:0]                  tile_y,
  output logic                        ack_open,
  output logic [NUM_SLICES-1:0]       inj_valid,
  output logic [1:0]                  inj_word,
  output logic                        inj_all,
  output logic                        inj_double,
  output logic [6:0]                  inj_bit
);

  localparam logic [5:0] TILE_POS        = 6'h00;
  localparam logic [5:0] CTRL            = 6'h01;
  localparam logic [5:0] STATUS          = 6'h02;
  localparam logic [5:0] ERR_INJECT      = 6'h03;
  localparam logic [5:0] CNT_STORES      = 6'h04;
  localparam logic [5:0] CNT_FLITS       = 6'h05;
  localparam logic [5:0] CNT_CORRECTED   = 6'h06;
  localparam logic [5:0] CNT_UNCORRECT   = 6'h07;
  localparam logic [5:0] CNT_ACK_DROPPED = 6'h08;
  localparam logic [5:0] CNT_REJECTED    = 6'h09;

  logic                       request_sync;
  logic                       abort;           // the request met a core reset
  logic                       answer;          // the request is answered in this cycle
  logic                       running;         // rst_n one edge later, for the handshake
  logic                       access;
  logic                       write;
  logic [2:0]                 inj_slice;
  logic [NUM_SLICES-1:0]      inj_pending;
  logic [7:0]                 pending;         // inj_pending widened to every slice number
  logic [7:0]                 fatal;
  logic [31:0]                status_value;
  logic [31:0]                inject_value;
  logic [31:0]                inject_written;
  logic [31:0]                read_value;
  logic [31:0]                written_value;
  logic                       inject_arm;
  logic [NUM_SLICES-1:0]      inj_taken;
  logic [16:0]                unused_reserved; // reserved bits of written data
  logic [NUM_SLICES-1:0][2:0] corrected_event;
  logic [NUM_SLICES-1:0][2:0] uncorrect_event;
  logic [NUM_SLICES-1:0]      dropped_event;
  logic [NUM_SLICES-1:0]      rejected_event;
  logic [3:0]                 flit_event;
  logic                       store_event;
  logic                       unmapped_event;
  logic [5:0]                 corrected_sum;
  logic [5:0]                 uncorrect_sum;
  logic [3:0]                 dropped_sum;
  logic [3:0]                 rejected_sum;
  logic [2:0]                 flit_sum;
  logic                       store_sum;
  logic [31:0]                stores;
  logic [31:0]                flits;
  logic [31:0]                corrected;
  logic [31:0]                uncorrect;
  logic [31:0]                ack_dropped;
  logic [31:0]                rejected;

  // HANDSHAKE
  // The ring side holds write, address and data while its request is up. A request
  // that a core reset meets before it is answered is answered after the reset with
  // the error bit and no access. A raised acknowledge and its response are held
  // through a core reset until the request falls, because the ring node may be
  // capturing them.
  mcr_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // The handshake takes the reset from a register of its own. The synchronized reset
  // asserts between edges, and a reset at the answering edge must not split the answer
  // between the acknowledge, the error bit and the response.
  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  assign answer = running && request_sync && !ring_acknowledge;
  assign access = answer && !abort;
  assign write = access && ring_write;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ring_acknowledge <= 1'b0;
      abort <= 1'b0;
    end else if (!running) begin
      abort <= abort || !ring_acknowledge;
    end else if (!ring_acknowledge) begin
      ring_acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ring_error <= abort;
      ring_response <= abort ? 32'd0 : (ring_write ? written_value : read_value);
    end
  end

  assign unused_reserved = {ring_data[30:15], ring_data[11]};

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_x <= 4'd0;
      tile_y <= 3'd0;
      enable <= 1'b0;
      ack_open <= 1'b0;
    end else begin
      if (write && (ring_address == TILE_POS)) begin
        tile_x <= ring_data[3:0];
        tile_y <= ring_data[6:4];
      end
      if (write && (ring_address == CTRL)) begin
        enable <= ring_data[0];
      end
      if (write && (ring_address == CTRL) && ring_data[0]) begin
        ack_open <= 1'b1;
      end
    end
  end

  // ERROR INJECTION
  // Arming sends a pulse to the named slice, and the arm bit reads 1 until that
  // slice reports the injection taken. A slice number beyond the built slices arms nothing.
  assign inject_arm = write && (ring_address == ERR_INJECT) && ring_data[31] && ({1'b0, ring_data[14:12]} < 4'(NUM_SLICES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_word <= 2'd0;
      inj_all <= 1'b0;
      inj_double <= 1'b0;
      inj_bit <= 7'd0;
      inj_slice <= 3'd0;
      inj_valid <= '0;
    end else begin
      if (write && (ring_address == ERR_INJECT)) begin
        inj_word <= ring_data[1:0];
        inj_all <= ring_data[2];
        inj_double <= ring_data[3];
        inj_bit <= ring_data[10:4];
        inj_slice <= ring_data[14:12];
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        inj_valid[k] <= inject_arm && (ring_data[14:12] == 3'(k));
      end
    end
  end

  // The taken flag is registered with the other slice events, so the arm pulse is
  // always set ahead of any clear that follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_pending <= '0;
    end else begin
      inj_pending <= (inj_pending & ~inj_taken) | inj_valid;
    end
  end

  // EVENT PIPELINE
  // Slice events cross the die, so they are registered before they are summed,
  // and the sums are registered before they reach the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= '0;
      uncorrect_event <= '0;
      dropped_event <= '0;
      rejected_event <= '0;
      flit_event <= '0;
      store_event <= 1'b0;
      unmapped_event <= 1'b0;
      inj_taken <= '0;
      fatal <= '0;
    end else begin
      corrected_event <= stat_corrected;
      uncorrect_event <= stat_uncorrect;
      dropped_event <= stat_ack_dropped;
      rejected_event <= stat_rejected;
      flit_event <= channel_valid;
      store_event <= store_started;
      unmapped_event <= ack_unmapped;
      inj_taken <= stat_inj_taken;
      fatal <= 8'(stat_fatal);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_sum <= '0;
      uncorrect_sum <= '0;
      dropped_sum <= '0;
      rejected_sum <= '0;
      flit_sum <= '0;
      store_sum <= 1'b0;
    end else begin
      corrected_sum <= count_sum(corrected_event);
      uncorrect_sum <= count_sum(uncorrect_event);
      dropped_sum <= bit_sum(dropped_event) + {3'd0, unmapped_event};
      rejected_sum <= bit_sum(rejected_event);
      flit_sum <= {2'd0, flit_event[0]} + {2'd0, flit_event[1]} + {2'd0, flit_event[2]} + {2'd0, flit_event[3]};
      store_sum <= store_event;
    end
  end

  function automatic logic [5:0] count_sum(logic [NUM_SLICES-1:0][2:0] counts);
    logic [5:0] total;
    total = 6'd0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      total = total + {3'd0, counts[k]};
    end
    return total;
  endfunction

  function automatic logic [3:0] bit_sum(logic [NUM_SLICES-1:0] events);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      total = total + {3'd0, events[k]};
    end
    return total;
  endfunction

  // COUNTERS
  // A write clears a counter, and the events that reach it in that cycle are lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stores <= 32'd0;
      flits <= 32'd0;
      corrected <= 32'd0;
      uncorrect <= 32'd0;
      ack_dropped <= 32'd0;
      rejected <= 32'd0;
    end else begin
      stores <= (write && (ring_address == CNT_STORES)) ? 32'd0 : stores + {31'd0, store_sum};
      flits <= (write && (ring_address == CNT_FLITS)) ? 32'd0 : flits + {29'd0, flit_sum};
      corrected <= (write && (ring_address == CNT_CORRECTED)) ? 32'd0 : corrected + {26'd0, corrected_sum};
      uncorrect <= (write && (ring_address == CNT_UNCORRECT)) ? 32'd0 : uncorrect + {26'd0, uncorrect_sum};
      ack_dropped <= (write && (ring_address == CNT_ACK_DROPPED)) ? 32'd0 : ack_dropped + {28'd0, dropped_sum};
      rejected <= (write && (ring_address == CNT_REJECTED)) ? 32'd0 : rejected + {28'd0, rejected_sum};
    end
  end

  // READ VALUES
  assign pending = 8'(inj_pending);
  assign status_value = {23'd0, ack_open, fatal};
  assign inject_value = {pending[inj_slice], 16'd0, inj_slice, 1'b0, inj_bit, inj_double, inj_all, inj_word};
  assign inject_written = {inject_arm || pending[ring_data[14:12]], 16'd0, ring_data[14:12], 1'b0, ring_data[10:0]};

  always_comb begin
    case (ring_address)
      TILE_POS:        read_value = {25'd0, tile_y, tile_x};
      CTRL:            read_value = {31'd0, enable};
      STATUS:          read_value = status_value;
      ERR_INJECT:      read_value = inject_value;
      CNT_STORES:      read_value = stores;
      CNT_FLITS:       read_value = flits;
      CNT_CORRECTED:   read_value = corrected;
      CNT_UNCORRECT:   read_value = uncorrect;
      CNT_ACK_DROPPED: read_value = ack_dropped;
      CNT_REJECTED:    read_value = rejected;
      default:         read_value = 32'd0;
    endcase
  end

  // A write answers with the value the register holds after it.
  always_comb begin
    case (ring_address)
      TILE_POS:   written_value = {25'd0, ring_data[6:0]};
      CTRL:       written_value = {31'd0, ring_data[0]};
      STATUS:     written_value = status_value;
      ERR_INJECT: written_value = inject_written;
      default:    written_value = 32'd0;
    endcase
  end

endmodule
