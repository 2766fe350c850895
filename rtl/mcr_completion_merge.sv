// Round-robin merge of the slices' completion queues onto the completion port.
module mcr_completion_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [NUM_SLICES-1:0]       cpl_valid,
  input  logic [NUM_SLICES-1:0][15:0] cpl_data,
  output logic [NUM_SLICES-1:0]       cpl_credit,
  output logic                        core_cpl_valid,
  input  logic                        core_cpl_ready,
  output logic [15:0]                 core_cpl_data
);

  logic [NUM_SLICES-1:0]        head_valid;
  logic [NUM_SLICES-1:0][13:0]  head_data;
  logic [NUM_SLICES-1:0]        grant;
  logic [NUM_SLICES-1:0]        pop;
  logic [13:0]                  selected;
  logic                         valid;
  logic                         load;
  logic                         send;

  // SLICE QUEUES
  // The queues hold the tag and status; the reserved bits 15:14 are not kept.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_queue
    mcr_completion_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (cpl_valid[k]),
      .push_data  (cpl_data[k][13:0]),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_data[k]),
      .credit     (cpl_credit[k])
    );
  end

  // ARBITER
  mcr_round_robin #(
    .WIDTH (NUM_SLICES)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (head_valid),
    .advance       (send),
    .advance_grant (grant),
    .grant         (grant)
  );

  mcr_onehot_mux #(
    .INPUTS (NUM_SLICES),
    .WIDTH  (14)
  ) u_select (
    .select   (grant),
    .data     (head_data),
    .selected (selected)
  );

  // OUTPUT REGISTER
  // The grant comes from flops, and the port's ready only enables the load.
  assign load = !valid || core_cpl_ready;
  assign send = load && (|head_valid);
  assign pop = grant & {NUM_SLICES{load}};
  assign core_cpl_valid = valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= |head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      core_cpl_data[13:0] <= selected;
    end
  end

  assign core_cpl_data[15:14] = 2'b00;

endmodule
