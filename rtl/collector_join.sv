module collector_join #(
  parameter int TAIL_ENTRIES = 32,
  parameter int HEAD_ENTRIES = 8,
  parameter int TAG_BITS = 7,
  parameter int KEPT = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        head_granted,
  input  logic        tail_granted,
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
  output logic        head_open,
  output logic        tail_open,
  output logic        sum_due,
  output logic        joined_valid,
  output logic [11:0] joined_row,
  output logic [31:0] joined_value
);

  localparam int ENTRIES = TAIL_ENTRIES + HEAD_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int TAIL_BITS = $clog2(TAIL_ENTRIES + 1);
  localparam int HEAD_BITS = $clog2(HEAD_ENTRIES + 1);
  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic reset;

  assign reset = !rst_n;

  // waiting parts, tails in entries 0 to TAIL_ENTRIES-1 and heads above, read once as their join issues
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][31:0]         entry_value;

  // partner search, each port searching for the probe while it carries no message
  logic [11:0]        head_key;
  logic [11:0]        tail_key;
  logic [ENTRIES-1:0] found;
  logic [ENTRIES-1:0] head_match;
  logic [ENTRIES-1:0] tail_match;

  assign head_key = head_valid ? head_row : probe_row;
  assign tail_key = tail_valid ? tail_row : probe_row;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < TAIL_ENTRIES) begin
        found[i] = entry_valid[i] && (entry_tag[i] == head_key[TAG_BITS-1:0]);
        head_match[i] = head_valid && found[i];
        tail_match[i] = 1'b0;
      end else begin
        found[i] = entry_valid[i] && (entry_tag[i] == tail_key[TAG_BITS-1:0]);
        head_match[i] = 1'b0;
        tail_match[i] = tail_valid && found[i];
      end
    end
  end

  // an entry with the probe's tag is the other part of that row
  assign probe_hit = probe_valid
                  && ((!head_valid && (|found[TAIL_ENTRIES-1:0])) || (!tail_valid && (|found[ENTRIES-1:TAIL_ENTRIES])));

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

  // first free entry of each part
  logic [ENTRIES-1:0]    store;
  logic [INDEX_BITS-1:0] tail_free;
  logic [INDEX_BITS-1:0] head_free;

  always_comb begin
    logic tail_found;
    logic head_found;
    tail_found = 1'b0;
    head_found = 1'b0;
    tail_free = '0;
    head_free = '0;
    store = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!entry_valid[i]) begin
        if (i < TAIL_ENTRIES && !tail_found) begin
          store[i] = tail_stores;
          tail_free = INDEX_BITS'(i);
          tail_found = 1'b1;
        end
        if (i >= TAIL_ENTRIES && !head_found) begin
          store[i] = head_stores;
          head_free = INDEX_BITS'(i);
          head_found = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(store[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    if (i < TAIL_ENTRIES) begin : g_tail
      always_ff @(posedge entry_clk) begin
        entry_tag[i] <= tail_row[TAG_BITS-1:0];
        entry_value[i] <= tail_value;
      end
    end else begin : g_head
      always_ff @(posedge entry_clk) begin
        entry_tag[i] <= head_row[TAG_BITS-1:0];
        entry_value[i] <= head_value;
      end
    end
  end

  // entry numbers of the parts that wait
  logic [INDEX_BITS-1:0] head_partner;
  logic [INDEX_BITS-1:0] tail_partner;

  always_comb begin
    head_partner = '0;
    tail_partner = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_partner |= {INDEX_BITS{head_match[i]}} & INDEX_BITS'(i);
      tail_partner |= {INDEX_BITS{tail_match[i]}} & INDEX_BITS'(i);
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
        queue_index[q] <= same_row ? tail_free : head_partner;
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

  // issue: the waiting part is read into the operand register and its entry is freed
  logic [INDEX_BITS-1:0] issue_index;
  logic [31:0]           issue_value;
  logic [31:0]           stored_value;
  logic                  issue_head;
  logic                  issue_clk;
  logic                  operand_valid;
  logic [31:0]           operand_head;
  logic [31:0]           operand_tail;

  assign issue_index = queue_index[queue_read];
  assign issue_value = queue_value[queue_read];
  assign issue_head = queue_head[queue_read];
  assign stored_value = entry_value[issue_index];

  clock_gate u_gate_issue (
    .clk(clk),
    .enable(queue_pop),
    .test_enable(test_mode),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    operand_head <= issue_head ? issue_value : stored_value;
    operand_tail <= issue_head ? stored_value : issue_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (store[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (queue_pop && issue_index == INDEX_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  logic [TAIL_BITS-1:0] tail_free_count;
  logic [TAIL_BITS-1:0] tail_free_count_next;
  logic [HEAD_BITS-1:0] head_free_count;
  logic [HEAD_BITS-1:0] head_free_count_next;
  logic                 tail_freed;
  logic                 head_freed;

  assign tail_freed = queue_pop && (issue_index < INDEX_BITS'(TAIL_ENTRIES));
  assign head_freed = queue_pop && !(issue_index < INDEX_BITS'(TAIL_ENTRIES));
  assign tail_free_count_next = tail_free_count - TAIL_BITS'(tail_stores) + TAIL_BITS'(tail_freed);
  assign head_free_count_next = head_free_count - HEAD_BITS'(head_stores) + HEAD_BITS'(head_freed);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_open <= 1'b0;
      head_open <= 1'b0;
      tail_open <= 1'b0;
      tail_free_count <= TAIL_BITS'(TAIL_ENTRIES);
      head_free_count <= HEAD_BITS'(HEAD_ENTRIES);
    end else begin
      queue_write <= advance(queue_write, queue_push);
      queue_read <= advance(queue_read, 2'(queue_pop));
      queue_count <= queue_count_next;
      tail_free_count <= tail_free_count_next;
      head_free_count <= head_free_count_next;
      // the two grant cycles in flight add up to four joins while two issue
      queue_open <= (queue_count_next <= QUEUE_BITS'(QUEUE_DEPTH - 2));
      // the next cycle's grant and this cycle's, if there is one, are owed an entry each, and
      // KEPT entries stay for the rows of the oldest word
      tail_open <= tail_granted ? (tail_free_count_next >= TAIL_BITS'(KEPT + 2)) : (tail_free_count_next >= TAIL_BITS'(KEPT + 1));
      head_open <= head_granted ? (head_free_count_next >= HEAD_BITS'(KEPT + 2)) : (head_free_count_next >= HEAD_BITS'(KEPT + 1));
    end
  end

  // adder and its row tags
  logic [3:0]       issue_history;
  logic [3:0][11:0] row_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= queue_pop;
    end
  end

  fp32_add u_adder (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(operand_valid),
    .a(operand_head),
    .b(operand_tail),
    .out_valid(joined_valid),
    .sum(joined_value)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[2:0], queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    row_pipe <= {row_pipe[2:0], queue_row[queue_read]};
  end

  assign joined_row = row_pipe[3];
  assign sum_due = issue_history[2];

  // the arbiter relies on the fixed latency from issue to the joined row to leave room for it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (joined_valid == issue_history[3]);
      assert (!(tail_stores && tail_free_count == '0));
      assert (!(head_stores && head_free_count == '0));
      assert (queue_count_next <= QUEUE_BITS'(QUEUE_DEPTH));
      assert (!(queue_pop && !entry_valid[issue_index]));
      assert ($countones(head_match) <= 1 && $countones(tail_match) <= 1);
    end
  end

endmodule
