module collector_join #(
  parameter int ENTRIES = 48,
  parameter int TAG_BITS = 7,
  parameter int RESERVE = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        head_valid,
  input  logic [11:0] head_row,
  input  logic [31:0] head_value,
  input  logic        tail_valid,
  input  logic [11:0] tail_row,
  input  logic [31:0] tail_value,

  input  logic        probe_valid,
  input  logic [11:0] probe_row,
  output logic        probe_hit,

  output logic        queue_open,
  output logic        join_open,
  output logic        sum_due,
  output logic        joined_valid,
  output logic [11:0] joined_row,
  output logic [31:0] joined_value
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic reset;

  assign reset = !rst_n;

  // join buffer, searched by the low row bits and read once, as its join issues
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_head;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][31:0]         entry_value;

  // partner search, the head's port searching for the probe while no head arrives
  logic [11:0]        head_key;
  logic [ENTRIES-1:0] head_found;
  logic [ENTRIES-1:0] head_match;
  logic [ENTRIES-1:0] tail_match;

  assign head_key = head_valid ? head_row : probe_row;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      head_found[i] = entry_valid[i] && (entry_tag[i] == head_key[TAG_BITS-1:0]);
      head_match[i] = head_valid && head_found[i] && !entry_head[i];
      tail_match[i] = tail_valid && entry_valid[i] && entry_head[i] && (entry_tag[i] == tail_row[TAG_BITS-1:0]);
    end
  end

  // any entry with the probe's tag is the other part of that row
  assign probe_hit = probe_valid && !head_valid && (|head_found);

  logic same_row;
  logic head_joins;
  logic tail_joins;
  logic head_stores;
  logic tail_stores;

  // the tail of a row whose head comes in the same cycle is stored, so a join reads one entry
  assign same_row = head_valid && tail_valid && (head_row == tail_row);
  assign head_joins = head_valid && (same_row || (|head_match));
  assign tail_joins = tail_valid && !same_row && (|tail_match);
  assign head_stores = head_valid && !head_joins;
  assign tail_stores = tail_valid && !tail_joins;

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

  logic [ENTRIES-1:0] store_head;
  logic [ENTRIES-1:0] store_tail;

  assign store_head = head_stores ? first_free : '0;
  assign store_tail = tail_stores ? (head_stores ? second_free : first_free) : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(store_head[i] | store_tail[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_head[i] <= store_head[i];
      entry_tag[i] <= store_head[i] ? head_row[TAG_BITS-1:0] : tail_row[TAG_BITS-1:0];
      entry_value[i] <= store_head[i] ? head_value : tail_value;
    end
  end

  // entry numbers of the parts that wait in the buffer
  logic [INDEX_BITS-1:0] head_partner;
  logic [INDEX_BITS-1:0] tail_partner;
  logic [INDEX_BITS-1:0] first_index;

  always_comb begin
    head_partner = '0;
    tail_partner = '0;
    first_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_partner |= {INDEX_BITS{head_match[i]}} & INDEX_BITS'(i);
      tail_partner |= {INDEX_BITS{tail_match[i]}} & INDEX_BITS'(i);
      first_index |= {INDEX_BITS{first_free[i]}} & INDEX_BITS'(i);
    end
  end

  // join queue
  logic [QUEUE_DEPTH-1:0][31:0]           queue_value;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] queue_index;
  logic [QUEUE_DEPTH-1:0]                 queue_head;
  logic [QUEUE_DEPTH-1:0][11:0]           queue_row;
  logic [QUEUE_BITS-1:0]                  queue_write;
  logic [QUEUE_BITS-1:0]                  queue_read;
  logic [QUEUE_BITS-1:0]                  queue_count;
  logic [QUEUE_BITS-1:0]                  queue_count_next;
  logic                                   queue_pop;
  logic [1:0]                             queue_push;
  logic [QUEUE_BITS-1:0]                  second_write;

  function automatic logic [QUEUE_BITS-1:0] advance(input logic [QUEUE_BITS-1:0] pointer, input logic [1:0] step);
    logic [QUEUE_BITS:0] sum;
    sum = (QUEUE_BITS+1)'(pointer) + (QUEUE_BITS+1)'(step);
    advance = (sum >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) ? QUEUE_BITS'(sum - (QUEUE_BITS+1)'(QUEUE_DEPTH)) : QUEUE_BITS'(sum);
  endfunction

  assign queue_pop = (queue_count != '0);
  assign queue_push = 2'(head_joins) + 2'(tail_joins);
  assign queue_count_next = queue_count + QUEUE_BITS'(queue_push) - QUEUE_BITS'(queue_pop);
  assign second_write = advance(queue_write, 2'd1);

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic first_here;
    logic second_here;
    logic queue_clk;

    assign first_here = (queue_push != 2'd0) && (queue_write == QUEUE_BITS'(q));
    assign second_here = (queue_push == 2'd2) && (second_write == QUEUE_BITS'(q));

    clock_gate u_gate (
      .clk(clk),
      .enable(first_here | second_here),
      .test_enable(test_mode),
      .gated_clk(queue_clk)
    );

    // a head join goes first when both join in one cycle
    always_ff @(posedge queue_clk) begin
      if (first_here && head_joins) begin
        queue_value[q] <= head_value;
        queue_index[q] <= same_row ? first_index : head_partner;
        queue_head[q] <= 1'b1;
        queue_row[q] <= head_row;
      end else begin
        queue_value[q] <= tail_value;
        queue_index[q] <= tail_partner;
        queue_head[q] <= 1'b0;
        queue_row[q] <= tail_row;
      end
    end
  end

  // an entry is freed as its join issues
  logic [INDEX_BITS-1:0] issue_index;
  logic [31:0]           issue_value;
  logic [31:0]           stored_value;

  assign issue_index = queue_index[queue_read];
  assign issue_value = queue_value[queue_read];
  assign stored_value = entry_value[issue_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (store_head[i] || store_tail[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (queue_pop && issue_index == INDEX_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  logic [INDEX_BITS:0] free_count;
  logic [INDEX_BITS:0] free_count_next;

  assign free_count_next = free_count
                         - (INDEX_BITS+1)'(head_stores) - (INDEX_BITS+1)'(tail_stores)
                         + (INDEX_BITS+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_open <= 1'b0;
      join_open <= 1'b0;
      free_count <= (INDEX_BITS+1)'(ENTRIES);
    end else begin
      queue_write <= advance(queue_write, queue_push);
      queue_read <= advance(queue_read, 2'(queue_pop));
      queue_count <= queue_count_next;
      free_count <= free_count_next;
      // the two grant cycles in flight add up to four joins while two issue
      queue_open <= (queue_count_next <= QUEUE_BITS'(QUEUE_DEPTH - 2));
      // grants in flight take at most four entries, so two stay for the rows of the oldest word
      join_open <= (free_count_next >= (INDEX_BITS+1)'(RESERVE));
    end
  end

  // adder and its row tags
  logic [2:0]       issue_history;
  logic [2:0][11:0] row_pipe;

  fp32_add u_adder (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(queue_pop),
    .a(queue_head[queue_read] ? issue_value : stored_value),
    .b(queue_head[queue_read] ? stored_value : issue_value),
    .out_valid(joined_valid),
    .sum(joined_value)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[1:0], queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    row_pipe <= {row_pipe[1:0], queue_row[queue_read]};
  end

  assign joined_row = row_pipe[2];
  assign sum_due = issue_history[1];

  // the arbiter relies on the adder's fixed latency to leave room for the joined row
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (joined_valid == issue_history[2]);
      assert (!(head_stores && free_count == '0));
      assert (!(tail_stores && free_count <= (INDEX_BITS+1)'(head_stores)));
      assert (queue_count_next <= QUEUE_BITS'(QUEUE_DEPTH));
      assert (!(queue_pop && !entry_valid[issue_index]));
      assert ($countones(head_match) <= 1 && $countones(tail_match) <= 1);
    end
  end

endmodule
