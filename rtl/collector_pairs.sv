module collector_pairs #(
  parameter int ENTRIES = 64,
  parameter int RESERVE = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [11:0]      last_row,

  input  logic [1:0]       row_valid,
  input  logic [1:0][11:0] row,
  input  logic [1:0][31:0] row_value,

  input  logic             probe_valid,
  input  logic [11:0]      probe_row,
  output logic             probe_hit,

  output logic             pair_allowed,
  output logic [1:0]       word_valid,
  output logic [1:0][10:0] word_pair,
  output logic [1:0][63:0] word_data
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic reset;

  assign reset = !rst_n;

  // pending first rows, keyed by pair number
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][10:0] entry_pair;
  logic [ENTRIES-1:0][31:0] entry_value;

  logic [1:0][10:0]        key;
  logic [1:0][ENTRIES-1:0] found;
  logic [1:0][ENTRIES-1:0] match;
  logic [1:0][31:0]        partner;
  logic [1:0]              hit;
  logic [1:0]              lone;
  logic                    same_pair;

  // lane 0 searches for the probe while it carries no row
  assign key[0] = row_valid[0] ? row[0][11:1] : probe_row[11:1];
  assign key[1] = row[1][11:1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      partner[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        found[k][i] = entry_valid[i] && (entry_pair[i] == key[k]);
        match[k][i] = row_valid[k] && found[k][i];
        partner[k] |= {32{match[k][i]}} & entry_value[i];
      end
      hit[k] = |match[k];
      lone[k] = row_valid[k] && (row[k] == last_row) && !last_row[0];
    end
  end

  assign probe_hit = probe_valid && !row_valid[0] && (|found[0]);

  assign same_pair = (&row_valid) && (row[0][11:1] == row[1][11:1]);

  // completed words, the lone last row with an empty partner half
  logic [1:0] store;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [31:0] other;
      other = lone[k] ? 32'd0 : (same_pair ? row_value[1-k] : partner[k]);
      word_pair[k] = row[k][11:1];
      word_data[k] = row[k][0] ? {row_value[k], other} : {other, row_value[k]};
    end
    word_valid[0] = row_valid[0] && (lone[0] || hit[0]);
    word_valid[1] = row_valid[1] && (lone[1] || hit[1] || same_pair);
    store[0] = row_valid[0] && !lone[0] && !hit[0] && !same_pair;
    store[1] = row_valid[1] && !lone[1] && !hit[1] && !same_pair;
  end

  // two free entries
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;

  always_comb begin
    logic found_first;
    logic found_second;
    found_first = 1'b0;
    found_second = 1'b0;
    first_free = '0;
    second_free = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!entry_valid[i]) begin
        if (!found_first) begin
          first_free[i] = 1'b1;
          found_first = 1'b1;
        end else if (!found_second) begin
          second_free[i] = 1'b1;
          found_second = 1'b1;
        end
      end
    end
  end

  logic [ENTRIES-1:0] store_0;
  logic [ENTRIES-1:0] store_1;

  assign store_0 = store[0] ? first_free : '0;
  assign store_1 = store[1] ? (store[0] ? second_free : first_free) : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(store_0[i] | store_1[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pair[i] <= store_0[i] ? row[0][11:1] : row[1][11:1];
      entry_value[i] <= store_0[i] ? row_value[0] : row_value[1];
    end
  end

  logic [INDEX_BITS:0] free_count;
  logic [INDEX_BITS:0] free_count_next;

  assign free_count_next = free_count
                         - (INDEX_BITS+1)'(store[0]) - (INDEX_BITS+1)'(store[1])
                         + (INDEX_BITS+1)'(hit[0]) + (INDEX_BITS+1)'(hit[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      free_count <= (INDEX_BITS+1)'(ENTRIES);
      pair_allowed <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~match[0] & ~match[1]) | store_0 | store_1;
      free_count <= free_count_next;
      pair_allowed <= (free_count_next >= (INDEX_BITS+1)'(RESERVE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store[0] && free_count == '0));
      assert (!(store[1] && free_count <= (INDEX_BITS+1)'(store[0])));
      assert (!(hit[0] && hit[1] && row[0][11:1] == row[1][11:1]));
    end
  end

endmodule
