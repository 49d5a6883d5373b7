module tile_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic                     reset;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]         entry_clk;

  assign reset = !rst_n;
  assign empty = count == '0;
  assign full = count == ($clog2(DEPTH+1))'(DEPTH);
  assign head_data = storage[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
    end
  end

  // entries, each behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_WIDTH'(i)) | reset),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (push && write_pointer == POINTER_WIDTH'(i)) begin
        storage[i] <= push_data;
      end
    end
  end

endmodule
