// Channel output register and router credit counter of one injection channel.
module mcr_crossbar_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         send,
  input  logic         far_won,     // the round-robin winner is a slice of the far side
  input  logic [287:0] near_flit,
  input  logic [287:0] far_flit,
  input  logic         router_credit,
  output logic         valid,
  output logic [287:0] flit,
  output logic         has_credit
);

  logic       sent;         // a flit is in the output register
  logic [3:0] credit_count;
  logic [3:0] credit_next;
  logic       flit_clk;

  // CREDITS
  assign credit_next = credit_count + {3'd0, router_credit} - {3'd0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd0;
      has_credit <= 1'b0;
      sent <= 1'b0;
    end else begin
      credit_count <= credit_next;
      has_credit <= (credit_next != 4'd0);
      sent <= send;
    end
  end

  // The synchronized reset drops valid as soon as a reset is asserted.
  assign valid = sent && rst_n;

  // OUTPUT REGISTER
  // The flit register loads in every cycle that has a credit, so its clock gate is
  // enabled from a flop. Without a grant it loads a candidate or zeros with valid at 0.
  mcr_clock_gate u_gate (
    .clk       (clk),
    .enable    (has_credit),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit[287:32] <= far_won ? far_flit[287:32] : near_flit[287:32];
    flit[29:0] <= far_won ? far_flit[29:0] : near_flit[29:0];
  end

  // Reserved header bits
  assign flit[31:30] = 2'b00;

endmodule
