// Four-entry credit-fed queue between one slice's copy output and the crossbar.
module mcr_crossbar_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [287:0] push_flit,
  input  logic [1:0]   push_channel,
  input  logic         pop,
  output logic [287:0] head_flit,
  output logic [3:0]   head_request,  // one-hot channel of the head, 0 when empty
  output logic         credit         // one pulse per entry that leaves
);

  localparam int DEPTH = 4;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [DEPTH-1:0] read_select;     // one-hot copy of read_pointer for the flit multiplexer
  logic [1:0]       read_next;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       remaining;
  logic [1:0]       channel_next;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0][287:0] entry_flit;
  logic [1:0]       entry_channel [DEPTH];

  // ENTRIES
  // Each entry loads through its own clock gate, so its flops need no hold multiplexer. The
  // reserved header bits 31:30 are 0 from every slice and are not kept.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [285:0] flit;
    logic [1:0]   channel;

    assign entry_load[i] = push && (write_pointer == 2'(i));

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= {push_flit[287:32], push_flit[29:0]};
      channel <= push_channel;
    end

    assign entry_flit[i] = {flit[285:30], 2'b00, flit[29:0]};
    assign entry_channel[i] = channel;
  end

  // The wide multiplexer takes its own one-hot select, so the 288-bit fanout stays
  // off the pointer that computes the next head request.
  mcr_onehot_mux #(
    .INPUTS (DEPTH),
    .WIDTH  (288)
  ) u_head (
    .select   (read_select),
    .data     (entry_flit),
    .selected (head_flit)
  );

  // POINTERS
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign remaining = count - {2'd0, pop};
  assign read_next = read_pointer + {1'b0, pop};

  // The head after this edge is the pushed flit when everything older leaves now.
  assign channel_next = (remaining == 3'd0) ? push_channel : entry_channel[read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      read_select <= 4'b0001;
      count <= 3'd0;
      head_request <= 4'd0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_next;
      read_select <= pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
      count <= count_next;
      head_request <= (count_next != 3'd0) ? (4'd1 << channel_next) : 4'd0;
      credit <= pop;
    end
  end

endmodule
