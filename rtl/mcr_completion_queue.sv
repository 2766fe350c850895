// Four-entry credit-fed queue for one slice's completions.
module mcr_completion_queue #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit       // one pulse per entry that leaves
);

  localparam int DEPTH = 4;

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [WIDTH-1:0] entry_data [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  assign head_data = entry_data[read_pointer];

  // POINTERS
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      head_valid <= (count_next != 3'd0);
      credit <= pop;
    end
  end

endmodule
