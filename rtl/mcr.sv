// Top of the multicast remote-store replicator, with its slices and the shared logic between them.
module mcr #(
  parameter int NUM_SLICES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_st_valid,
  output logic         core_st_ready,
  input  logic [255:0] core_st_data,
  input  logic [63:0]  core_st_cmd,
  output logic         core_cpl_valid,
  input  logic         core_cpl_ready,
  output logic [15:0]  core_cpl_data,
  output logic         rtr_n_valid,
  output logic [287:0] rtr_n_flit,
  input  logic         rtr_n_credit,
  output logic         rtr_e_valid,
  output logic [287:0] rtr_e_flit,
  input  logic         rtr_e_credit,
  output logic         rtr_s_valid,
  output logic [287:0] rtr_s_flit,
  input  logic         rtr_s_credit,
  output logic         rtr_w_valid,
  output logic [287:0] rtr_w_flit,
  input  logic         rtr_w_credit,
  input  logic         ack_valid,
  input  logic [31:0]  ack_data,
  output logic         ack_credit,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic core_reset_n;   // synchronized, top logic
  logic ring_reset_n;   // synchronized, ring node

  mcr_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  mcr_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  // SLICE SIGNALS
  logic                         slice_reset_n;   // one register after core_reset_n
  logic [NUM_SLICES-1:0]        in_valid;
  logic                         in_first;
  logic [255:0]                 in_data;
  logic [63:0]                  in_cmd;
  logic [NUM_SLICES-1:0]        slice_ack_valid;
  logic [31:0]                  slice_ack_data;
  logic [NUM_SLICES-1:0]        out_valid;
  logic [NUM_SLICES-1:0][287:0] out_flit;
  logic [NUM_SLICES-1:0][1:0]   out_channel;
  logic [NUM_SLICES-1:0]        out_credit;
  logic [NUM_SLICES-1:0]        cpl_valid;
  logic [NUM_SLICES-1:0][15:0]  cpl_data;
  logic [NUM_SLICES-1:0]        cpl_credit;
  logic [NUM_SLICES-1:0]        free_entries_valid;
  logic [NUM_SLICES-1:0][3:0]   free_entries;
  logic [NUM_SLICES-1:0]        free_id;
  logic [NUM_SLICES-1:0]        free_alloc;
  logic [NUM_SLICES-1:0]        stat_fatal;
  logic [NUM_SLICES-1:0][2:0]   stat_corrected;
  logic [NUM_SLICES-1:0][2:0]   stat_uncorrect;
  logic [NUM_SLICES-1:0]        stat_ack_dropped;
  logic [NUM_SLICES-1:0]        stat_rejected;
  logic [NUM_SLICES-1:0]        stat_inj_taken;
  logic [NUM_SLICES-1:0]        inj_valid;
  logic [NUM_SLICES-1:0][1:0]   slice_scan_out;

  // CONFIGURATION SIGNALS
  logic       enable;
  logic [3:0] tile_x;
  logic [2:0] tile_y;
  logic       ack_open;
  logic [1:0] inj_word;
  logic       inj_all;
  logic       inj_double;
  logic [6:0] inj_bit;

  // CROSSBAR SIGNALS
  logic [3:0]        channel_valid;
  logic [3:0][287:0] channel_flit;
  logic [3:0]        channel_credit;
  logic              store_started;
  logic              ack_unmapped;

  // RING HANDSHAKE
  logic        ring_request;
  logic        ring_write;
  logic [5:0]  ring_address;
  logic [31:0] ring_data;
  logic        ring_acknowledge;
  logic        ring_error;
  logic [31:0] ring_response;

  // SLICES
  // The slices leave reset two cycles after the top's own logic, through this register
  // and the slice's own.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    mcr_slice u_slice (
      .clk                (core_clk),
      .rst_n              (slice_reset_n),
      .slice_id           (3'(k)),
      .in_valid           (in_valid[k]),
      .in_first           (in_first),
      .in_data            (in_data),
      .in_cmd             (in_cmd),
      .cfg_tile_x         (tile_x),
      .cfg_tile_y         (tile_y),
      .cfg_ack_open       (ack_open),
      .cfg_inj_valid      (inj_valid[k]),
      .cfg_inj_word       (inj_word),
      .cfg_inj_all        (inj_all),
      .cfg_inj_double     (inj_double),
      .cfg_inj_bit        (inj_bit),
      .ack_valid          (slice_ack_valid[k]),
      .ack_data           (slice_ack_data),
      .out_valid          (out_valid[k]),
      .out_flit           (out_flit[k]),
      .out_channel        (out_channel[k]),
      .out_credit         (out_credit[k]),
      .cpl_valid          (cpl_valid[k]),
      .cpl_data           (cpl_data[k]),
      .cpl_credit         (cpl_credit[k]),
      .free_entries_valid (free_entries_valid[k]),
      .free_entries       (free_entries[k]),
      .free_id            (free_id[k]),
      .free_alloc         (free_alloc[k]),
      .stat_fatal         (stat_fatal[k]),
      .stat_corrected     (stat_corrected[k]),
      .stat_uncorrect     (stat_uncorrect[k]),
      .stat_ack_dropped   (stat_ack_dropped[k]),
      .stat_rejected      (stat_rejected[k]),
      .stat_inj_taken     (stat_inj_taken[k]),
      .scan_en            (scan_en),
      .scan_in            (scan_in[2*k+1:2*k]),
      .scan_out           (slice_scan_out[k])
    );
  end

  // SCAN
  // Chains 16 to 20 belong to the top and are stitched after synthesis.
  logic [20:0] unused_scan_in;

  always_comb begin
    scan_out = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      scan_out[2*k +: 2] = slice_scan_out[k];
    end
  end

  assign unused_scan_in = scan_in;

  // INGRESS STEERING
  mcr_steering #(
    .NUM_SLICES (NUM_SLICES)
  ) u_steering (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .core_st_valid      (core_st_valid),
    .core_st_ready      (core_st_ready),
    .core_st_data       (core_st_data),
    .core_st_cmd        (core_st_cmd),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_data            (in_data),
    .in_cmd             (in_cmd),
    .free_entries_valid (free_entries_valid),
    .free_entries       (free_entries),
    .free_id            (free_id),
    .free_alloc         (free_alloc),
    .stat_fatal         (stat_fatal),
    .store_started      (store_started)
  );

  // CROSSBAR
  assign channel_credit = {rtr_w_credit, rtr_s_credit, rtr_e_credit, rtr_n_credit};

  mcr_crossbar #(
    .NUM_SLICES (NUM_SLICES)
  ) u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slice_valid    (out_valid),
    .slice_flit     (out_flit),
    .slice_channel  (out_channel),
    .slice_credit   (out_credit),
    .channel_valid  (channel_valid),
    .channel_flit   (channel_flit),
    .channel_credit (channel_credit)
  );

  assign rtr_n_valid = channel_valid[0];
  assign rtr_n_flit = channel_flit[0];
  assign rtr_e_valid = channel_valid[1];
  assign rtr_e_flit = channel_flit[1];
  assign rtr_s_valid = channel_valid[2];
  assign rtr_s_flit = channel_flit[2];
  assign rtr_w_valid = channel_valid[3];
  assign rtr_w_flit = channel_flit[3];

  // ACKNOWLEDGMENT DEMUX
  mcr_ack_demux #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ack_demux (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .ack_valid       (ack_valid),
    .ack_data        (ack_data),
    .ack_credit      (ack_credit),
    .slice_ack_valid (slice_ack_valid),
    .slice_ack_data  (slice_ack_data),
    .unmapped        (ack_unmapped)
  );

  // COMPLETION MERGE
  mcr_completion_merge #(
    .NUM_SLICES (NUM_SLICES)
  ) u_completion_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_credit     (cpl_credit),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (core_cpl_ready),
    .core_cpl_data  (core_cpl_data)
  );

  // REGISTER RING
  mcr_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_rst_n      (core_reset_n),
    .request         (ring_request),
    .request_write   (ring_write),
    .request_address (ring_address),
    .request_data    (ring_data),
    .acknowledge     (ring_acknowledge),
    .response_error  (ring_error),
    .response_data   (ring_response)
  );

  mcr_registers #(
    .NUM_SLICES (NUM_SLICES)
  ) u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_data        (ring_data),
    .ring_acknowledge (ring_acknowledge),
    .ring_error       (ring_error),
    .ring_response    (ring_response),
    .store_started    (store_started),
    .channel_valid    (channel_valid),
    .ack_unmapped     (ack_unmapped),
    .stat_corrected   (stat_corrected),
    .stat_uncorrect   (stat_uncorrect),
    .stat_ack_dropped (stat_ack_dropped),
    .stat_rejected    (stat_rejected),
    .stat_fatal       (stat_fatal),
    .stat_inj_taken   (stat_inj_taken),
    .enable           (enable),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .ack_open         (ack_open),
    .inj_valid        (inj_valid),
    .inj_word         (inj_word),
    .inj_all          (inj_all),
    .inj_double       (inj_double),
    .inj_bit          (inj_bit)
  );

  // Acknowledge, response and error bit held until the request falls, through a core reset too.
  // Icarus Verilog, which runs the four-state test, parses no concurrent assertion.
`ifndef __ICARUS__
  assert property (@(posedge core_clk) disable iff (!ring_rst_n)
                   $past(ring_acknowledge) && $past(ring_request)
                   |-> ring_acknowledge && $stable(ring_response) && $stable(ring_error));
`endif

endmodule
