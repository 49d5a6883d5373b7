module collector_pairs #(
  parameter int WORDS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [11:0]      last_row,
  input  logic [10:0]      oldest_pair,
  input  logic             last_near,

  input  logic [1:0]       row_valid,
  input  logic [1:0][11:0] row,
  input  logic [1:0][31:0] row_value,

  output logic [1:0]       word_valid,
  output logic [1:0][10:0] word_pair,
  output logic [1:0][31:0] word_value,
  output logic [1:0]       word_odd,
  output logic [1:0]       word_stored,

  input  logic [$clog2(WORDS)-1:0] read_index,
  output logic [31:0]               read_value
);

  localparam int INDEX_BITS = $clog2(WORDS);

  logic reset;

  assign reset = !rst_n;

  // first rows, indexed by the low bits of their y word
  logic [WORDS-1:0]       entry_valid;
  logic [WORDS-1:0][31:0] entry_value;

  logic [1:0][INDEX_BITS-1:0] index;
  logic [1:0]                 hit;
  logic [1:0]                 lone;
  logic [1:0]                 store;
  logic                       same_pair;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      index[k] = row[k][INDEX_BITS:1];
      lone[k] = row_valid[k] && last_near && (row[k] == last_row) && !last_row[0];
      hit[k] = row_valid[k] && entry_valid[index[k]];
    end
  end

  assign same_pair = (&row_valid) && (row[0][11:1] == row[1][11:1]);

  // lane 0 of a pair taken whole is written too, and lane 1 reads it back at the bank write
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      word_pair[k] = row[k][11:1];
      word_value[k] = row_value[k];
      word_odd[k] = row[k][0];
      word_stored[k] = hit[k] || (k == 1 && same_pair);
    end
    word_valid[0] = row_valid[0] && (lone[0] || hit[0]);
    word_valid[1] = row_valid[1] && (lone[1] || hit[1] || same_pair);
    store[0] = row_valid[0] && !lone[0] && !hit[0];
    store[1] = row_valid[1] && !lone[1] && !hit[1] && !same_pair;
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_entry
    logic write_0;
    logic write_1;
    logic entry_clk;

    assign write_0 = store[0] && (index[0] == INDEX_BITS'(i));
    assign write_1 = store[1] && (index[1] == INDEX_BITS'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(write_0 | write_1),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value[i] <= write_0 ? row_value[0] : row_value[1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if ((write_0 && !same_pair) || write_1) begin
        entry_valid[i] <= 1'b1;
      end else if ((hit[0] && index[0] == INDEX_BITS'(i)) || (hit[1] && index[1] == INDEX_BITS'(i))) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  assign read_value = entry_value[read_index];

  // every row lies within WORDS words of the oldest unwritten word, so no two open words share an index
  logic [1:0][10:0] distance;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      distance[k] = row[k][11:1] - oldest_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_valid[0] && distance[0] >= 11'(WORDS)));
      assert (!(row_valid[1] && distance[1] >= 11'(WORDS)));
      assert (!(hit[0] && hit[1] && row[0][11:1] == row[1][11:1]));
    end
  end

endmodule
