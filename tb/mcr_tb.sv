`timescale 1ns/1ps

module mcr_tb;
  import mcr_ref_pkg::*;

  localparam int RESET_GRACE = 8;        // core cycles for an asserted reset to reach the ports
  localparam int RING_RESET_GRACE = 4;   // ring cycles likewise
  localparam real RING_PERIOD_NS = 10.0;
  // Core reset starts around the last byte of a ring access, in ns from the ring edge that samples it
  localparam real WRITE_SWEEP_FIRST_NS = -32.0;
  localparam real WRITE_SWEEP_STEP_NS = 0.83;
  localparam int WRITE_SWEEP_STEPS = 53;
  localparam real READ_SWEEP_FIRST_NS = 0.3;
  localparam real READ_SWEEP_STEP_NS = 0.71;
  localparam int READ_SWEEP_STEPS = 48;
  localparam int ERROR_LIMIT = 20;
  // Cycles from the east credit return to a rejected store's last beat; the RTL returns both at 13
  localparam int COLLISION_FIRST_OFFSET = 10;
  localparam int COLLISION_OFFSETS = 8;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_st_valid = 1'b0;
  logic core_st_ready;
  logic [255:0] core_st_data = '0;
  logic [63:0] core_st_cmd = '0;
  logic core_cpl_valid;
  logic core_cpl_ready = 1'b0;
  logic [15:0] core_cpl_data;
  logic rtr_n_valid;
  logic [287:0] rtr_n_flit;
  logic rtr_n_credit = 1'b0;
  logic rtr_e_valid;
  logic [287:0] rtr_e_flit;
  logic rtr_e_credit = 1'b0;
  logic rtr_s_valid;
  logic [287:0] rtr_s_flit;
  logic rtr_s_credit = 1'b0;
  logic rtr_w_valid;
  logic [287:0] rtr_w_flit;
  logic rtr_w_credit = 1'b0;
  logic ack_valid = 1'b0;
  logic [31:0] ack_data = '0;
  logic ack_credit;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  mcr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_st_valid  (core_st_valid),
    .core_st_ready  (core_st_ready),
    .core_st_data   (core_st_data),
    .core_st_cmd    (core_st_cmd),
    .core_cpl_valid (core_cpl_valid),
    .core_cpl_ready (core_cpl_ready),
    .core_cpl_data  (core_cpl_data),
    .rtr_n_valid    (rtr_n_valid),
    .rtr_n_flit     (rtr_n_flit),
    .rtr_n_credit   (rtr_n_credit),
    .rtr_e_valid    (rtr_e_valid),
    .rtr_e_flit     (rtr_e_flit),
    .rtr_e_credit   (rtr_e_credit),
    .rtr_s_valid    (rtr_s_valid),
    .rtr_s_flit     (rtr_s_flit),
    .rtr_s_credit   (rtr_s_credit),
    .rtr_w_valid    (rtr_w_valid),
    .rtr_w_flit     (rtr_w_flit),
    .rtr_w_credit   (rtr_w_credit),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_credit     (ack_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  real period_ns = 0.943;
  real watchdog_us = 0.0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: test %s, %0d core cycles, %0d stores taken, %0d errors", test_name, cycle, accept_total,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CLOCKS
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // Ring clock is 100 MHz with an offset, asynchronous to the core clock
  initial begin
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #(1.0);
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run did not end within %0.1f us", watchdog_us));
    finish_run();
  end

  // ====================================================================================================
  // CORE DOMAIN STATE
  // ====================================================================================================

  int cycle = 0;
  bit in_reset = 0;
  bit judging = 0;
  int reset_assert_cycle = 0;
  int reset_release_cycle = 0;

  // router model reset and credits
  int router_delay = 0;                    // edges after the release of core_rst_n
  int grant_delay = 0;                     // idle cycles before the eight initial grants
  int router_release_cycle = -1;
  bit router_active = 0;
  int first_ack_credit_delay = -1;     // from the release of core_rst_n to the first ack_credit pulse
  int ack_credit_pulse_count = 0;
  int ack_credit_last_pulse = 0;
  int ack_credits = 0;
  int ack_credits_lost = 0;

  // registers as software set them
  int tile_x = 0;
  int tile_y = 0;
  int enable_state = 0;                    // 0 off, 1 on, 2 being written
  bit ack_open = 0;
  int fatal_slice = -1;
  int fatal_after_id = 0;
  int tile_x_plan = 0;
  int tile_y_plan = 0;

  // expected counters
  longint expect_stores = 0;
  longint expect_flits = 0;
  longint expect_rejected = 0;
  longint expect_ack_dropped = 0;
  longint expect_corrected_low = 0;
  longint expect_corrected_high = 0;
  longint expect_uncorrect_low = 0;
  longint expect_uncorrect_high = 0;
  bit ecc_counts_unknown = 0;

  // stores
  store_c send_queue [$];
  store_c driving;
  int drive_beat = 0;
  store_c accepted [$];
  store_c by_tag [int];
  store_c by_txn [int];
  store_c slice_current [NUM_SLICES];
  int slice_last_id [NUM_SLICES] = '{default: 0};
  int last_bound_slice = -1;
  int accept_count = 0;
  int accept_total = 0;
  int last_accept_any = -1000;
  int outstanding_judged = 0;
  int rejected_taken = 0;
  int rejected_at_reset = 0;               // rejected_taken when the last core reset began
  bit txn_seen [512] = '{default: 0};
  bit txn_last_gen [512] = '{default: 0};
  int txn_last_rejects [512] = '{default: 0};
  bit tag_busy [4096] = '{default: 0};
  int next_tag = 0;

  // store port drive
  bit st_valid_q = 0;
  int gap_percent = 0;
  int last_accept_cycle = -1000;
  bit last_accept_first = 0;
  bit accepted_now = 0;

  // completion port
  int cpl_ready_percent = 100;
  bit cpl_hold = 0;
  bit cpl_ready_q = 0;
  bit cpl_waiting = 0;
  logic [15:0] cpl_data_q;
  bit cpl_record = 0;
  int cpl_slices [$];                      // slice of each completion while recording, -1 when unknown

  // router channels
  int credits_granted [4] = '{default: 0};
  int credits_usable [4] = '{default: 0};
  int credits_granted_before [4] = '{default: 0};
  int flits_received [4] = '{default: 0};
  int credit_due [4][$];
  bit hold_returns [4] = '{default: 0};
  int held_credits [4] = '{default: 0};
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  int credit_stall_percent = 0;
  int credit_stall_until [4] = '{default: 0};
  bit initial_grant_hold = 0;
  bit next_credit [4] = '{default: 0};
  int channel_last_slice [4] = '{default: -1};
  int channel_record = -1;
  int channel_slices [$];                  // slice of each flit on the recorded channel

  // acknowledgments in the mesh
  ack_c ack_queue [$];
  int ack_order = 0;
  int ack_delay_min = 2;
  int ack_delay_max = 10;
  int ack_duplicate_percent = 0;
  int ack_error_percent = 0;
  int ack_credit_stalls = 0;
  ack_c stale_pool [$];
  bit next_ack_valid = 0;
  bit [31:0] next_ack_data;

  // figures
  int max_latency = -1;
  int window_start = -1;
  int window_length = 1000;
  int window_flits = 0;
  bit window_armed = 0;
  int flits_since_reset [4] = '{default: 0};

  // ====================================================================================================
  // HELPERS
  // ====================================================================================================

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  function automatic int allocate_tag();
    for (int i = 0; i < 4096; i++) begin
      int tag;
      tag = (next_tag + i) % 4096;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        next_tag = (tag + 1) % 4096;
        return tag;
      end
    end
    fail("no free core tag in the bench");
    return 0;
  endfunction

  function automatic store_c make_store(int x0, int x1, int y0, int y1, int len);
    store_c store;
    store = new();
    store.set_command(x0, x1, y0, y1, len, allocate_tag(), 27'($urandom()));
    for (int i = 0; i < 8; i++) store.data[i] = random_data();
    return store;
  endfunction

  function automatic void send(store_c store);
    send_queue.push_back(store);
  endfunction

  // A small random rectangle of up to width x height tiles, other than the own tile alone
  function automatic store_c random_store(int max_width, int max_height, int len_low, int len_high);
    int x0, y0, w, h;
    do begin
      w = $urandom_range(max_width, 1);
      h = $urandom_range(max_height, 1);
      x0 = $urandom_range(MESH_COLUMNS - w, 0);
      y0 = $urandom_range(MESH_ROWS - h, 0);
    end while (w == 1 && h == 1 && x0 == tile_x && y0 == tile_y);
    return make_store(x0, x0 + w - 1, y0, y0 + h - 1, $urandom_range(len_high, len_low));
  endfunction

  // Two neighbouring tiles in one row, neither of them the own tile
  function automatic store_c two_tile_store(int len);
    int x0, y0;
    do begin
      x0 = $urandom_range(MESH_COLUMNS - 2, 0);
      y0 = $urandom_range(MESH_ROWS - 1, 0);
    end while (y0 == tile_y && (x0 == tile_x || x0 + 1 == tile_x));
    return make_store(x0, x0 + 1, y0, y0, len);
  endfunction

  // ====================================================================================================
  // CORE DOMAIN MODEL, ONE STEP PER EDGE
  // ====================================================================================================

  function automatic void on_core_reset();
    foreach (by_tag[tag]) tag_busy[tag] = 1'b0;
    foreach (ack_queue[i]) stale_pool.push_back(ack_queue[i]);
    foreach (by_tag[tag]) begin
      store_c held;
      held = by_tag[tag];
      for (int i = 0; i < held.held_acks.size(); i++) stale_pool.push_back(held.held_acks[i]);
    end
    by_tag.delete();
    by_txn.delete();
    accepted.delete();
    send_queue.delete();
    ack_queue.delete();
    driving = null;
    for (int i = 0; i < NUM_SLICES; i++) begin
      slice_current[i] = null;
      slice_last_id[i] = -1;
    end
    for (int i = 0; i < 512; i++) txn_seen[i] = 1'b0;
    rejected_at_reset = rejected_taken;
    outstanding_judged = 0;
    accept_count = 0;
    tile_x = 0;
    tile_y = 0;
    enable_state = 0;
    ack_open = 1'b0;
    fatal_slice = -1;
    expect_stores = 0;
    expect_flits = 0;
    expect_rejected = 0;
    expect_ack_dropped = 0;
    expect_corrected_low = 0;
    expect_corrected_high = 0;
    expect_uncorrect_low = 0;
    expect_uncorrect_high = 0;
    ecc_counts_unknown = 1'b0;
    cpl_waiting = 1'b0;
    router_active = 1'b0;
    ack_credits = 0;
    last_accept_cycle = -1000;
  endfunction

  function automatic void router_restart();
    ack_credits = 0;
    for (int ch = 0; ch < 4; ch++) begin
      credits_granted[ch] = 0;
      credits_usable[ch] = 0;
      credits_granted_before[ch] = 0;
      flits_received[ch] = 0;
      flits_since_reset[ch] = 0;
      credit_due[ch].delete();
      held_credits[ch] = 0;
      credit_stall_until[ch] = 0;
      if (initial_grant_hold) held_credits[ch] = ROUTER_CREDITS;
      else for (int i = 0; i < ROUTER_CREDITS; i++) credit_due[ch].push_back(cycle + grant_delay);
    end
  endfunction

  function automatic void release_router_credits();
    initial_grant_hold = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      hold_returns[ch] = 1'b0;
      for (int i = 0; i < held_credits[ch]; i++) credit_due[ch].push_back(cycle);
      held_credits[ch] = 0;
    end
  endfunction

  function automatic void track_reset();
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_assert_cycle = cycle;
        on_core_reset();
      end
      router_active = 1'b0;
      router_release_cycle = -1;
      judging = (cycle - reset_assert_cycle) >= RESET_GRACE;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        judging = 1'b1;
        reset_release_cycle = cycle;
        router_release_cycle = cycle + router_delay;
        first_ack_credit_delay = -1;
        ack_credit_pulse_count = 0;
      end
      if (!router_active && router_release_cycle >= 0 && cycle >= router_release_cycle) begin
        router_active = 1'b1;
        router_restart();
      end
    end
  endfunction

  function automatic void check_unknown();
    if (!judging) return;
    if ($isunknown({core_st_ready, core_cpl_valid, rtr_n_valid, rtr_e_valid, rtr_s_valid, rtr_w_valid,
                    ack_credit}))
      fail("unknown value on a valid, ready or credit output");
    if (core_cpl_valid && $isunknown(core_cpl_data)) fail("unknown completion data");
  endfunction

  // STORE PORT
  function automatic void accept_beat(store_c store, int beat);
    if (beat == 0) begin
      store.id = accept_count;
      accept_count++;
      accept_total++;
      store.plan(tile_x, tile_y);
      store.accepted = 1'b1;
      accepted.push_back(store);
      by_tag[store.tag] = store;
      outstanding_judged++;
      expect_stores++;
      if (store.rejected) begin
        expect_rejected++;
        rejected_taken++;
      end
    end
    store.accept_cycle[beat] = cycle;
    store.beats_taken++;
    last_accept_cycle = cycle;
    last_accept_first = (beat == 0);
    last_accept_any = cycle;
  endfunction

  function automatic void monitor_store_port();
    bit mid_store;
    accepted_now = 1'b0;
    if (!judging) return;
    if (in_reset) begin
      if (core_st_ready) fail("core_st_ready is 1 during a core reset");
      return;
    end
    mid_store = driving != null && driving.beats_taken > 0;
    if (core_st_ready) begin
      if (enable_state == 0 && !mid_store) fail("core_st_ready is 1 while CTRL.enable is 0 at a store boundary");
      if (cycle - last_accept_cycle == 1) fail("core_st_ready is 1 in the cycle after a beat");
      if (last_accept_first && cycle - last_accept_cycle <= 3)
        fail("core_st_ready is 1 within three cycles of a first beat");
    end
    if (st_valid_q && core_st_ready) begin
      if (driving == null) begin
        fail("bench drove valid with no store");
        return;
      end
      accepted_now = 1'b1;
      accept_beat(driving, drive_beat);
      drive_beat++;
      if (drive_beat > driving.len) driving = null;
    end
  endfunction

  function automatic bit can_offer(store_c store, int beat);
    if (beat == 0 && store.hold_start) return 1'b0;
    if (beat > 0 && store.pause_after == beat - 1 && !store.resume) return 1'b0;
    return 1'b1;
  endfunction

  // COPY FLITS
  function automatic bit matches_next(int slice, bit [287:0] flit);
    store_c store;
    bit [287:0] expected;
    int channel, copy, step;
    store = slice_current[slice];
    if (store == null) return flit[24];
    store.expected_flit(store.flit_position, expected, channel, copy, step);
    return expected == flit;
  endfunction

  function automatic void make_acks(store_c store, int copy, bit [31:0] header);
    ack_c ack;
    int copies_to_send;
    copies_to_send = 1;
    if (store != null && store.ack_duplicate_copy == copy) copies_to_send = 2;
    if (store == null || store.ack_duplicate_copy < 0) begin
      if ($urandom_range(99) < ack_duplicate_percent) copies_to_send = 2;
    end
    for (int i = 0; i < copies_to_send; i++) begin
      ack = new();
      ack.data = '0;
      ack.data[8:0] = header[22:14];
      ack.data[9] = header[23];
      ack.data[16:10] = {header[6:4], header[3:0]};
      if (store != null && store.ack_error_copy == copy && i == 0) ack.data[17] = 1'b1;
      if ($urandom_range(99) < ack_error_percent) ack.data[17] = 1'b1;
      ack.order = ack_order;
      ack_order++;
      if (store != null && store.ack_immediate) ack.ready = cycle;
      else ack.ready = cycle + $urandom_range(ack_delay_max, ack_delay_min) + i;
      if (store != null && store.ack_hold) store.held_acks.push_back(ack);
      else ack_queue.push_back(ack);
    end
  endfunction

  function automatic void check_flit_fields(store_c store, bit [287:0] flit, bit [287:0] expected, int channel,
                                            int expected_channel);
    string text;
    text = $sformatf("%s, txn %0d, flit %0d of %0d on %s", store.describe(), store.txn, store.flit_position,
                     store.total_flits, channel_name(channel));
    if (channel != expected_channel)
      fail($sformatf("%s: expected on %s channel", text, channel_name(expected_channel)));
    if (flit[31:0] != expected[31:0])
      fail($sformatf("%s: header %08h, expected %08h (dst %0d,%0d src %0d,%0d txn %0d gen %0d head %0d index %0d last %0d poison %0d)",
                     text, flit[31:0], expected[31:0], expected[3:0], expected[6:4], expected[10:7],
                     expected[13:11], expected[22:14], expected[23], expected[24], expected[27:25], expected[28],
                     expected[29]));
    if (flit[287:32] != expected[287:32]) begin
      for (int w = 0; w < 4; w++) begin
        if (flit[32 + 64 * w +: 64] != expected[32 + 64 * w +: 64])
          fail($sformatf("%s: payload word %0d is %016h, expected %016h", text, w, flit[32 + 64 * w +: 64],
                         expected[32 + 64 * w +: 64]));
      end
    end
  endfunction

  function automatic void bind_store(int slice, bit [287:0] flit);
    store_c store;
    int tag;
    int txn;
    tag = flit[32 + 17 +: 12];
    txn = flit[22:14];
    if (!by_tag.exists(tag)) begin
      fail($sformatf("head flit on slice %0d names tag %0d, which no outstanding store has", slice, tag));
      return;
    end
    store = by_tag[tag];
    if (store.rejected) fail($sformatf("copy sent for a rejected store: %s", store.describe()));
    if (store.bound) fail($sformatf("second walk of %s", store.describe()));
    if (store.id <= slice_last_id[slice])
      fail($sformatf("slice %0d started %s after a store taken later", slice, store.describe()));
    if (fatal_slice == slice && store.id > fatal_after_id)
      fail($sformatf("%s reached slice %0d after it stopped on a fatal error", store.describe(), slice));
    // The ID is free once the completion leaves the slice, which can be long before the port shows it
    if (by_txn.exists(txn) && by_txn[txn].acks_counted < by_txn[txn].copies)
      fail($sformatf("transaction %0d given to %s while %s still waits for acknowledgments", txn, store.describe(),
                     by_txn[txn].describe()));
    store.bound = 1'b1;
    store.txn = txn;
    store.gen = flit[23];
    store.slice = slice;
    store.bind_cycle = cycle;
    slice_current[slice] = store;
    slice_last_id[slice] = store.id;
    last_bound_slice = slice;
    by_txn[txn] = store;
    if (txn_seen[txn] && txn_last_rejects[txn] == rejected_taken && txn_last_gen[txn] == store.gen)
      fail($sformatf("transaction %0d reused with the same generation bit %0d", txn, store.gen));
    // The first store on an ID after a core reset carries generation 1. A rejected store toggles the bit of
    // an ID that no flit shows, so this is judged only until the first rejected store.
    if (!txn_seen[txn] && rejected_taken == rejected_at_reset && !store.gen)
      fail($sformatf("first use of transaction %0d since the core reset carries generation bit 0", txn));
    txn_seen[txn] = 1'b1;
    txn_last_gen[txn] = store.gen;
    txn_last_rejects[txn] = rejected_taken;
    if (store.inject_entry == INJECT_HEAD) begin
      if (store.inject_double) begin
        expect_uncorrect_low += 1;
        expect_uncorrect_high += (store.copies + 1) * store.injected_words();
      end else begin
        expect_corrected_low += 1;
        expect_corrected_high += (store.copies + 1) * store.injected_words();
      end
    end
  endfunction

  function automatic void handle_flit(int channel, bit [287:0] flit);
    store_c store;
    bit [287:0] expected;
    int expected_channel, copy, step, slice, index, latency;
    slice = flit[22:20];
    if (flit[31:30] != 2'b00) fail($sformatf("reserved header bits set in flit %08h", flit[31:0]));
    store = slice_current[slice];

    // A fatal slice may send anything for the store whose head it could not read
    if (store == null && fatal_slice == slice) begin
      if (flit[28]) make_acks(null, 0, flit[31:0]);
      return;
    end

    if (store == null) begin
      if (!flit[24] || flit[27:25] != 0) begin
        fail($sformatf("slice %0d sent a data flit (header %08h) with no store open", slice, flit[31:0]));
        return;
      end
      bind_store(slice, flit);
      store = slice_current[slice];
      if (store == null) return;
    end

    if (flit[22:14] != store.txn[8:0] && flit[24]) begin
      fail($sformatf("slice %0d began txn %0d before finishing %s", slice, flit[22:14], store.describe()));
    end

    store.expected_flit(store.flit_position, expected, expected_channel, copy, step);
    check_flit_fields(store, flit, expected, channel, expected_channel);

    if (step > 0) begin
      index = step - 1;
      if (store.accept_cycle[index] < 0 || cycle <= store.accept_cycle[index])
        fail($sformatf("%s: data flit %0d sent before its beat was taken", store.describe(), index));
      if (store.first_copy_cycle[index] < 0) begin
        store.first_copy_cycle[index] = cycle;
        if (store.measure) begin
          latency = (cycle - 1) - store.accept_cycle[index];
          if (latency > max_latency) max_latency = latency;
        end
      end
      if (store.inject_entry == index) begin
        if (store.inject_double) begin
          expect_uncorrect_low += store.injected_words();
          expect_uncorrect_high += store.injected_words();
        end else begin
          expect_corrected_low += store.injected_words();
          expect_corrected_high += store.injected_words();
        end
      end
    end
    if (flit[29]) begin
      store.poison_seen = 1'b1;
      store.data_error = 1'b1;
    end

    store.flit_position++;
    if (step == store.len + 1) make_acks(store, copy, flit[31:0]);
    if (store.flit_position >= store.total_flits) begin
      store.all_flits_seen = 1'b1;
      slice_current[slice] = null;
    end
  endfunction

  function automatic void monitor_channels();
    bit [287:0] flits [$];
    int channels [$];
    bit valid [4];
    bit [287:0] flit [4];
    valid[NORTH] = rtr_n_valid;
    valid[EAST] = rtr_e_valid;
    valid[SOUTH] = rtr_s_valid;
    valid[WEST] = rtr_w_valid;
    flit[NORTH] = rtr_n_flit;
    flit[EAST] = rtr_e_flit;
    flit[SOUTH] = rtr_s_flit;
    flit[WEST] = rtr_w_flit;

    for (int ch = 0; ch < 4; ch++) begin
      credits_usable[ch] = credits_granted_before[ch];
      credits_granted_before[ch] = credits_granted[ch];
    end
    if (!judging) return;

    for (int ch = 0; ch < 4; ch++) begin
      if (valid[ch]) begin
        if ($isunknown(flit[ch])) fail($sformatf("unknown bits in a flit on %s", channel_name(ch)));
        if (in_reset) begin
          fail($sformatf("flit on %s during a core reset", channel_name(ch)));
          continue;
        end
        if (!router_active) begin
          fail($sformatf("flit on %s while the router is still in reset", channel_name(ch)));
          continue;
        end
        flits_received[ch]++;
        flits_since_reset[ch]++;
        if (flits_received[ch] > credits_usable[ch])
          fail($sformatf("flit on %s without a router credit (%0d flits, %0d credits)", channel_name(ch),
                         flits_received[ch], credits_usable[ch]));
        if (hold_returns[ch]) held_credits[ch]++;
        else begin
          int due;
          due = cycle + $urandom_range(credit_delay_max, credit_delay_min);
          if (credit_due[ch].size() > 0 && credit_due[ch][$] > due) due = credit_due[ch][$];
          credit_due[ch].push_back(due);
        end
        expect_flits++;
        channel_last_slice[ch] = flit[ch][22:20];
        if (channel_record == ch) channel_slices.push_back(flit[ch][22:20]);
        if (window_armed && window_start < 0) window_start = cycle;
        if (window_start >= 0 && cycle < window_start + window_length) window_flits++;
        flits.push_back(flit[ch]);
        channels.push_back(ch);
      end
    end

    // Flits of one slice leave in issue order; two in one cycle are taken in the order that fits
    while (flits.size() > 0) begin
      int pick;
      int slice;
      pick = 0;
      slice = flits[0][22:20];
      for (int i = 0; i < flits.size(); i++) begin
        if (flits[i][22:20] == slice && matches_next(slice, flits[i])) begin
          pick = i;
          break;
        end
      end
      handle_flit(channels[pick], flits[pick]);
      flits.delete(pick);
      channels.delete(pick);
    end
  endfunction

  // COMPLETIONS
  function automatic void handle_completion(bit [15:0] data);
    store_c store;
    int tag, status, expected;
    tag = data[11:0];
    status = data[13:12];
    if (data[15:14] != 2'b00) fail($sformatf("reserved completion bits set: %04h", data));
    if (!by_tag.exists(tag)) begin
      fail($sformatf("completion %04h for tag %0d, which no outstanding store has", data, tag));
      return;
    end
    store = by_tag[tag];
    if (cpl_record) cpl_slices.push_back(store.bound ? store.slice : -1);
    if (!store.excused) begin
      if (store.beats_taken < store.len + 1)
        fail($sformatf("completion of %s before its last beat", store.describe()));
      if (store.rejected) expected = STATUS_REJECTED;
      else begin
        expected = store.data_error ? STATUS_DATA_ERROR : STATUS_DONE;
        if (!store.all_flits_seen && !store.duplicate_counted)
          fail($sformatf("completion of %s before all its copies left (%0d of %0d flits)", store.describe(),
                         store.flit_position, store.total_flits));
        if (store.acks_counted < store.copies)
          fail($sformatf("completion of %s after %0d of %0d counted acknowledgments", store.describe(),
                         store.acks_counted, store.copies));
      end
      if (status != expected)
        fail($sformatf("completion of %s has status %0d, expected %0d", store.describe(), status, expected));
      outstanding_judged--;
    end
    store.completed = 1'b1;
    store.complete_cycle = cycle;
    by_tag.delete(tag);
    tag_busy[tag] = 1'b0;
    if (store.bound && by_txn.exists(store.txn) && by_txn[store.txn] == store) by_txn.delete(store.txn);
  endfunction

  function automatic void monitor_completions();
    if (!judging) return;
    if (in_reset) begin
      if (core_cpl_valid) fail("core_cpl_valid is 1 during a core reset");
      cpl_waiting = 1'b0;
      return;
    end
    if (cpl_waiting) begin
      if (!core_cpl_valid) fail("core_cpl_valid fell before the completion was taken");
      else if (core_cpl_data != cpl_data_q) fail("core_cpl_data changed before the completion was taken");
    end
    if (core_cpl_valid && cpl_ready_q) handle_completion(core_cpl_data);
    cpl_waiting = core_cpl_valid && !cpl_ready_q;
    cpl_data_q = core_cpl_data;
  endfunction

  // ACKNOWLEDGMENTS
  function automatic void predict_ack(bit [31:0] data);
    store_c store;
    bit counted;
    int txn, x, y;
    txn = data[8:0];
    x = data[13:10];
    y = data[16:14];
    counted = 1'b0;
    if (ack_open && by_txn.exists(txn)) begin
      store = by_txn[txn];
      if (!store.completed && !store.excused && data[9] == store.gen && store.tile_in_rectangle(x, y) &&
          store.acks_counted < store.copies)
        counted = 1'b1;
    end
    if (counted) begin
      if (store.acked_tiles.exists(data[16:10])) store.duplicate_counted = 1'b1;
      store.acked_tiles[data[16:10]] = 1'b1;
      store.acks_counted++;
      if (data[17]) store.data_error = 1'b1;
    end else expect_ack_dropped++;
  endfunction

  function automatic void monitor_ack_credit();
    if (!judging) return;
    if (!ack_credit) return;
    if (in_reset) begin
      fail("ack_credit pulse during a core reset");
      return;
    end
    if (first_ack_credit_delay < 0) first_ack_credit_delay = cycle - reset_release_cycle;
    ack_credit_pulse_count++;
    if (ack_credit_pulse_count > 1 && ack_credit_pulse_count <= ACK_CREDITS && cycle != ack_credit_last_pulse + 1)
      fail("the first four ack_credit pulses after a reset are not in consecutive cycles");
    ack_credit_last_pulse = cycle;
    if (router_active) begin
      ack_credits++;
      if (ack_credits > ACK_CREDITS)
        fail($sformatf("%0d acknowledgment credits outstanding, the queue has %0d", ack_credits, ACK_CREDITS));
    end else ack_credits_lost++;
  endfunction

  function automatic void ack_step();
    int best;
    next_ack_valid = 1'b0;
    next_ack_data = '0;
    if (!in_reset && router_active && ack_credits == 0 && ack_queue.size() > 0 && ack_queue[0].ready <= cycle)
      ack_credit_stalls++;
    if (in_reset || !router_active || ack_credits == 0 || ack_queue.size() == 0) return;
    best = -1;
    for (int i = 0; i < ack_queue.size(); i++) begin
      if (ack_queue[i].ready <= cycle) begin
        if (best < 0 || ack_queue[i].ready < ack_queue[best].ready ||
            (ack_queue[i].ready == ack_queue[best].ready && ack_queue[i].order < ack_queue[best].order))
          best = i;
      end
    end
    if (best < 0) return;
    next_ack_valid = 1'b1;
    next_ack_data = ack_queue[best].data;
    ack_queue.delete(best);
    ack_credits--;
    predict_ack(next_ack_data);
  endfunction

  function automatic void credit_step();
    for (int ch = 0; ch < 4; ch++) begin
      next_credit[ch] = 1'b0;
      if (in_reset || !router_active) continue;
      if (credit_stall_percent > 0 && cycle >= credit_stall_until[ch] && $urandom_range(999) < credit_stall_percent)
        credit_stall_until[ch] = cycle + $urandom_range(60, 10);
      if (cycle < credit_stall_until[ch]) continue;
      if (credit_due[ch].size() > 0 && credit_due[ch][0] <= cycle) begin
        void'(credit_due[ch].pop_front());
        next_credit[ch] = 1'b1;
        credits_granted[ch]++;
      end
    end
  endfunction

  // STEP
  always @(posedge core_clk) begin
    bit next_valid;
    bit [255:0] next_data;
    bit [63:0] next_cmd;
    bit next_cpl_ready;

    cycle++;
    track_reset();
    if (!finished) begin
      check_unknown();
      monitor_store_port();
      monitor_channels();
      monitor_completions();
      monitor_ack_credit();
    end
    credit_step();
    ack_step();

    // store beat
    next_valid = 1'b0;
    next_data = random_data();
    next_cmd = {$urandom(), $urandom()};
    if (!in_reset) begin
      if (driving == null && send_queue.size() > 0) begin
        driving = send_queue.pop_front();
        drive_beat = 0;
      end
      if (driving != null) begin
        if (st_valid_q && !accepted_now) next_valid = 1'b1;
        else if (can_offer(driving, drive_beat)) next_valid = $urandom_range(99) >= gap_percent;
        if (next_valid) begin
          next_data = driving.data[drive_beat];
          if (drive_beat == 0) next_cmd = driving.command;
        end
      end
    end
    st_valid_q = next_valid;

    // completion ready
    next_cpl_ready = !cpl_hold && ($urandom_range(99) < cpl_ready_percent);
    cpl_ready_q = next_cpl_ready;

    core_st_valid <= next_valid;
    core_st_data <= next_data;
    core_st_cmd <= next_cmd;
    core_cpl_ready <= next_cpl_ready;
    ack_valid <= next_ack_valid;
    ack_data <= next_ack_data;
    rtr_n_credit <= next_credit[NORTH];
    rtr_e_credit <= next_credit[EAST];
    rtr_s_credit <= next_credit[SOUTH];
    rtr_w_credit <= next_credit[WEST];
  end

  // ====================================================================================================
  // RING
  // ====================================================================================================

  class ring_frame_c;
    bit [7:0] bytes [6];
    int start;                     // ring edge of byte 0 (driven, or sampled at the output)
  endclass

  int ring_cycle = 0;
  realtime ring_edge_time = 0.0;           // time of the latest ring_clk rising edge
  bit ring_in_reset = 1'b1;
  bit ring_reset_active = 1'b1;
  ring_frame_c ring_after_frame;
  int ring_after_edges = 0;
  int ring_after_start = -1;
  int ring_reset_edge = 0;
  int ring_release_edge = -1;
  int ring_reset_hold = 0;
  bit ring_reset_request = 0;
  bit ring_lenient = 0;
  ring_frame_c ring_tx_queue [$];
  ring_frame_c ring_tx;
  int ring_tx_index = 0;
  ring_frame_c ring_rx [$];
  bit [7:0] ring_partial [$];
  int ring_partial_start = 0;

  always @(posedge ring_clk) begin
    bit next_valid;
    bit [7:0] next_data;
    ring_cycle++;
    ring_edge_time = $realtime;

    // output frames
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_edge = ring_cycle;
      end
      if (ring_cycle - ring_reset_edge >= RING_RESET_GRACE && ring_out_valid === 1'b1 && !finished)
        fail("ring_out_valid is 1 during a ring reset");
      ring_partial.delete();
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_release_edge = ring_cycle;
      end
      if ($isunknown(ring_out_valid) && !finished) fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if (ring_partial.size() == 0) ring_partial_start = ring_cycle;
        ring_partial.push_back(ring_out_data);
        if (ring_partial.size() == 6) begin
          ring_frame_c frame;
          frame = new();
          foreach (frame.bytes[i]) frame.bytes[i] = ring_partial[i];
          frame.start = ring_partial_start;
          ring_rx.push_back(frame);
          ring_partial.delete();
        end
      end else if (ring_partial.size() > 0) begin
        if (!ring_lenient && !finished)
          fail($sformatf("ring output frame broken after %0d bytes", ring_partial.size()));
        ring_partial.delete();
      end
    end

    // ring reset requests; the node sees the release from the next edge on
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      ring_rst_n <= 1'b0;
      ring_tx = null;
    end else if (ring_reset_hold > 0) begin
      ring_reset_hold--;
      if (ring_reset_hold == 0) begin
        ring_rst_n <= 1'b1;
        ring_reset_active = 1'b0;
        ring_release_edge = ring_cycle + 1;
        if (ring_after_frame != null) ring_after_start = ring_cycle + ring_after_edges;
      end
    end

    // input frames
    next_valid = 1'b0;
    next_data = 8'($urandom());
    if (ring_tx == null) begin
      if (ring_after_frame != null) begin
        if (ring_after_start >= 0 && ring_cycle >= ring_after_start) begin
          ring_tx = ring_after_frame;
          ring_after_frame = null;
          ring_after_start = -1;
          ring_tx_index = 0;
        end
      end else if (ring_tx_queue.size() > 0 && !ring_reset_active) begin
        ring_tx = ring_tx_queue.pop_front();
        ring_tx_index = 0;
      end
    end
    if (ring_tx != null) begin
      if (ring_tx_index == 0) ring_tx.start = ring_cycle;
      next_valid = 1'b1;
      next_data = ring_tx.bytes[ring_tx_index];
      ring_tx_index++;
      if (ring_tx_index == 6) ring_tx = null;
    end
    ring_in_valid <= next_valid;
    ring_in_data <= next_data;
  end

  // The next tile samples ring_out_valid on its ring_clk without a synchronizer, so it may change only at an edge
  always @(ring_out_valid) begin
    if (ring_cycle > 0 && $realtime != ring_edge_time && !finished)
      fail($sformatf("ring_out_valid changed to %b at %0.3f ns, %0.3f ns after a ring_clk edge", ring_out_valid,
                     $realtime, $realtime - ring_edge_time));
  end

  function automatic bit same_bytes(ring_frame_c first, ring_frame_c second, int from);
    for (int i = from; i < 6; i++) if (first.bytes[i] != second.bytes[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic ring_frame_c ring_frame(bit [7:0] byte0, bit [7:0] byte1, bit [31:0] data);
    ring_frame_c frame;
    frame = new();
    frame.bytes[0] = byte0;
    frame.bytes[1] = byte1;
    for (int i = 0; i < 4; i++) frame.bytes[2 + i] = data[8 * i +: 8];
    return frame;
  endfunction

  // One register access at a time goes round the ring; tests queue requests here
  class register_request_c;
    bit write;
    bit [5:0] address;
    bit [31:0] data;
    bit done;
    bit error;
    bit [31:0] value;
  endclass

  register_request_c register_requests [$];

  initial begin
    forever begin
      register_request_c request;
      ring_frame_c frame;
      ring_frame_c response;
      while (register_requests.size() == 0) @(posedge ring_clk);
      request = register_requests[0];
      ring_rx.delete();
      frame = ring_frame(8'h00, {request.write, 1'b0, request.address}, request.data);
      ring_tx_queue.push_back(frame);
      while (ring_tx_queue.size() > 0 || ring_tx != null) @(posedge ring_clk);
      response = null;
      for (int waited = 0; waited < 200 && ring_rx.size() == 0; waited++) @(posedge ring_clk);
      if (ring_rx.size() > 0) response = ring_rx.pop_front();
      request.error = 1'b1;
      request.value = '0;
      if (response == null)
        fail($sformatf("no ring response to %s of register %0h", request.write ? "a write" : "a read",
                       request.address));
      else begin
        if (response.bytes[0] != 8'h80)
          fail($sformatf("ring response byte 0 is %02h, expected 80", response.bytes[0]));
        if (response.bytes[1][7] != request.write || response.bytes[1][5:0] != request.address)
          fail($sformatf("ring response byte 1 is %02h for %s of register %0h", response.bytes[1],
                         request.write ? "a write" : "a read", request.address));
        request.error = response.bytes[1][6];
        for (int i = 0; i < 4; i++) request.value[8 * i +: 8] = response.bytes[2 + i];
      end
      request.done = 1'b1;
      void'(register_requests.pop_front());
    end
  end

  // ACKNOWLEDGMENT CONTROL

  // Releases a store's held acknowledgments, one per cycle from now on
  function automatic void release_acks(store_c store, int spacing);
    int when;
    when = cycle;
    store.ack_hold = 1'b0;
    foreach (store.held_acks[i]) begin
      store.held_acks[i].ready = when;
      when += spacing;
      ack_queue.push_back(store.held_acks[i]);
    end
    store.held_acks.delete();
  endfunction

  function automatic int acks_waiting_for(store_c store);
    int count;
    count = 0;
    foreach (ack_queue[i]) if (ack_queue[i].data[8:0] == store.txn[8:0]) count++;
    return count + store.held_acks.size();
  endfunction

  // Sends the given acknowledgments in random order, one per cycle from now on
  function automatic void release_shuffled(ack_c acks [$]);
    for (int i = acks.size() - 1; i > 0; i--) begin
      ack_c swap;
      int j;
      j = $urandom_range(i);
      swap = acks[i];
      acks[i] = acks[j];
      acks[j] = swap;
    end
    foreach (acks[i]) begin
      acks[i].ready = cycle + i;
      ack_queue.push_back(acks[i]);
    end
  endfunction

  function automatic void inject_ack(int txn, bit gen, int x, int y, bit error, int delay);
    ack_c ack;
    ack = new();
    ack.data = '0;
    ack.data[8:0] = 9'(txn);
    ack.data[9] = gen;
    ack.data[16:10] = {3'(y), 4'(x)};
    ack.data[17] = error;
    ack.ready = cycle + delay;
    ack.order = ack_order;
    ack_order++;
    ack_queue.push_back(ack);
  endfunction

  // ====================================================================================================
  // TEST PROGRAM
  // ====================================================================================================

  // Tasks live in a class so that the simulator keeps one copy of each rather than one per call
  class test_program_c;

    // RING ACCESS

    // Holds the ring reset for some edges
    task ring_reset_pulse(int hold);
      @(posedge ring_clk);
      ring_reset_active = 1'b1;
      ring_reset_request = 1'b1;
      ring_reset_hold = hold;
      while (ring_reset_active) @(posedge ring_clk);
    endtask

    // A frame whose byte 0 reaches the node the given number of edges after the first edge that sees the release
    task ring_reset_with_frame(int hold, ring_frame_c frame, int edges);
      ring_after_frame = frame;
      ring_after_edges = edges;
      ring_reset_pulse(hold);
    endtask

    // Ring reset released halfway between two edges, with a frame whose byte 0 the node samples at the given
    // edge after the rise; release_cycle is the edge before the rise
    task ring_reset_mid_cycle(int hold, ring_frame_c frame, int sample_edge, output int release_cycle);
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.5);
      ring_reset_active = 1'b1;
      ring_rst_n <= 1'b0;
      ring_tx = null;
      repeat (hold) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.5);
      release_cycle = ring_cycle;
      ring_after_frame = frame;
      ring_after_start = ring_cycle + sample_edge - 1;
      ring_rst_n <= 1'b1;
      ring_reset_active = 1'b0;
    endtask

    task ring_wait_frame(int limit, output ring_frame_c frame);
      int waited;
      frame = null;
      waited = 0;
      while (ring_rx.size() == 0 && waited < limit) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_rx.size() > 0) frame = ring_rx.pop_front();
    endtask

    task ring_send(ring_frame_c frame);
      ring_tx_queue.push_back(frame);
      while (ring_tx_queue.size() > 0 || ring_tx != null) @(posedge ring_clk);
    endtask

    task ring_access(bit write, bit [5:0] address, bit [31:0] data, output bit error,
                               output bit [31:0] value);
      register_request_c request;
      request = new();
      request.write = write;
      request.address = address;
      request.data = data;
      register_requests.push_back(request);
      while (!request.done) @(posedge ring_clk);
      error = request.error;
      value = request.value;
    endtask

    task reg_write(bit [5:0] address, bit [31:0] data, output bit [31:0] value);
      bit error;
      ring_access(1'b1, address, data, error, value);
      if (error) fail($sformatf("ring write of register %0h answered with the error bit", address));
    endtask

    task reg_read(bit [5:0] address, output bit [31:0] value);
      bit error;
      ring_access(1'b0, address, '0, error, value);
      if (error) fail($sformatf("ring read of register %0h answered with the error bit", address));
    endtask

    task check_reg(bit [5:0] address, bit [31:0] expected, bit [31:0] mask, string name);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
    endtask

    task write_tile(int x, int y);
      bit [31:0] value;
      reg_write(REG_TILE_POS, {25'b0, 3'(y), 4'(x)}, value);
      if (value[6:0] != {3'(y), 4'(x)}) fail($sformatf("TILE_POS write answered %08h", value));
      tile_x = x;
      tile_y = y;
    endtask

    task set_enable(bit enable);
      bit [31:0] value;
      enable_state = 2;
      reg_write(REG_CTRL, {31'b0, enable}, value);
      if (value[0] != enable) fail($sformatf("CTRL write answered %08h", value));
      enable_state = enable;
      if (enable) ack_open = 1'b1;
    endtask

    task arm_injection(int slice, int word, bit all_words, bit double_error, int bit_index);
      bit [31:0] request;
      bit [31:0] value;
      request = '0;
      request[1:0] = 2'(word);
      request[2] = all_words;
      request[3] = double_error;
      request[10:4] = 7'(bit_index);
      request[14:12] = 3'(slice);
      request[31] = 1'b1;
      reg_write(REG_ERR_INJECT, request, value);
      if (value[14:0] != request[14:0]) fail($sformatf("ERR_INJECT write answered %08h for %08h", value, request));
    endtask

    task check_counters(string where);
      bit [31:0] value;
      note($sformatf("counters at %s", where));
      check_reg(REG_CNT_STORES, 32'(expect_stores), '1, "CNT_STORES");
      check_reg(REG_CNT_FLITS, 32'(expect_flits), '1, "CNT_FLITS");
      check_reg(REG_CNT_REJECTED, 32'(expect_rejected), '1, "CNT_REJECTED");
      check_reg(REG_CNT_ACK_DROPPED, 32'(expect_ack_dropped), '1, "CNT_ACK_DROPPED");
      if (!ecc_counts_unknown) begin
        reg_read(REG_CNT_CORRECTED, value);
        if (value < expect_corrected_low || value > expect_corrected_high)
          fail($sformatf("CNT_CORRECTED reads %0d, expected %0d to %0d", value, expect_corrected_low,
                         expect_corrected_high));
        reg_read(REG_CNT_UNCORRECT, value);
        if (value < expect_uncorrect_low || value > expect_uncorrect_high)
          fail($sformatf("CNT_UNCORRECT reads %0d, expected %0d to %0d", value, expect_uncorrect_low,
                         expect_uncorrect_high));
      end
    endtask

    // WAITS

    task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_acks_drained();
      int start;
      start = cycle;
      while (ack_queue.size() > 0 && cycle - start < 2000) @(posedge core_clk);
      wait_cycles(8);
    endtask

    task wait_sent(int limit);
      int start;
      start = cycle;
      while (send_queue.size() > 0 || driving != null) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("stores not taken within %0d cycles (%0d queued)", limit, send_queue.size()));
          finish_run();
        end
      end
    endtask

    task wait_idle(int limit, string where);
      int start;
      start = cycle;
      while (send_queue.size() > 0 || driving != null || outstanding_judged > 0 || ack_queue.size() > 0) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("not idle %0d cycles into %s: %0d queued, %0d outstanding, %0d acknowledgments waiting",
                         limit, where, send_queue.size(), outstanding_judged, ack_queue.size()));
          foreach (by_tag[tag])
            note($sformatf("  outstanding %s bound %0d slice %0d flits %0d/%0d acks %0d", by_tag[tag].describe(),
                           by_tag[tag].bound, by_tag[tag].slice, by_tag[tag].flit_position, by_tag[tag].total_flits,
                           by_tag[tag].acks_counted));
          finish_run();
        end
      end
      wait_cycles(4);
    endtask

    task wait_bound(store_c store, int limit, output bit bound);
      int start;
      start = cycle;
      while (!store.bound && cycle - start <= limit) @(posedge core_clk);
      bound = store.bound;
    endtask

    task require_bound(store_c store, int limit, string where);
      bit bound;
      wait_bound(store, limit, bound);
      if (!bound) begin
        fail($sformatf("%s: %s sent no copy within %0d cycles", where, store.describe(), limit));
        finish_run();
      end
    endtask

    task require_all_flits(store_c store, int limit, string where);
      int start;
      start = cycle;
      while (!store.all_flits_seen) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %s not fully sent within %0d cycles", where, store.describe(), limit));
          finish_run();
        end
      end
    endtask

    task require_completed(store_c store, int limit, string where);
      int start;
      start = cycle;
      while (!store.completed) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %s not completed within %0d cycles", where, store.describe(), limit));
          finish_run();
        end
      end
    endtask

    task require_taken(store_c store, int limit, string where);
      int start;
      start = cycle;
      while (store.beats_taken < store.pause_after + 1 || store.beats_taken == 0) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: beats of %s not taken within %0d cycles", where, store.describe(), limit));
          finish_run();
        end
      end
    endtask

    // RESETS AND SET-UP

    task core_reset_pulse(int hold, int new_router_delay);
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      repeat (hold) @(posedge core_clk);
      router_delay = new_router_delay;
      #(period_ns * 0.4);
      core_rst_n = 1'b1;
    endtask

    task wait_ack_credits(string where);
      int start;
      start = cycle;
      while (ack_credits < ACK_CREDITS && cycle - start < 200) @(posedge core_clk);
      wait_cycles(4);
      if (ack_credits != ACK_CREDITS)
        fail($sformatf("%s: the router holds %0d acknowledgment credits after reset, expected %0d (%0d pulses before its release)",
                       where, ack_credits, ACK_CREDITS, ack_credits_lost));
    endtask

    task configure(int x, int y);
      check_reg(REG_STATUS, 32'h0, 32'h1ff, "STATUS after reset");
      write_tile(x, y);
      check_reg(REG_TILE_POS, {25'b0, 3'(y), 4'(x)}, 32'h7f, "TILE_POS");
      set_enable(1'b1);
      check_reg(REG_STATUS, 32'h100, 32'h1ff, "STATUS after enable");
    endtask

    task start_run(int x, int y);
      router_delay = 0;
      grant_delay = 8;
      core_rst_n = 1'b0;
      repeat (12) @(posedge core_clk);
      ring_reset_hold = 1;
      while (ring_reset_active) @(posedge ring_clk);
      @(posedge core_clk);
      #(period_ns * 0.4);
      core_rst_n = 1'b1;
      wait_ack_credits("first reset");
      note($sformatf("first ack_credit pulse %0d cycles after core_rst_n rose", first_ack_credit_delay));
      grant_delay = 1;
      repeat (4) @(posedge ring_clk);
      configure(x, y);
    endtask

    // WORKLOAD
    task test_workload();
      store_c stores [$];
      int slice_channel [NUM_SLICES];
      int per_slice;
      initial_grant_hold = 1'b1;
      start_run(8, 4);
      ack_delay_min = 4;
      ack_delay_max = 12;
      per_slice = 22;

      for (int i = 0; i < per_slice * NUM_SLICES; i++) begin
        store_c store;
        case (i % 4)
          0: store = make_store(9, 10, 4, 5, 7);
          1: store = make_store(6, 7, 3, 4, 7);
          2: store = make_store(8, 8, 5, 7, 7);
          default: store = make_store(8, 8, 0, 3, 7);
        endcase
        stores.push_back(store);
        send(store);
      end
      wait_sent(20000);
      wait_cycles(20);
      if (expect_flits != 0) fail("flits left before the router granted credits");
      note($sformatf("%0d stores preloaded, router grants credits now", stores.size()));

      credit_delay_min = 1;
      credit_delay_max = 1;
      window_armed = 1'b1;
      release_router_credits();
      while (window_start < 0 || cycle < window_start + window_length + 2) @(posedge core_clk);
      $display("FIGURE copy_flits_per_kcycle %0d", window_flits);

      wait_idle(20000, "workload drain");
      for (int s = 0; s < NUM_SLICES; s++) slice_channel[s] = -1;
      foreach (stores[i]) begin
        int channel;
        channel = i % 4;
        if (slice_channel[stores[i].slice] < 0) slice_channel[stores[i].slice] = channel;
        else if (slice_channel[stores[i].slice] != channel)
          fail($sformatf("workload shape: slice %0d took stores for two channels", stores[i].slice));
      end
      for (int s = 0; s < NUM_SLICES / 2; s++)
        if (slice_channel[s] != slice_channel[s + 4])
          fail($sformatf("workload shape: slices %0d and %0d send on different channels", s, s + 4));
      check_counters("end of workload");
    endtask

    // LATENCY
    task latency_single(store_c store);
      store.measure = 1'b1;
      send(store);
      require_completed(store, 3000, "latency");
    endtask

    task test_latency();
      store_c older [NUM_SLICES];
      int hits;
      start_run(3, 5);
      gap_percent = 0;
      ack_delay_min = 2;
      ack_delay_max = 4;

      // idle block
      latency_single(make_store(4, 4, 5, 5, 3));
      latency_single(make_store(0, 2, 5, 5, 7));
      latency_single(make_store(3, 3, 6, 7, 5));
      latency_single(make_store(3, 3, 0, 4, 4));
      latency_single(make_store(2, 4, 4, 6, 7));
      latency_single(make_store(10, 15, 0, 0, 6));
      for (int i = 0; i < 6; i++) latency_single(random_store(4, 3, 3, 7));
      note($sformatf("largest first-copy latency into an idle block: %0d", max_latency));

      // acknowledgments streaming into the slice that takes the store
      for (int i = 0; i < NUM_SLICES; i++) begin
        older[i] = make_store(6, 10, 0, 3, 3);
        older[i].ack_hold = 1'b1;
        send(older[i]);
      end
      foreach (older[i]) require_all_flits(older[i], 4000, "latency set-up");
      for (int i = 0; i < NUM_SLICES; i++)
        for (int j = 0; j < i; j++)
          if (older[i].slice == older[j].slice) fail("latency set-up: two older stores in one slice");

      hits = 0;
      for (int round = 0; round < NUM_SLICES; round++) begin
        store_c measured;
        store_c target;
        int predicted;
        predicted = (last_bound_slice + 1) % NUM_SLICES;
        target = null;
        foreach (older[i]) if (older[i].slice == predicted && older[i].held_acks.size() > 0) target = older[i];
        wait_acks_drained();
        if (target != null) release_acks(target, 1);
        wait_cycles(4);
        measured = random_store(2, 2, 3, 7);
        latency_single(measured);
        if (target != null && measured.slice == predicted) hits++;
      end
      foreach (older[i]) if (older[i].held_acks.size() > 0) release_acks(older[i], 1);
      wait_idle(4000, "latency");
      note($sformatf("%0d of %0d stores met a stream of acknowledgments into their own slice", hits, NUM_SLICES));
      if (hits < NUM_SLICES / 2) fail("latency: too few stores met acknowledgments streaming into their slice");
      $display("FIGURE first_copy_latency_cycles %0d", max_latency);
      check_counters("end of latency");
    endtask

    // CORE RESET
    task credit_probe(string where);
      store_c probes [$];
      // Each channel gets more flits than the router's buffers, with no credit returned
      for (int ch = 0; ch < 4; ch++) hold_returns[ch] = 1'b1;
      probes.push_back(make_store(tile_x + 1, tile_x + 2, tile_y, tile_y, 7));
      probes.push_back(make_store(tile_x - 2, tile_x - 1, tile_y, tile_y, 7));
      probes.push_back(make_store(tile_x, tile_x, tile_y + 1, tile_y + 2, 7));
      probes.push_back(make_store(tile_x, tile_x, tile_y - 2, tile_y - 1, 7));
      foreach (probes[i]) send(probes[i]);
      set_enable(1'b1);
      wait_sent(2000);
      wait_cycles(300);
      for (int ch = 0; ch < 4; ch++)
        if (flits_since_reset[ch] != ROUTER_CREDITS)
          fail($sformatf("%s: %0d flits on %s with the router's %0d credits and none returned", where,
                         flits_since_reset[ch], channel_name(ch), ROUTER_CREDITS));
      release_router_credits();
    endtask

    task traffic(int count, int hold_every);
      for (int i = 0; i < count; i++) begin
        store_c store;
        store = random_store(3, 3, 3, 7);
        if (hold_every > 0 && i % hold_every == 0) store.ack_hold = 1'b1;
        send(store);
      end
    endtask

    task reset_in_traffic(int new_router_delay, string where);
      bit error;
      bit [31:0] value;
      int stale;
      ring_frame_c frame;
      ring_frame_c forwarded;

      traffic(40, 5);
      wait_cycles(500);
      note($sformatf("%s: core reset with %0d stores outstanding, router released %0d cycles after core_rst_n",
                     where, outstanding_judged, new_router_delay));
      stale_pool.delete();
      fork
        core_reset_pulse(800, new_router_delay);
        begin
          // ring access that meets the reset, and forwarding during it
          wait_cycles(20);
          ring_access(1'b0, REG_TILE_POS, '0, error, value);
          if (!error) fail($sformatf("%s: ring read during a core reset answered without the error bit", where));
          ring_access(1'b1, REG_CTRL, 32'h1, error, value);
          if (!error) fail($sformatf("%s: ring write during a core reset answered without the error bit", where));
          frame = ring_frame(8'h02, 8'h81, 32'hdeadbeef);
          ring_rx.delete();
          ring_send(frame);
          ring_wait_frame(40, forwarded);
          if (forwarded == null || forwarded.bytes[0] != 8'h01 || forwarded.bytes[1] != 8'h81 ||
              forwarded.start != frame.start + 2)
            fail($sformatf("%s: request for a later tile not forwarded during a core reset", where));
        end
      join
      fork
        begin
          // ring access starting in the first ring cycle after the core reset ends
          write_tile(tile_x_plan, tile_y_plan);
        end
        wait_ack_credits(where);
      join
      stale = stale_pool.size();
      if (stale > 12) stale = 12;
      for (int i = 0; i < stale; i++) begin
        stale_pool[i].ready = cycle + i;
        ack_queue.push_back(stale_pool[i]);
      end
      wait_cycles(60);
      note($sformatf("%s: %0d stale acknowledgments sent before enable", where, stale));
      check_reg(REG_STATUS, 32'h0, 32'h1ff, "STATUS after core reset");
      check_reg(REG_CTRL, 32'h0, 32'h1, "CTRL after core reset");
      check_reg(REG_CNT_FLITS, 32'h0, '1, "CNT_FLITS after core reset");
      check_reg(REG_CNT_ACK_DROPPED, 32'(expect_ack_dropped), '1, "CNT_ACK_DROPPED after stale acknowledgments");
      if (expect_ack_dropped != stale) fail($sformatf("%s: stale acknowledgments predicted counted", where));

      // store waiting at the port when enable is set
      credit_probe(where);
      wait_idle(6000, where);
      check_counters(where);
    endtask

    task test_core_reset();
      int pulse_delay;
      bit [31:0] value;
      ring_frame_c frame;
      ring_frame_c forwarded;
      start_run(6, 2);
      tile_x_plan = 6;
      tile_y_plan = 2;
      pulse_delay = first_ack_credit_delay;
      ack_delay_min = 2;
      ack_delay_max = 30;
      gap_percent = 20;
      // The block's first credit pulse is sampled two edges after its own first edge out of reset (one idle
      // cycle, then the registered pulse), so the router model leaves reset one edge before and one edge after it
      reset_in_traffic(pulse_delay >= 3 ? pulse_delay - 3 : 0, "reset with router released first");
      reset_in_traffic(pulse_delay - 1, "reset with router released last");
      traffic(30, 0);
      wait_idle(6000, "core reset final traffic");
      frame = ring_frame(8'h85, 8'h42, 32'h01234567);
      ring_rx.delete();
      ring_send(frame);
      ring_wait_frame(40, forwarded);
      if (forwarded == null || !same_bytes(forwarded, frame, 0) || forwarded.start != frame.start + 2)
        fail("response frame not forwarded unchanged");
      check_counters("end of core reset");
    endtask

    // RING RESET
    task test_ring_reset();
      ring_frame_c frame;
      ring_frame_c forwarded;
      bit [31:0] value;
      bit [31:0] previous;
      int first_edge;
      int release_cycle;
      start_run(12, 6);
      gap_percent = 30;
      ack_delay_min = 2;
      ack_delay_max = 20;
      traffic(150, 0);

      // forwarding
      for (int hop = 1; hop < 4; hop++) begin
        frame = ring_frame(8'(hop), 8'h80 | 8'(hop), $urandom());
        ring_rx.delete();
        ring_send(frame);
        ring_wait_frame(40, forwarded);
        if (forwarded == null) fail($sformatf("request with hop count %0d not forwarded", hop));
        else begin
          if (forwarded.bytes[0] != 8'(hop - 1) || !same_bytes(forwarded, frame, 1))
            fail($sformatf("request with hop count %0d forwarded as %02h %02h", hop, forwarded.bytes[0],
                           forwarded.bytes[1]));
          if (forwarded.start != frame.start + 2)
            fail($sformatf("forwarded frame leaves %0d ring cycles after it entered, expected 1",
                           forwarded.start - frame.start - 1));
        end
      end
      frame = ring_frame(8'h80, 8'hc3, $urandom());
      ring_rx.delete();
      ring_send(frame);
      ring_wait_frame(40, forwarded);
      if (forwarded == null || !same_bytes(forwarded, frame, 0)) fail("response frame not forwarded unchanged");

      // ring reset between two edges while a frame is forwarded: the valid falls at the next edge
      frame = ring_frame(8'h01, 8'h81, $urandom());
      ring_rx.delete();
      ring_tx_queue.push_back(frame);
      while (ring_partial.size() < 3) @(posedge ring_clk);
      ring_reset_active = 1'b1;
      #(RING_PERIOD_NS * 0.37);
      if (ring_out_valid !== 1'b1) fail("ring_out_valid is not 1 while a frame is forwarded");
      ring_rst_n <= 1'b0;
      ring_tx = null;
      ring_reset_hold = 4;
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.1);
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is 1 after the first ring_clk edge of a ring reset");
      while (ring_reset_active) @(posedge ring_clk);
      repeat (10) @(posedge ring_clk);
      if (ring_rx.size() != 0) fail("a frame cut by a ring reset left the node whole");

      // a request that arrives while the node holds its own access is dropped
      frame = ring_frame(8'h00, 8'h00 | REG_TILE_POS, 32'h0);
      forwarded = ring_frame(8'h00, 8'h00 | REG_CTRL, 32'h0);
      ring_rx.delete();
      ring_tx_queue.push_back(frame);
      ring_tx_queue.push_back(forwarded);
      repeat (120) @(posedge ring_clk);
      if (ring_rx.size() != 1) fail($sformatf("%0d responses to two back-to-back requests, expected 1", ring_rx.size()));
      else if (ring_rx[0].bytes[1] != (8'h00 | REG_TILE_POS) || ring_rx[0].bytes[2] != {1'b0, 3'(6), 4'(12)})
        fail("the response to back-to-back requests is not the first request's");
      check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after a dropped request");

      // reset in the middle of a request frame: no response
      reg_read(REG_ERR_INJECT, previous);
      frame = ring_frame(8'h00, 8'h00 | REG_TILE_POS, 32'h0);
      ring_rx.delete();
      ring_tx_queue.push_back(frame);
      while (!(ring_tx == frame && ring_tx_index >= 3)) @(posedge ring_clk);
      ring_reset_pulse(4);
      repeat (60) @(posedge ring_clk);
      if (ring_rx.size() != 0) fail("ring answered a request cut by a ring reset");

      // reset right after a whole write frame: the write may have been taken and kept, and a response
      // finished before the reset must be whole and correct
      frame = ring_frame(8'h00, 8'h80 | REG_ERR_INJECT, 32'h0000_325b);
      ring_rx.delete();
      ring_send(frame);
      ring_reset_pulse(4);
      repeat (60) @(posedge ring_clk);
      foreach (ring_rx[i])
        if (ring_rx[i].bytes[0] != 8'h80 || ring_rx[i].bytes[1] != (8'h80 | REG_ERR_INJECT))
          fail("ring sent a wrong frame around a ring reset");
      reg_read(REG_ERR_INJECT, value);
      if ((value[14:0] & 15'h77ff) != (previous[14:0] & 15'h77ff) && (value[14:0] & 15'h77ff) != 15'h325b)
        fail($sformatf("ERR_INJECT reads %08h after a write cut by a ring reset", value));
      check_reg(REG_TILE_POS, {25'b0, 3'(6), 4'(12)}, 32'h7f, "TILE_POS after ring reset");

      // first edge after the release at which the node takes a whole frame
      first_edge = -1;
      ring_lenient = 1'b1;
      for (int k = 0; k < 8 && first_edge < 0; k++) begin
        frame = ring_frame(8'h01, 8'h00, 32'h0);
        ring_rx.delete();
        ring_reset_with_frame(3, frame, k);
        repeat (30) @(posedge ring_clk);
        foreach (ring_rx[i]) begin
          if (ring_rx[i].bytes[0] == 8'h00 && same_bytes(ring_rx[i], frame, 1) && ring_rx[i].start == frame.start + 2)
            first_edge = k;
        end
      end
      ring_reset_pulse(3);
      repeat (10) @(posedge ring_clk);
      ring_lenient = 1'b0;
      if (first_edge < 0) fail("the ring node never took a frame within eight cycles of a ring reset");
      else begin
        note($sformatf("the ring node takes a frame starting %0d ring cycles after the release", first_edge));
        // read in the first cycle after the ring reset ends
        frame = ring_frame(8'h00, 8'h00 | REG_TILE_POS, 32'h0);
        ring_rx.delete();
        ring_reset_with_frame(3, frame, first_edge);
        ring_wait_frame(200, forwarded);
        if (forwarded == null) fail("no response to a read in the first cycle after a ring reset");
        else if (forwarded.bytes[0] != 8'h80 || forwarded.bytes[1] != 8'h00 || forwarded.bytes[2] != {1'b0, 3'(6), 4'(12)})
          fail($sformatf("read in the first cycle after a ring reset answered %02h %02h %02h", forwarded.bytes[0],
                         forwarded.bytes[1], forwarded.bytes[2]));
      end

      // release halfway between edges: a write whose byte 0 is sampled at the second edge is dropped whole
      reg_write(REG_ERR_INJECT, 32'h0, value);
      frame = ring_frame(8'h00, 8'h80 | REG_ERR_INJECT, 32'h0000_6143);
      ring_rx.delete();
      ring_reset_mid_cycle(4, frame, 2, release_cycle);
      repeat (100) @(posedge ring_clk);
      if (frame.start != release_cycle + 1)
        fail($sformatf("bench sent byte 0 at ring edge %0d, expected %0d", frame.start, release_cycle + 1));
      if (ring_rx.size() != 0)
        fail($sformatf("ring answered %02h %02h to a write sampled from the second edge after a ring reset",
                       ring_rx[0].bytes[0], ring_rx[0].bytes[1]));
      reg_read(REG_ERR_INJECT, value);
      if ((value & 32'h77ff) != 32'h0)
        fail($sformatf("ERR_INJECT reads %08h after a write at the second edge after a ring reset, expected 0", value));

      // and one at the third edge is taken and answered
      frame = ring_frame(8'h00, 8'h80 | REG_ERR_INJECT, 32'h0000_2517);
      ring_rx.delete();
      ring_reset_mid_cycle(4, frame, 3, release_cycle);
      ring_wait_frame(200, forwarded);
      if (frame.start != release_cycle + 2)
        fail($sformatf("bench sent byte 0 at ring edge %0d, expected %0d", frame.start, release_cycle + 2));
      if (forwarded == null) fail("no response to a write sampled from the third edge after a ring reset");
      else if (forwarded.bytes[0] != 8'h80 || forwarded.bytes[1] != (8'h80 | REG_ERR_INJECT) ||
               ({forwarded.bytes[3], forwarded.bytes[2]} & 16'h77ff) != 16'h2517)
        fail($sformatf("write at the third edge after a ring reset answered %02h %02h %02h %02h", forwarded.bytes[0],
                       forwarded.bytes[1], forwarded.bytes[2], forwarded.bytes[3]));
      check_reg(REG_ERR_INJECT, 32'h2517, 32'h77ff, "ERR_INJECT after a write at the third edge after a ring reset");

      wait_idle(20000, "ring reset traffic");
      check_counters("end of ring reset");
    endtask

    // RING ACCESS ACROSS A CORE RESET

    // Sends a request for this tile and pulses core_rst_n from offset_ns after the ring edge that samples the
    // request's last byte. Gives the response (null when none came), the end of the reset and the launch of
    // the response's first byte.
    task ring_access_core_reset(bit write, bit [5:0] address, bit [31:0] data, real offset_ns, real hold_ns,
                                output ring_frame_c response, output realtime release_time,
                                output realtime response_time);
      ring_frame_c frame;
      ring_frame_c received;
      realtime last_byte_time;
      realtime released;
      frame = ring_frame(8'h00, {write, 1'b0, address}, data);
      ring_rx.delete();
      ring_tx_queue.push_back(frame);
      while (ring_tx != frame) @(posedge ring_clk);
      last_byte_time = ring_edge_time + RING_PERIOD_NS * (frame.start + 6 - ring_cycle);
      fork
        begin
          #(last_byte_time + offset_ns - $realtime);
          core_rst_n = 1'b0;
          #(hold_ns);
          core_rst_n = 1'b1;
          released = $realtime;
          if (write && address == REG_CTRL) enable_state = 2;
        end
        ring_wait_frame(300, received);
      join
      response = received;
      release_time = released;
      response_time = 0.0;
      if (received != null) response_time = ring_edge_time - RING_PERIOD_NS * (ring_cycle - received.start + 1);
    endtask

    // Checks the fixed bytes of a response; gives its error bit and data
    task response_fields(ring_frame_c response, bit write, bit [5:0] address, string where, output bit error,
                         output bit [31:0] value);
      if (response.bytes[0] != 8'h80) fail($sformatf("%s: response byte 0 is %02h, expected 80", where,
                                                     response.bytes[0]));
      if (response.bytes[1][7] != write || response.bytes[1][5:0] != address)
        fail($sformatf("%s: response byte 1 is %02h", where, response.bytes[1]));
      error = response.bytes[1][6];
      for (int i = 0; i < 4; i++) value[8 * i +: 8] = response.bytes[2 + i];
      if (error && value != '0) fail($sformatf("%s: answered with the error bit and data %08h", where, value));
    endtask

    // One write with a short core reset from offset_ns after its last byte. A write answered with the error
    // bit has changed nothing. A good answer to a write that the reset met after its last byte came before
    // that reset, which then cleared the register; before the last byte, the reset came before the access.
    task write_across_core_reset(bit [5:0] address, bit [31:0] data, bit [31:0] mask, string name, real offset_ns,
                                 real hold_ns, output bit answered, output bit error);
      ring_frame_c response;
      realtime release_time;
      realtime response_time;
      bit [31:0] value;
      bit [31:0] expected;
      bit opened;
      string where;
      where = $sformatf("%s write with a core reset of %0.2f ns from %0.2f ns after its last byte", name, hold_ns,
                        offset_ns);
      if (address == REG_CTRL) enable_state = 2;
      ring_access_core_reset(1'b1, address, data, offset_ns, hold_ns, response, release_time, response_time);
      answered = response != null;
      error = 1'b1;
      value = '0;
      expected = '0;
      if (!answered) fail($sformatf("%s: no response", where));
      else response_fields(response, 1'b1, address, where, error, value);
      if (answered && error && offset_ns > 0.0 && response_time < release_time)
        fail($sformatf("%s: answered with the error bit %0.2f ns before the reset ended", where,
                       release_time - response_time));
      if (answered && !error) begin
        if ((value & mask) != (data & mask)) fail($sformatf("%s: answered %08h", where, value));
        if (offset_ns < 0.0) expected = data;
      end
      // The port monitor stays off until the next reset, so that an open port fails once here
      if (address == REG_CTRL) begin
        if (expected[0]) enable_state = 1;
        ack_open = expected[0];
        if (!expected[0]) begin
          opened = 1'b0;
          repeat (40) begin
            @(posedge core_clk);
            opened |= core_st_ready;
          end
          if (opened && error) fail($sformatf("%s: core_st_ready rose after an answer with the error bit", where));
          if (opened && !error) fail($sformatf("%s: core_st_ready rose after the reset cleared CTRL", where));
        end
      end
      check_reg(address, expected, mask, $sformatf("%s after the %s", name, where));
      if (address == REG_CTRL)
        check_reg(REG_STATUS, expected[0] ? 32'h100 : 32'h0, 32'h100, $sformatf("STATUS after the %s", where));
    endtask

    // Short core resets swept around the last byte of a write
    task write_sweep(bit [5:0] address, bit [31:0] data, bit [31:0] mask, string name);
      bit answered;
      bit error;
      int errored;
      int good;
      errored = 0;
      good = 0;
      for (int i = 0; i < WRITE_SWEEP_STEPS; i++) begin
        write_across_core_reset(address, data, mask, name, WRITE_SWEEP_FIRST_NS + WRITE_SWEEP_STEP_NS * i,
                                period_ns * (4 + (3 * i) % 7), answered, error);
        if (answered && error) errored++;
        if (answered && !error) good++;
      end
      note($sformatf("%s writes across a core reset: %0d answered with the error bit, %0d good", name, errored,
                     good));
      if (errored == 0 || good == 0) fail($sformatf("%s write sweep did not reach both answers", name));
    endtask

    // A read of TILE_POS, which holds 0x35, with a core reset from offset_ns after its last byte. A good answer
    // carries the value from before the reset. An answer with the error bit leaves only after the reset, which
    // the long resets test because they outlast the node's capture of the answer.
    task read_across_core_reset(real offset_ns, real hold_ns, output bit answered, output bit error);
      ring_frame_c response;
      realtime release_time;
      realtime response_time;
      bit [31:0] value;
      string where;
      where = $sformatf("TILE_POS read with a core reset of %0.2f ns from %0.2f ns after its last byte", hold_ns,
                        offset_ns);
      write_tile(5, 3);
      ring_access_core_reset(1'b0, REG_TILE_POS, '0, offset_ns, hold_ns, response, release_time, response_time);
      answered = response != null;
      error = 1'b1;
      value = '0;
      if (!answered) fail($sformatf("%s: no response", where));
      else response_fields(response, 1'b0, REG_TILE_POS, where, error, value);
      if (answered && error && response_time < release_time)
        fail($sformatf("%s: answered with the error bit %0.2f ns before the reset ended", where,
                       release_time - response_time));
      if (answered && !error && value != 32'h35)
        fail($sformatf("%s: answered %08h, expected 00000035", where, value));
    endtask

    // Core resets swept from the last byte of a read past the node's capture of the answer
    task read_sweep();
      bit answered;
      bit error;
      int errored;
      int good;
      errored = 0;
      good = 0;
      for (int i = 0; i < READ_SWEEP_STEPS; i++) begin
        read_across_core_reset(READ_SWEEP_FIRST_NS + READ_SWEEP_STEP_NS * i,
                               (i % 2 == 0) ? RING_PERIOD_NS * 6.0 : period_ns * (4 + i % 7), answered, error);
        if (answered && error) errored++;
        if (answered && !error) good++;
      end
      note($sformatf("TILE_POS reads across a core reset: %0d answered with the error bit, %0d good", errored, good));
      if (errored == 0 || good == 0) fail("TILE_POS read sweep did not reach both answers");
    endtask

    task test_ring_core_reset();
      start_run(5, 3);
      write_sweep(REG_CTRL, 32'h1, 32'h1, "CTRL");
      write_sweep(REG_TILE_POS, 32'h35, 32'h7f, "TILE_POS");
      read_sweep();
      wait_ack_credits("ring accesses across core resets");
      configure(5, 3);
    endtask

    // ECC
    task data_victim(store_c store, int entry, int word, bit all_words, bit double_error, int bit_index,
                               string where);
      store.pause_after = entry - 1;
      send(store);
      require_bound(store, 200, where);
      arm_injection(store.slice, word, all_words, double_error, bit_index);
      store.inject_entry = entry;
      store.inject_word = word;
      store.inject_all = all_words;
      store.inject_double = double_error;
      store.inject_bit = bit_index;
      store.resume = 1'b1;
    endtask

    // Keeps one slice's generator busy on the east channel, then finds the next store that slice takes
    task busy_head_victim(int word, bit all_words, bit double_error, int bit_index, output store_c victim,
                                    output store_c blocker);
      bit bound;
      hold_returns[EAST] = 1'b1;
      blocker = make_store(4, 9, 3, 3, 7);
      send(blocker);
      require_bound(blocker, 300, "busy slice");
      while (blocker.beats_taken <= blocker.len) @(posedge core_clk);
      wait_cycles(10);
      arm_injection(blocker.slice, word, all_words, double_error, bit_index);
      victim = null;
      for (int i = 0; i < NUM_SLICES + 1 && victim == null; i++) begin
        store_c candidate;
        candidate = make_store(5, 5, 4, 5, 3);
        send(candidate);
        wait_bound(candidate, 150, bound);
        if (!bound) begin
          victim = candidate;
          if (all_words && double_error) begin
            fatal_slice = blocker.slice;
            fatal_after_id = victim.id;
            victim.excused = 1'b1;
            outstanding_judged--;
            ecc_counts_unknown = 1'b1;
          end
          victim.inject_entry = INJECT_HEAD;
          victim.inject_word = word;
          victim.inject_all = all_words;
          victim.inject_double = double_error;
          victim.inject_bit = bit_index;
        end else if (candidate.slice == blocker.slice) fail("busy slice sent a later store first");
      end
      if (victim == null) begin
        fail("no store reached the busy slice within nine stores");
        finish_run();
      end
      note($sformatf("store %0d waits behind the busy slice %0d", victim.id, blocker.slice));
      release_router_credits();
    endtask

    task test_ecc();
      store_c store;
      store_c victim;
      store_c blocker;
      store_c older [NUM_SLICES];
      store_c olders [$];
      store_c fillers [$];
      bit [31:0] value;
      int hits;
      int target_slice;
      int slices_hit [NUM_SLICES];
      start_run(5, 3);
      ack_delay_min = 2;
      ack_delay_max = 8;

      // data entries
      store = make_store(6, 8, 3, 3, 7);
      data_victim(store, 1, 2, 1'b0, 1'b0, 17, "single data error");
      require_completed(store, 3000, "single data error");
      store = make_store(6, 8, 3, 3, 7);
      data_victim(store, 3, 0, 1'b1, 1'b0, 40, "single data error in all words");
      require_completed(store, 3000, "single data error in all words");
      store = make_store(6, 8, 3, 3, 7);
      data_victim(store, 1, 1, 1'b0, 1'b1, 62, "double data error");
      require_completed(store, 3000, "double data error");
      store = make_store(2, 4, 2, 4, 7);
      data_victim(store, 7, 0, 1'b1, 1'b1, 63, "double data error in all words, last flit");
      require_completed(store, 3000, "double data error in all words");
      store = make_store(5, 5, 0, 2, 5);
      data_victim(store, 2, 3, 1'b0, 1'b1, 71, "double data error across the check bits");
      require_completed(store, 3000, "double data error across the check bits");
      // a single and a double error in every slice; consecutive stores go to consecutive slices
      for (int i = 0; i < 2 * NUM_SLICES; i++) begin
        store = random_store(3, 2, 3, 7);
        data_victim(store, $urandom_range(store.len, 1), $urandom_range(3), $urandom_range(1), (i / NUM_SLICES) % 2,
                    $urandom_range(71), "error in every slice");
        require_completed(store, 3000, "error in every slice");
        slices_hit[store.slice] |= 1 << ((i / NUM_SLICES) % 2);
      end
      foreach (slices_hit[i])
        if (slices_hit[i] != 3) fail($sformatf("slice %0d did not get both a single and a double data error", i));

      // two slices armed at once: the second write of ERR_INJECT must not change the first slice's request
      for (int i = 0; i < NUM_SLICES; i++) begin
        store_c second;
        int first_word;
        int first_bit;
        int second_word;
        int second_bit;
        bit first_all;
        // data bits only, so that a flip in the wrong place shows in the poisoned payload
        first_word = $urandom_range(3);
        first_bit = $urandom_range(62);
        first_all = i % 2;
        second_word = (first_word + $urandom_range(3, 1)) % 4;
        second_bit = (first_bit + $urandom_range(60, 2)) % 63;
        store = make_store(6, 8, 3, 3, 7);
        store.pause_after = 0;
        send(store);
        require_bound(store, 200, "two slices armed");
        arm_injection(store.slice, first_word, first_all, 1'b1, first_bit);
        store.inject_entry = 1;
        store.inject_word = first_word;
        store.inject_all = first_all;
        store.inject_double = 1'b1;
        store.inject_bit = first_bit;
        arm_injection((store.slice + 1) % NUM_SLICES, second_word, !first_all, 1'b0, second_bit);
        store.resume = 1'b1;
        require_completed(store, 3000, "two slices armed");

        // the next store goes to the next slice, whose head entry takes a single error
        second = make_store(2, 3, 5, 6, 3);
        second.inject_entry = INJECT_HEAD;
        second.inject_word = second_word;
        second.inject_all = !first_all;
        second.inject_double = 1'b0;
        second.inject_bit = second_bit;
        send(second);
        require_completed(second, 3000, "two slices armed");
        if (second.slice != (store.slice + 1) % NUM_SLICES)
          fail($sformatf("two slices armed: store went to slice %0d after slice %0d", second.slice, store.slice));
      end
      check_reg(REG_ERR_INJECT, 32'h0, 32'h8000_0000, "ERR_INJECT arm bit after use");
      wait_idle(3000, "data errors");
      check_counters("data entry errors");

      // every code word bit, single then double, in all four words of a data entry
      for (int i = 0; i < 144; i++) begin
        store = make_store(6, 7, 3, 3, 3);
        data_victim(store, 1 + i % 3, 0, 1'b1, i / 72, i % 72, "every code word bit");
        require_completed(store, 3000, "every code word bit");
      end
      wait_idle(3000, "every code word bit");
      check_counters("every code word bit");

      // head entries
      busy_head_victim(2, 1'b0, 1'b0, 5, victim, blocker);
      wait_idle(4000, "single head error");
      busy_head_victim(0, 1'b0, 1'b1, 10, victim, blocker);
      wait_idle(4000, "double head error in one command copy");
      busy_head_victim(1, 1'b1, 1'b0, 33, victim, blocker);
      wait_idle(4000, "single head error in every command copy");
      for (int i = 0; i < 3; i++) begin
        busy_head_victim($urandom_range(3), 1'b0, 1'b1, $urandom_range(71), victim, blocker);
        wait_idle(4000, "double head error in one command copy");
      end
      check_counters("head entry errors");

      // double error while acknowledgments stream into the same slice
      for (int i = 0; i < NUM_SLICES; i++) begin
        older[i] = make_store(6, 9, 0, 5, 3);
        older[i].ack_hold = 1'b1;
        send(older[i]);
      end
      foreach (older[i]) require_all_flits(older[i], 4000, "streaming set-up");
      store = make_store(6, 8, 3, 3, 3);
      store.pause_after = 0;
      send(store);
      require_bound(store, 200, "double error with acknowledgments streaming");
      arm_injection(store.slice, 0, 1'b0, 1'b1, 3);
      store.inject_entry = 1;
      store.inject_word = 0;
      store.inject_double = 1'b1;
      store.inject_bit = 3;
      wait_acks_drained();
      foreach (older[i]) if (older[i].slice == store.slice) release_acks(older[i], 1);
      wait_cycles(3);
      store.resume = 1'b1;
      require_completed(store, 3000, "double error with acknowledgments streaming");
      foreach (older[i]) if (older[i].held_acks.size() > 0) release_acks(older[i], 1);
      wait_idle(4000, "double error with acknowledgments streaming");

      // one-tile store with a double error while older acknowledgments hold the table's write port
      olders.delete();
      target_slice = -1;
      for (int round = 0; round < 3; round++) begin
        store = make_store(0, 15, 0, 7, 3);
        store.ack_hold = 1'b1;
        send(store);
        olders.push_back(store);
        if (round > 0) require_all_flits(olders[round - 1], 4000, "write port set-up");
        require_bound(store, 300, "write port set-up");
        if (round == 0) target_slice = store.slice;
        else if (store.slice != target_slice) fail("steering did not return to the slice of the older stores");
        fillers.delete();
        for (int i = 0; i < NUM_SLICES - 1; i++) begin
          store = make_store(5, 5, 4, 4, 3);
          fillers.push_back(store);
          send(store);
        end
        foreach (fillers[i]) require_completed(fillers[i], 600, "write port set-up fillers");
        foreach (fillers[i])
          if (fillers[i].slice == target_slice) fail("steering gave a filler to the slice of the older stores");
      end
      require_all_flits(olders[2], 4000, "write port set-up");

      // no other acknowledgment may cut into the stream
      wait_acks_drained();
      foreach (olders[i]) release_acks(olders[i], 1);
      ack_credit_stalls = 0;
      wait_cycles(6);

      // The store's own acknowledgment waits until the stream has ended, so that a pending allocation is
      // written (not cancelled by that acknowledgment) after the poisoned read
      store = make_store(5, 5, 2, 2, 4);
      store.pause_after = 0;
      store.ack_hold = 1'b1;
      send(store);
      require_bound(store, 200, "write port case");
      if (store.slice != target_slice) fail("one-tile store did not reach the slice with the streaming acknowledgments");
      arm_injection(store.slice, 2, 1'b0, 1'b1, 30);
      store.inject_entry = 1;
      store.inject_word = 2;
      store.inject_double = 1'b1;
      store.inject_bit = 30;
      store.resume = 1'b1;

      // While that allocation waits, steering must pass over its slice; the fillers' acknowledgments wait
      // so as not to cut the stream
      fillers.delete();
      for (int i = 0; i < NUM_SLICES; i++) begin
        store_c filler;
        filler = make_store(5, 5, 4, 4, 3);
        filler.ack_hold = 1'b1;
        send(filler);
        fillers.push_back(filler);
      end
      while (store.first_copy_cycle[1] < 0) @(posedge core_clk);
      if (acks_waiting_for(olders[2]) == 0) fail("write port case: the acknowledgment stream ended before the poisoned flit");
      wait_sent(400);
      if (acks_waiting_for(olders[2]) == 0) fail("write port case: the acknowledgment stream ended before the last filler");
      foreach (fillers[i]) begin
        bit bound;
        wait_bound(fillers[i], 150, bound);
        if (bound && fillers[i].slice == target_slice)
          fail("a store went to the slice whose allocation register was still occupied");
      end
      require_all_flits(store, 1000, "write port case");
      note($sformatf("write port case: poisoned flit at %0d, %0d cycles of the stream without an ack credit",
                     store.first_copy_cycle[1], ack_credit_stalls));
      while (acks_waiting_for(olders[2]) > 0) @(posedge core_clk);
      wait_cycles(20);
      release_acks(store, 1);
      foreach (fillers[i]) release_acks(fillers[i], 1);
      require_completed(store, 3000, "write port case");
      wait_idle(4000, "write port case");
      check_counters("errors with streaming acknowledgments");

      // all four command copies fail
      busy_head_victim(0, 1'b1, 1'b1, 12, victim, blocker);
      require_completed(blocker, 4000, "fatal error");
      wait_cycles(100);
      check_reg(REG_STATUS, 32'h100 | (32'h1 << blocker.slice), 32'h1ff, "STATUS after a fatal error");
      for (int i = 0; i < 2 * NUM_SLICES; i++) send(random_store(3, 3, 3, 7));
      wait_idle(6000, "stores after a fatal error");
      core_reset_pulse(20, 0);
      wait_ack_credits("after the fatal error");
      configure(5, 3);
      check_counters("after the fatal error and a core reset");
      fillers.delete();
      for (int i = 0; i < NUM_SLICES; i++) begin
        store = random_store(3, 3, 3, 7);
        fillers.push_back(store);
        send(store);
      end
      wait_idle(4000, "stores after the core reset");
      for (int i = 0; i < NUM_SLICES; i++)
        for (int j = 0; j < i; j++)
          if (fillers[i].slice == fillers[j].slice) fail("after reset eight stores did not use all eight slices");
      check_counters("end of ecc");
    endtask

    // ERRORS
    task test_errors();
      store_c store;
      store_c reuse;
      store_c candidates [$];
      bit [31:0] value;
      bit error;
      int found;
      start_run(0, 7);
      ack_delay_min = 2;
      ack_delay_max = 12;

      // rejected commands among valid ones
      send(make_store(5, 3, 0, 0, 4));
      send(make_store(1, 2, 6, 2, 3));
      send(make_store(1, 2, 3, 3, 0));
      send(random_store(3, 3, 3, 7));
      send(make_store(1, 2, 3, 3, 1));
      send(make_store(1, 2, 3, 3, 2));
      send(make_store(0, 0, 7, 7, 5));
      send(make_store(9, 2, 6, 1, 0));
      send(random_store(3, 3, 3, 7));
      send(make_store(0, 0, 7, 7, 3));
      wait_idle(4000, "rejected commands");

      // rectangles at the mesh edges
      send(make_store(0, 0, 0, 0, 3));
      send(make_store(15, 15, 7, 7, 4));
      send(make_store(15, 15, 0, 0, 5));
      send(make_store(0, 15, 0, 0, 3));
      send(make_store(0, 15, 7, 7, 6));
      send(make_store(0, 0, 0, 7, 7));
      send(make_store(15, 15, 0, 7, 3));
      send(make_store(0, 2, 3, 7, 3));
      send(make_store(0, 15, 0, 7, 3));
      wait_idle(8000, "edge rectangles");

      // spurious acknowledgment with no store
      inject_ack(9'h0a5, 1'b0, 3, 3, 1'b0, 0);
      inject_ack(9'h1ff, 1'b1, 15, 0, 1'b1, 1);
      wait_cycles(30);

      // acknowledgments that must not count
      store = make_store(0, 4, 7, 7, 3);
      store.ack_hold = 1'b1;
      send(store);
      require_all_flits(store, 2000, "dropped acknowledgments");
      inject_ack(store.txn, !store.gen, 1, 7, 1'b0, 0);
      inject_ack(store.txn, store.gen, 9, 2, 1'b1, 1);
      inject_ack(store.txn, store.gen, 0, 7, 1'b0, 2);
      inject_ack(store.txn ^ 9'h001, store.gen, 2, 7, 1'b0, 3);
      wait_cycles(20);
      release_acks(store, 3);
      wait_cycles(4 * 3 - 2);
      inject_ack(store.txn, store.gen, 2, 7, 1'b0, 0);
      require_completed(store, 2000, "dropped acknowledgments");
      inject_ack(store.txn, store.gen, 3, 7, 1'b0, 0);
      wait_cycles(30);

      // acknowledgments just outside each edge of the rectangle, in every slice
      candidates.delete();
      for (int i = 0; i < NUM_SLICES; i++) begin
        store = make_store(2, 4, 3, 5, 3);
        store.ack_hold = 1'b1;
        send(store);
        candidates.push_back(store);
      end
      foreach (candidates[i]) require_all_flits(candidates[i], 3000, "edges of the rectangle");
      foreach (candidates[i]) begin
        store = candidates[i];
        inject_ack(store.txn, store.gen, 1, 4, 1'b1, 0);
        inject_ack(store.txn, store.gen, 5, 4, 1'b1, 0);
        inject_ack(store.txn, store.gen, 3, 2, 1'b1, 0);
        inject_ack(store.txn, store.gen, 3, 6, 1'b1, 0);
        inject_ack(store.txn, !store.gen, 3, 4, 1'b1, 0);
      end
      wait_cycles(60);
      foreach (candidates[i]) release_acks(candidates[i], 1);
      wait_idle(4000, "edges of the rectangle");
      candidates.delete();

      // duplicate before the last, error bit
      store = make_store(1, 3, 7, 7, 4);
      store.ack_duplicate_copy = 0;
      send(store);
      store = make_store(1, 1, 5, 6, 3);
      store.ack_error_copy = 1;
      send(store);
      store = make_store(2, 2, 2, 3, 3);
      store.ack_hold = 1'b1;
      send(store);
      require_all_flits(store, 2000, "dropped error acknowledgment");
      inject_ack(store.txn, store.gen, 7, 7, 1'b1, 0);
      release_acks(store, 2);
      wait_idle(4000, "duplicates and error bits");

      // duplicate acknowledgment after its transaction ID is reused
      store = make_store(1, 3, 7, 7, 3);
      send(store);
      require_completed(store, 2000, "reuse set-up");
      found = 0;
      for (int i = 0; i < 700 && found == 0; i++) begin
        store_c next;
        next = make_store(1, 3, 7, 7, 3);
        next.ack_hold = 1'b1;
        send(next);
        candidates.push_back(next);
        while (candidates.size() > 0 && (candidates[0].bound || candidates.size() > 12)) begin
          bit bound;
          wait_bound(candidates[0], 400, bound);
          if (!bound) begin
            fail("reuse: store not sent");
            finish_run();
          end
          if (candidates[0].txn == store.txn) begin
            reuse = candidates[0];
            found = 1;
            require_all_flits(reuse, 400, "reuse");
            inject_ack(store.txn, store.gen, 2, 7, 1'b0, 0);
            wait_cycles(20);
            release_acks(reuse, 40);
          end else release_acks(candidates[0], 1);
          void'(candidates.pop_front());
        end
        if (send_queue.size() > 2) wait_sent(400);
      end
      foreach (candidates[i]) begin
        require_all_flits(candidates[i], 4000, "reuse");
        release_acks(candidates[i], 1);
      end
      if (found == 0) fail("reuse: transaction ID not reused within 700 stores");
      else note($sformatf("transaction %0d reused by store %0d", store.txn, reuse.id));
      wait_idle(20000, "reuse");

      // register map
      ring_access(1'b0, 6'h0a, '0, error, value);
      if (!error) fail("read of address 0a answered without the error bit");
      ring_access(1'b1, 6'h3f, 32'hffff_ffff, error, value);
      if (!error) fail("write of address 3f answered without the error bit");
      ring_access(1'b1, REG_STATUS, 32'h0000_00ff, error, value);
      if (error) fail("write of STATUS answered with the error bit");
      check_reg(REG_STATUS, 32'h100, 32'h1ff, "STATUS after a write");
      check_counters("errors");
      for (int address = REG_CNT_STORES; address <= REG_CNT_REJECTED; address++) begin
        reg_write(6'(address), $urandom(), value);
        if (value != 0) fail($sformatf("counter %0h write answered %08h, expected 0", address, value));
      end
      expect_stores = 0;
      expect_flits = 0;
      expect_rejected = 0;
      expect_ack_dropped = 0;
      expect_corrected_low = 0;
      expect_corrected_high = 0;
      expect_uncorrect_low = 0;
      expect_uncorrect_high = 0;
      send(make_store(9, 2, 0, 0, 3));
      send(random_store(2, 2, 3, 4));
      wait_idle(2000, "after counter clear");
      check_counters("end of errors");
    endtask

    // BACK-PRESSURE
    task test_backpressure();
      store_c store;
      int taken_before;
      int quiet_start;
      ack_c first_acks [$];
      ack_c last_acks [$];
      start_run(7, 3);

      // back-to-back stores of mixed length against slow ports
      gap_percent = 0;
      credit_delay_min = 0;
      credit_delay_max = 12;
      credit_stall_percent = 8;
      cpl_ready_percent = 40;
      ack_delay_min = 1;
      ack_delay_max = 40;
      for (int i = 0; i < 120; i++) begin
        case ($urandom_range(19))
          0: store = make_store(3, 1, 2, 2, $urandom_range(7, 3));
          1: store = make_store(1, 2, 2, 2, $urandom_range(2, 0));
          default: store = random_store(3, 2, 3, 7);
        endcase
        send(store);
      end
      fork
        begin
          wait_cycles(1500);
          cpl_hold = 1'b1;
          wait_cycles(1500);
          cpl_hold = 1'b0;
        end
      join_none
      wait_idle(30000, "back-to-back stores");
      credit_stall_percent = 0;
      cpl_ready_percent = 100;
      credit_delay_max = 2;
      ack_delay_max = 10;
      check_counters("back-to-back stores");

      // rejected stores of every slice must return their entries before the buffers are filled
      for (int i = 0; i < 4 * NUM_SLICES; i++) send(make_store(9, 2, 0, 7, 7));
      wait_idle(4000, "rejected stores before exhaustion");

      // A rejected store's last beat meets the entry return of an older store in the same slice. The older
      // store's last copy waits for east credits, which return at a swept offset from the rejected store's
      // last beat, and the buffer exhaustion below shows a lost return.
      for (int trial = 0; trial < COLLISION_OFFSETS * NUM_SLICES; trial++) begin
        store_c older;
        store_c rejected;
        hold_returns[EAST] = 1'b1;
        older = make_store(tile_x + 1, tile_x + 2, tile_y, tile_y, 7);
        send(older);
        for (int i = 0; i < NUM_SLICES - 1; i++) send(make_store(9, 2, 0, 0, 0));
        rejected = make_store(9, 2, 0, 0, 7);
        rejected.pause_after = 6;
        send(rejected);
        require_taken(rejected, 2000, "entry return collision");
        require_bound(older, 200, "entry return collision");
        wait_cycles(20);
        if (older.flit_position != ROUTER_CREDITS)
          fail($sformatf("entry return collision: %0d flits of %s left without credits returned, expected %0d",
                         older.flit_position, older.describe(), ROUTER_CREDITS));
        // the slot phase of the slices counts from the end of the core reset
        if ((cycle - reset_release_cycle) % 2 != 0) wait_cycles(1);
        release_router_credits();
        wait_cycles(COLLISION_FIRST_OFFSET + trial / NUM_SLICES);
        rejected.resume = 1'b1;
        require_completed(rejected, 2000, "entry return collision");
        require_completed(older, 2000, "entry return collision");
      end
      wait_idle(4000, "entry return collision");

      // payload buffer exhaustion: no copy can finish while the router returns no credit
      for (int ch = 0; ch < 4; ch++) hold_returns[ch] = 1'b1;
      taken_before = accept_count;
      // three copies on one channel, so no store's last copy can issue from the slice
    for (int i = 0; i < NUM_SLICES * 28 + 16; i++) begin
      case ($urandom_range(3))
        0: send(make_store(tile_x + 1, tile_x + 3, tile_y, tile_y, 7));
        1: send(make_store(tile_x - 3, tile_x - 1, tile_y, tile_y, 7));
        2: send(make_store(tile_x, tile_x, tile_y + 1, tile_y + 3, 7));
        default: send(make_store(tile_x, tile_x, tile_y - 3, tile_y - 1, 7));
      endcase
    end
      quiet_start = cycle;
      while (cycle - quiet_start < 400) begin
        if (last_accept_any > quiet_start) quiet_start = last_accept_any;
        @(posedge core_clk);
      end
      if (accept_count - taken_before != NUM_SLICES * 28)
        fail($sformatf("buffer exhaustion: %0d stores taken, expected %0d", accept_count - taken_before, NUM_SLICES * 28));
      else note("buffer exhaustion: port closed after 28 stores of nine entries per slice");
      release_router_credits();
      wait_idle(30000, "buffer exhaustion");

      // transaction ID exhaustion: acknowledgments withheld
      // Each store has two copies and its first acknowledgment carries the error bit, so its data-error flag
      // must hold while every ID of its slice is in use
      taken_before = accept_count;
      for (int i = 0; i < NUM_SLICES * IDS_PER_SLICE + 20; i++) begin
        store = two_tile_store(3);
        store.ack_hold = 1'b1;
        store.ack_error_copy = 0;
        send(store);
      end
      quiet_start = cycle;
      while (cycle - quiet_start < 400) begin
        if (last_accept_any > quiet_start) quiet_start = last_accept_any;
        @(posedge core_clk);
      end
      if (accept_count - taken_before != NUM_SLICES * IDS_PER_SLICE)
        fail($sformatf("ID exhaustion: %0d stores taken, expected %0d", accept_count - taken_before,
                       NUM_SLICES * IDS_PER_SLICE));
      else note("ID exhaustion: port closed after 64 stores per slice");
      foreach (send_queue[i]) send_queue[i].ack_hold = 1'b0;
      if (driving != null) driving.ack_hold = 1'b0;

      // first acknowledgments while the slices are still full, then the last ones in random order, so that
      // each slice completes its IDs out of order
      first_acks.delete();
      last_acks.delete();
      foreach (accepted[i]) begin
        if (accepted[i].ack_hold) begin
          require_all_flits(accepted[i], 2000, "ID exhaustion");
          first_acks.push_back(accepted[i].held_acks[0]);
          for (int j = 1; j < accepted[i].held_acks.size(); j++) last_acks.push_back(accepted[i].held_acks[j]);
          accepted[i].held_acks.delete();
          accepted[i].ack_hold = 1'b0;
        end
      end
      release_shuffled(first_acks);
      wait_acks_drained();
      release_shuffled(last_acks);
      wait_idle(30000, "ID exhaustion");
      check_counters("end of back-pressure");
    endtask

    // ENABLE
    task test_enable();
      store_c first;
      store_c second;
      store_c older [NUM_SLICES];
      store_c pair;
      store_c filler [$];
      store_c north [$];
      bit [31:0] value;
      int hits;
      int owner;
      start_run(8, 4);
      ack_delay_min = 2;
      ack_delay_max = 10;

      // clearing enable with a store half taken and another outstanding
      first = make_store(9, 12, 4, 4, 7);
      first.ack_hold = 1'b1;
      send(first);
      require_all_flits(first, 2000, "enable cleared");
      second = make_store(5, 7, 4, 4, 7);
      second.pause_after = 2;
      send(second);
      require_taken(second, 2000, "enable cleared");
      set_enable(1'b0);
      second.resume = 1'b1;
      pair = random_store(3, 3, 3, 7);
      send(pair);
      wait_cycles(200);
      if (second.beats_taken != second.len + 1) fail("store in progress not taken to its last beat after enable was cleared");
      if (pair.beats_taken != 0) fail("store taken after enable was cleared");
      release_acks(first, 2);
      require_completed(first, 2000, "enable cleared");
      require_completed(second, 2000, "enable cleared");
      check_reg(REG_STATUS, 32'h100, 32'h1ff, "STATUS with enable cleared");
      set_enable(1'b1);
      wait_idle(3000, "enable set again");

      // acknowledgments every cycle while a two-tile store allocates
      for (int i = 0; i < NUM_SLICES; i++) begin
        older[i] = make_store(4, 12, 2, 6, 3);
        older[i].ack_hold = 1'b1;
        send(older[i]);
      end
      foreach (older[i]) require_all_flits(older[i], 6000, "stream set-up");
      hits = 0;
      for (int round = 0; round < 2 * NUM_SLICES && hits < NUM_SLICES; round++) begin
        store_c target;
        int predicted;
        predicted = (last_bound_slice + 1) % NUM_SLICES;
        target = null;
        foreach (older[i]) if (older[i].slice == predicted && older[i].held_acks.size() > 0) target = older[i];
        if (target == null) continue;
        wait_acks_drained();
        release_acks(target, 1);
        wait_cycles(3);
        pair = make_store(8, 8, 5, 6, 3);
        pair.ack_immediate = 1'b1;
        send(pair);
        require_bound(pair, 400, "two-tile store during a stream");
        if (pair.slice == predicted && acks_waiting_for(target) > 0) hits++;
        require_completed(pair, 2000, "two-tile store during a stream");
      end
      foreach (older[i]) if (older[i].held_acks.size() > 0) release_acks(older[i], 1);
      wait_idle(6000, "stream");
      note($sformatf("%0d two-tile stores allocated while acknowledgments streamed into their slice", hits));
      if (hits < NUM_SLICES / 2) fail("too few two-tile stores reached a slice with streaming acknowledgments");

      // one slice eligible: every other slice's payload buffer is full behind held channels
      hold_returns[EAST] = 1'b1;
      hold_returns[WEST] = 1'b1;
      hold_returns[SOUTH] = 1'b1;
      for (int i = 0; i < NUM_SLICES * 28; i++) begin
        store_c store;
        if (i % NUM_SLICES == 0) begin
          store = make_store(8, 8, 5, 7, 7);
          store.ack_hold = 1'b1;
          north.push_back(store);
        end else begin
          case (i % 3)
            0: store = make_store(10, 11, 4, 4, 7);
            1: store = make_store(2, 3, 4, 4, 7);
            default: store = make_store(8, 8, 1, 2, 7);
          endcase
          filler.push_back(store);
        end
        send(store);
      end
      wait_sent(20000);
      foreach (north[i]) require_all_flits(north[i], 20000, "one slice eligible");
      owner = north[0].slice;
      foreach (north[i]) if (north[i].slice != owner) fail("northern stores spread over more than one slice");
      wait_acks_drained();
      foreach (north[i]) release_acks(north[i], 1);
      wait_cycles(2);
      first = make_store(8, 8, 5, 5, 3);
      second = make_store(8, 8, 6, 7, 5);
      send(first);
      send(second);
      require_completed(first, 4000, "one slice eligible");
      require_completed(second, 4000, "one slice eligible");
      if (first.slice != owner || second.slice != owner) fail("store reached a slice with a full payload buffer");
      release_router_credits();
      wait_idle(20000, "one slice eligible");
      check_counters("end of enable");
    endtask

    // ARBITRATION

    // Completions wait in the chosen slices' queues behind one held in the port's output register, and then
    // leave round-robin from the slice after that one
    task completion_order(bit [NUM_SLICES-1:0] chosen_slices, int plug_slice, bit several);
      store_c stores [$];
      store_c by_slice [NUM_SLICES][$];
      store_c released [$];
      store_c plug;
      int counts [NUM_SLICES];
      int expected [$];
      int pointer;
      int waited;
      string text;

      for (int i = 0; i < 3 * NUM_SLICES; i++) begin
        store_c store;
        store = random_store(1, 1, 3, 3);
        store.ack_hold = 1'b1;
        send(store);
        stores.push_back(store);
      end
      foreach (stores[i]) require_all_flits(stores[i], 3000, "completion order set-up");
      foreach (stores[i]) begin
        by_slice[stores[i].slice].push_back(stores[i]);
        if (i > 0 && stores[i].slice != (stores[i - 1].slice + 1) % NUM_SLICES)
          fail($sformatf("steering sent store %0d to slice %0d after slice %0d with every slice free", stores[i].id,
                         stores[i].slice, stores[i - 1].slice));
      end
      if (by_slice[plug_slice].size() == 0) begin
        fail($sformatf("completion order: no store reached slice %0d", plug_slice));
        return;
      end

      // one completion fills the output register
      cpl_hold = 1'b1;
      wait_cycles(4);
      plug = by_slice[plug_slice].pop_front();
      release_acks(plug, 1);
      waited = 0;
      while (!(core_cpl_valid === 1'b1 && core_cpl_data[11:0] == 12'(plug.tag)) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) fail("completion order: the first completion did not reach the port");

      // the others queue up behind it
      for (int s = 0; s < NUM_SLICES; s++) begin
        counts[s] = 0;
        if (chosen_slices[s]) counts[s] = several ? $urandom_range(by_slice[s].size(), 1) : 1;
        if (counts[s] > by_slice[s].size()) counts[s] = by_slice[s].size();
        for (int j = 0; j < counts[s]; j++) released.push_back(by_slice[s][j]);
      end
      foreach (released[i]) release_acks(released[i], 1);
      wait_acks_drained();
      wait_cycles(40);

      cpl_slices.delete();
      cpl_record = 1'b1;
      cpl_hold = 1'b0;
      require_completed(plug, 200, "completion order");
      foreach (released[i]) require_completed(released[i], 400, "completion order");
      cpl_record = 1'b0;

      expected.push_back(plug_slice);
      pointer = plug_slice;
      for (int n = 0; n < released.size(); n++) begin
        for (int step = 1; step <= NUM_SLICES; step++) begin
          int s;
          s = (pointer + step) % NUM_SLICES;
          if (counts[s] > 0) begin
            counts[s]--;
            expected.push_back(s);
            pointer = s;
            break;
          end
        end
      end
      if (cpl_slices != expected) begin
        text = "";
        foreach (cpl_slices[i]) text = {text, $sformatf(" %0d", cpl_slices[i])};
        text = {text, ", expected"};
        foreach (expected[i]) text = {text, $sformatf(" %0d", expected[i])};
        fail($sformatf("completions left the slices in the order%s", text));
      end

      foreach (stores[i]) if (stores[i].held_acks.size() > 0) release_acks(stores[i], 1);
      wait_idle(3000, "completion order");
    endtask

    // Queues of the chosen slices fill with flits for one channel while the router holds its credits. Once
    // they return, the first four flits of each queue leave round-robin from the slice after the last one sent.
    task channel_order(int channel, bit [NUM_SLICES-1:0] chosen_slices);
      store_c marker;
      store_c stores [$];
      int members [$];
      int expected [$];
      int pointer;
      int sent;
      string text;

      marker = random_store(1, 1, 3, 3);
      send(marker);
      require_completed(marker, 2000, "channel order");
      hold_returns[channel] = 1'b1;
      for (int j = 0; j < NUM_SLICES; j++) begin
        int slice;
        store_c store;
        slice = (marker.slice + 1 + j) % NUM_SLICES;
        if (chosen_slices[slice]) begin
          case (channel)
            NORTH: store = make_store(tile_x, tile_x, tile_y + 1, tile_y + 3, 3);
            SOUTH: store = make_store(tile_x, tile_x, tile_y - 3, tile_y - 1, 3);
            EAST: store = make_store(tile_x + 1, tile_x + 3, tile_y, tile_y, 3);
            default: store = make_store(tile_x - 3, tile_x - 1, tile_y, tile_y, 3);
          endcase
          stores.push_back(store);
          members.push_back(slice);
        end else store = make_store(9, 2, 0, 0, 0);
        send(store);
      end

      // the router's eight credits are spent, then the queues fill
      wait_sent(400);
      do begin
        sent = 0;
        foreach (stores[i]) sent += stores[i].flit_position;
        @(posedge core_clk);
      end while (sent < ROUTER_CREDITS);
      wait_cycles(60);
      pointer = channel_last_slice[channel];

      channel_slices.delete();
      channel_record = channel;
      release_router_credits();
      foreach (stores[i]) require_all_flits(stores[i], 2000, "channel order");
      channel_record = -1;
      foreach (stores[i])
        if (stores[i].slice != members[i])
          fail($sformatf("channel order: store went to slice %0d, expected slice %0d next in turn", stores[i].slice,
                         members[i]));

      for (int round = 0; round < 4; round++) begin
        for (int step = 1; step <= NUM_SLICES; step++) begin
          int slice;
          slice = (pointer + step) % NUM_SLICES;
          if (chosen_slices[slice]) expected.push_back(slice);
        end
      end
      while (channel_slices.size() < expected.size()) channel_slices.push_back(-1);
      for (int i = 0; i < expected.size(); i++) begin
        if (channel_slices[i] != expected[i]) begin
          text = "";
          for (int j = 0; j < expected.size(); j++) text = {text, $sformatf(" %0d", channel_slices[j])};
          text = {text, ", expected"};
          foreach (expected[j]) text = {text, $sformatf(" %0d", expected[j])};
          fail($sformatf("flits left on the %s channel from the slices%s", channel_name(channel), text));
          break;
        end
      end
      wait_idle(3000, "channel order");
    endtask

    // While counted acknowledgments of a slice's latest allocation stream in, one per cycle, a new store's
    // allocation waits in that slice's allocation register, and steering must pass over the slice.
    // Seven rejected one-beat stores then take the other slices, and a probe store must skip the busy
    // slice too. Every other slice is covered per set of streaming stores, since each probe becomes the
    // latest allocation of the next slice.
    task allocation_pass(inout bit covered [NUM_SLICES]);
      store_c olders [$];
      for (int i = 0; i < NUM_SLICES; i++) begin
        store_c store;
        if (i % 2 == 0) store = make_store(0, 15, 5, 7, 3);
        else store = make_store(0, 15, 0, 2, 3);
        store.ack_hold = 1'b1;
        send(store);
        olders.push_back(store);
      end
      foreach (olders[i]) require_all_flits(olders[i], 8000, "allocation register set-up");

      for (int round = 0; round < NUM_SLICES / 2; round++) begin
        store_c target;
        store_c store;
        store_c probe;
        int predicted;
        predicted = (last_bound_slice + 1) % NUM_SLICES;
        target = null;
        foreach (olders[i]) if (olders[i].slice == predicted) target = olders[i];
        if (target == null) begin
          fail($sformatf("allocation register: slice %0d holds no streaming store", predicted));
          return;
        end
        wait_acks_drained();
        release_acks(target, 1);
        wait_cycles(3);

        store = random_store(1, 1, 3, 3);
        store.ack_hold = 1'b1;
        send(store);
        for (int i = 0; i < NUM_SLICES - 1; i++) send(make_store(9, 2, 0, 0, 0));
        probe = random_store(1, 1, 3, 3);
        probe.ack_hold = 1'b1;
        send(probe);
        while (probe.beats_taken == 0) @(posedge core_clk);
        if (acks_waiting_for(target) == 0)
          fail("allocation register: the acknowledgment stream ended before the probe store was taken");
        require_bound(store, 400, "allocation register");
        require_bound(probe, 400, "allocation register");
        if (store.slice != predicted)
          fail($sformatf("allocation register: store went to slice %0d, expected slice %0d next in turn",
                         store.slice, predicted));
        if (probe.slice == predicted)
          fail($sformatf("a store reached slice %0d while its allocation register was occupied", predicted));
        covered[predicted] = 1'b1;

        while (acks_waiting_for(target) > 0) @(posedge core_clk);
        wait_cycles(10);
        release_acks(store, 1);
        release_acks(probe, 1);
        require_completed(store, 2000, "allocation register");
        require_completed(probe, 2000, "allocation register");
      end
      foreach (olders[i]) if (olders[i].held_acks.size() > 0) release_acks(olders[i], 1);
      wait_idle(6000, "allocation register");
    endtask

    task test_arbitration();
      bit covered [NUM_SLICES];
      store_c store;
      start_run(8, 4);
      ack_delay_min = 2;
      ack_delay_max = 6;

      // completion merge
      completion_order(8'b1000_0100, 1, 1'b0);
      completion_order(8'b1010_0001, 7, 1'b0);
      completion_order(8'b1000_0001, 0, 1'b1);
      completion_order(8'b1011_1111, 3, 1'b1);
      completion_order(8'b1111_1111, 6, 1'b1);
      for (int i = 0; i < 3; i++) completion_order(NUM_SLICES'($urandom()), $urandom_range(NUM_SLICES - 1), 1'b1);

      // crossbar channels
      for (int channel = 0; channel < 4; channel++) begin
        bit [NUM_SLICES-1:0] chosen;
        chosen = NUM_SLICES'($urandom());
        chosen[channel] = 1'b1;
        chosen[NUM_SLICES - 1 - channel] = 1'b1;
        channel_order(channel, '1);
        channel_order(channel, chosen);
      end

      // allocation register in every slice; one extra store moves the second pass onto the other slices
      foreach (covered[i]) covered[i] = 1'b0;
      allocation_pass(covered);
      store = random_store(1, 1, 3, 3);
      send(store);
      require_completed(store, 2000, "allocation register");
      allocation_pass(covered);
      foreach (covered[i]) if (!covered[i]) fail($sformatf("allocation register: slice %0d not covered", i));
      check_counters("end of arbitration");
    endtask

    // RANDOM TRAFFIC
    task test_random();
      int x;
      int y;
      x = $urandom_range(MESH_COLUMNS - 1);
      y = $urandom_range(MESH_ROWS - 1);
      start_run(x, y);
      gap_percent = $urandom_range(40);
      credit_delay_min = 0;
      credit_delay_max = $urandom_range(16, 1);
      credit_stall_percent = $urandom_range(6);
      cpl_ready_percent = $urandom_range(100, 30);
      ack_delay_min = 1;
      ack_delay_max = $urandom_range(60, 2);
      ack_error_percent = 2;
      note($sformatf("tile %0d,%0d gaps %0d%% credit delay up to %0d completion ready %0d%% ack delay up to %0d", x, y,
                     gap_percent, credit_delay_max, cpl_ready_percent, ack_delay_max));
      for (int i = 0; i < 400; i++) begin
        store_c store;
        int kind;
        int x0;
        int y0;
        kind = $urandom_range(99);
        x0 = $urandom_range(MESH_COLUMNS - 1);
        y0 = $urandom_range(MESH_ROWS - 1);
        if (kind < 3) store = make_store(x0, $urandom_range(MESH_COLUMNS - 1), y0, $urandom_range(MESH_ROWS - 1),
                                         $urandom_range(7));
        else if (kind < 6) store = random_store(4, 3, 0, 2);
        else if (kind < 7) store = make_store(x, x, y, y, $urandom_range(7, 3));
        else if (kind < 9) store = random_store(16, 8, 3, 4);
        else store = random_store(4, 3, 3, 7);
        send(store);
      end
      wait_idle(80000, "random traffic");
      check_counters("end of random traffic");
    endtask

  endclass

  // ====================================================================================================
  // MAIN
  // ====================================================================================================

  initial begin
    test_program_c program_object;
    program_object = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // about three times each run's own length in simulated time
    case (test_name)
      "workload": watchdog_us = 25.0;
      "latency": watchdog_us = 20.0;
      "ring_reset": watchdog_us = 25.0;
      "ring_core_reset": watchdog_us = 200.0;
      "errors": watchdog_us = 30.0;
      "core_reset", "enable", "arbitration": watchdog_us = 40.0;
      "ecc": watchdog_us = 180.0;
      default: watchdog_us = 80.0;
    endcase
    note($sformatf("test %s seed %0d", test_name, seed));
    case (test_name)
      "workload": program_object.test_workload();
      "latency": program_object.test_latency();
      "core_reset": program_object.test_core_reset();
      "ring_reset": program_object.test_ring_reset();
      "ring_core_reset": program_object.test_ring_core_reset();
      "ecc": program_object.test_ecc();
      "errors": program_object.test_errors();
      "backpressure": program_object.test_backpressure();
      "arbitration": program_object.test_arbitration();
      "enable": program_object.test_enable();
      "random": program_object.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    program_object.wait_cycles(10);
    if (outstanding_judged != 0) fail($sformatf("%0d stores never completed", outstanding_judged));
    foreach (slice_current[i])
      if (slice_current[i] != null) fail($sformatf("slice %0d left %s unfinished", i, slice_current[i].describe()));
    finish_run();
  end

endmodule
