// Four-state run of the top in which every control output must be known after reset.
`timescale 1ns/1ps

module mcr_four_state_tb;

  localparam real CORE_HIGH_NS = 0.471;
  localparam real CORE_LOW_NS = 0.472;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 4;          // the integration notes' minimum for each reset
  localparam int IDLE_CYCLES = 256;
  localparam int STORE_LIMIT = 400;
  localparam int RING_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  // Own tile and one destination east of it
  localparam logic [3:0] TILE_X = 4'd8;
  localparam logic [2:0] TILE_Y = 3'd4;
  localparam logic [3:0] DEST_X = 4'd9;
  localparam logic [11:0] TAG = 12'h5a3;
  localparam int LENGTH = 3;                // data flits minus one

  // PORTS
  // Every input stays X until the bench drives it.
  logic         core_clk;
  logic         core_rst_n;
  logic         core_st_valid;
  wire          core_st_ready;
  logic [255:0] core_st_data;
  logic [63:0]  core_st_cmd;
  wire          core_cpl_valid;
  logic         core_cpl_ready;
  wire  [15:0]  core_cpl_data;
  wire          rtr_n_valid;
  wire  [287:0] rtr_n_flit;
  logic         rtr_n_credit;
  wire          rtr_e_valid;
  wire  [287:0] rtr_e_flit;
  logic         rtr_e_credit;
  wire          rtr_s_valid;
  wire  [287:0] rtr_s_flit;
  logic         rtr_s_credit;
  wire          rtr_w_valid;
  wire  [287:0] rtr_w_flit;
  logic         rtr_w_credit;
  logic         ack_valid;
  logic [31:0]  ack_data;
  wire          ack_credit;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic [20:0]  scan_in;
  wire  [20:0]  scan_out;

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

  // CLOCKS
  // Both clocks stay X for the first 5 ns like every other input.
  initial begin
    #5.0;
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW_NS) core_clk = 1'b1;
      #(CORE_HIGH_NS) core_clk = 1'b0;
    end
  end

  initial begin
    #5.0;
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF_NS) ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
    end
  end

  // CHECKS
  // Control outputs are judged at every falling edge of their clock once their reset has been
  // released. A data output is judged only where its valid is 1.
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int phase_unknowns = 0;
  int core_cycle = 0;

  function automatic void unknown(string name, string value);
    unknowns++;
    phase_unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %s = %s at %0t ps, core cycle %0d after reset", name, value, $time, core_cycle);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_judged) begin
      core_cycle++;
      core_checks++;
      if ($isunknown(core_st_ready)) unknown("core_st_ready", $sformatf("%b", core_st_ready));
      if ($isunknown(core_cpl_valid)) unknown("core_cpl_valid", $sformatf("%b", core_cpl_valid));
      if ($isunknown(rtr_n_valid)) unknown("rtr_n_valid", $sformatf("%b", rtr_n_valid));
      if ($isunknown(rtr_e_valid)) unknown("rtr_e_valid", $sformatf("%b", rtr_e_valid));
      if ($isunknown(rtr_s_valid)) unknown("rtr_s_valid", $sformatf("%b", rtr_s_valid));
      if ($isunknown(rtr_w_valid)) unknown("rtr_w_valid", $sformatf("%b", rtr_w_valid));
      if ($isunknown(ack_credit)) unknown("ack_credit", $sformatf("%b", ack_credit));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if (core_cpl_valid === 1'b1 && $isunknown(core_cpl_data)) unknown("core_cpl_data", $sformatf("%h", core_cpl_data));
      if (rtr_n_valid === 1'b1 && $isunknown(rtr_n_flit)) unknown("rtr_n_flit", $sformatf("%h", rtr_n_flit));
      if (rtr_e_valid === 1'b1 && $isunknown(rtr_e_flit)) unknown("rtr_e_flit", $sformatf("%h", rtr_e_flit));
      if (rtr_s_valid === 1'b1 && $isunknown(rtr_s_flit)) unknown("rtr_s_flit", $sformatf("%h", rtr_s_flit));
      if (rtr_w_valid === 1'b1 && $isunknown(rtr_w_flit)) unknown("rtr_w_flit", $sformatf("%h", rtr_w_flit));
    end
  end

  // The hardened slice's own control and status outputs, as the top sees them
  for (genvar k = 0; k < 8; k++) begin : g_slice_check
    always @(negedge core_clk) begin
      if (core_judged) begin
        if ($isunknown(dut.g_slice[k].u_slice.out_valid)) unknown($sformatf("slice %0d out_valid", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.cpl_valid)) unknown($sformatf("slice %0d cpl_valid", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.free_entries_valid)) unknown($sformatf("slice %0d free_entries_valid", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.free_id)) unknown($sformatf("slice %0d free_id", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.free_alloc)) unknown($sformatf("slice %0d free_alloc", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_fatal)) unknown($sformatf("slice %0d stat_fatal", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_corrected)) unknown($sformatf("slice %0d stat_corrected", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_uncorrect)) unknown($sformatf("slice %0d stat_uncorrect", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_ack_dropped)) unknown($sformatf("slice %0d stat_ack_dropped", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_rejected)) unknown($sformatf("slice %0d stat_rejected", k), "x");
        if ($isunknown(dut.g_slice[k].u_slice.stat_inj_taken)) unknown($sformatf("slice %0d stat_inj_taken", k), "x");
        if (dut.g_slice[k].u_slice.out_valid === 1'b1 && $isunknown(dut.g_slice[k].u_slice.out_flit))
          unknown($sformatf("slice %0d out_flit", k), $sformatf("%h", dut.g_slice[k].u_slice.out_flit));
        if (dut.g_slice[k].u_slice.out_valid === 1'b1 && $isunknown(dut.g_slice[k].u_slice.out_channel))
          unknown($sformatf("slice %0d out_channel", k), $sformatf("%b", dut.g_slice[k].u_slice.out_channel));
        if (dut.g_slice[k].u_slice.cpl_valid === 1'b1 && $isunknown(dut.g_slice[k].u_slice.cpl_data))
          unknown($sformatf("slice %0d cpl_data", k), "x");
        if (dut.g_slice[k].u_slice.free_entries_valid === 1'b1 && $isunknown(dut.g_slice[k].u_slice.free_entries))
          unknown($sformatf("slice %0d free_entries", k), "x");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
    end
  end

  // ROUTER AND ACKNOWLEDGMENT CREDITS
  // The router model owes a credit for each flit it receives and pulses one a cycle.
  int ack_credits = 0;
  int owed [4] = '{0, 0, 0, 0};
  int east_flits = 0;
  logic [287:0] east_received [0:15];

  always @(negedge core_clk) begin
    if (core_judged) begin
      if (ack_credit === 1'b1) begin
        ack_credits++;
      end
      owed[0] += (rtr_n_valid === 1'b1);
      owed[1] += (rtr_e_valid === 1'b1);
      owed[2] += (rtr_s_valid === 1'b1);
      owed[3] += (rtr_w_valid === 1'b1);
      rtr_n_credit = (owed[0] > 0);
      rtr_e_credit = (owed[1] > 0);
      rtr_s_credit = (owed[2] > 0);
      rtr_w_credit = (owed[3] > 0);
      for (int channel = 0; channel < 4; channel++) begin
        if (owed[channel] > 0) begin
          owed[channel]--;
        end
      end
      if (rtr_e_valid === 1'b1 && east_flits < 16) begin
        east_received[east_flits] = rtr_e_flit;
        east_flits++;
      end
    end
  end

  // RING ACCESS
  logic [7:0] ring_received [$];

  always @(negedge ring_clk) begin
    if (ring_judged && ring_out_valid === 1'b1) begin
      ring_received.push_back(ring_out_data);
    end
  end

  // The data bytes are X between frames.
  task automatic ring_write(input logic [5:0] address, input logic [31:0] value, output bit answered);
    logic [7:0] frame [0:5];
    frame[0] = 8'h00;
    frame[1] = {1'b1, 1'b0, address};
    for (int index = 0; index < 4; index++) begin
      frame[2 + index] = value[8 * index +: 8];
    end
    ring_received.delete();
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    answered = 1'b0;
    for (int waited = 0; waited < RING_LIMIT && !answered; waited++) begin
      @(negedge ring_clk);
      answered = (ring_received.size() >= 6);
    end
    if (answered) begin
      answered = (ring_received[0] === 8'h80) && (ring_received[1] === {1'b1, 1'b0, address});
    end
  endtask

  // STORE PORT
  task automatic store_beat(input logic [255:0] data, input logic [63:0] command);
    core_st_valid = 1'b1;
    core_st_data = data;
    core_st_cmd = command;
    while (core_st_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    core_st_valid = 1'b0;
    core_st_data = 'x;
    core_st_cmd = 'x;
  endtask

  // SEQUENCE
  int failures = 0;
  int passes = 0;

  function automatic void phase_result(string name, bit ok, string detail);
    if (ok && phase_unknowns == 0) begin
      passes++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failures++;
      $display("FAIL %s: %s, %0d unknown control values", name, detail, phase_unknowns);
    end
    phase_unknowns = 0;
  endfunction

  initial begin
    logic [63:0] command;
    logic [8:0] transaction;
    logic generation;
    bit answered;
    bit written;
    bit completed;
    logic [15:0] completion;
    int flits_wanted;
    string summary;

    // RESET
    // Both resets are asserted at 5 ns with the control inputs idle. Data inputs stay X.
    #5.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_st_valid = 1'b0;
    core_cpl_ready = 1'b0;
    rtr_n_credit = 1'b0;
    rtr_e_credit = 1'b0;
    rtr_s_credit = 1'b0;
    rtr_w_credit = 1'b0;
    ack_valid = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_judged = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_judged = 1'b1;
      end
    join

    // IDLE WINDOW
    repeat (IDLE_CYCLES) @(negedge core_clk);
    phase_result("reset", ack_credits == 4,
                 $sformatf("%0d core and %0d ring cycles judged after %0d cycles of reset, %0d ack_credit pulses",
                           core_checks, ring_checks, RESET_CYCLES, ack_credits));

    // ONE STORE
    // The router grants eight credits on each channel, software sets the tile and the enable, and
    // one store of four data flits goes to the tile east of this one.
    for (int channel = 0; channel < 4; channel++) begin
      owed[channel] += 8;
    end
    written = 1'b1;
    ring_write(6'h00, {25'd0, TILE_Y, TILE_X}, answered);
    written &= answered;
    ring_write(6'h01, 32'd1, answered);
    written &= answered;

    command = '0;
    command[3:0] = DEST_X;
    command[7:4] = DEST_X;
    command[10:8] = TILE_Y;
    command[13:11] = TILE_Y;
    command[16:14] = 3'(LENGTH);
    command[28:17] = TAG;
    command[55:29] = 27'h123_4567;
    core_cpl_ready = 1'b1;
    @(negedge core_clk);
    for (int beat = 0; beat <= LENGTH; beat++) begin
      store_beat({8{24'h5a0000 | 24'(beat), 8'(beat)}}, beat == 0 ? command : 64'bx);
    end

    flits_wanted = LENGTH + 2;
    for (int waited = 0; waited < STORE_LIMIT && east_flits < flits_wanted; waited++) begin
      @(negedge core_clk);
    end
    transaction = east_received[0][22:14];
    generation = east_received[0][23];
    while (ack_credits == 0) begin
      @(negedge core_clk);
    end
    ack_credits--;
    ack_valid = 1'b1;
    ack_data = {14'd0, 1'b0, TILE_Y, DEST_X, generation, transaction};
    @(negedge core_clk);
    ack_valid = 1'b0;
    ack_data = 'x;

    completed = 1'b0;
    for (int waited = 0; waited < STORE_LIMIT && !completed; waited++) begin
      @(negedge core_clk);
      if (core_cpl_valid === 1'b1) begin
        completed = 1'b1;
        completion = core_cpl_data;
      end
    end
    repeat (32) @(negedge core_clk);
    summary = $sformatf("%0d of %0d flits east", east_flits, flits_wanted);
    if (!written) begin
      summary = {summary, ", a register write was not answered"};
    end
    if (completed) begin
      summary = {summary, $sformatf(", completion %h", completion)};
    end else begin
      summary = {summary, ", no completion"};
    end
    phase_result("store", written && east_flits == flits_wanted && completed && completion === {4'd0, TAG}, summary);

    $display("four state: %0d passed, %0d failed (%0d core and %0d ring cycles judged, %0d unknown values)",
             passes, failures, core_checks, ring_checks, unknowns);
    $finish;
  end

endmodule
