module collector_inputs #(
  parameter int SPAN_WORDS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [7:0]        res_valid,
  input  logic [255:0]      res_value,
  input  logic [95:0]       res_row,
  input  logic [15:0]       res_kind,
  output logic [7:0]        res_ready,

  input  logic [2:0]        base_window,
  input  logic [4:0]        freed_words,
  input  logic [10:0]       oldest_pair,
  input  logic [1:0]        finished_lanes,
  input  logic              queue_open,
  input  logic              head_open,
  input  logic              tail_open,

  output logic              probe_valid,
  output logic [11:0]       probe_row,
  input  logic              join_probe_hit,

  output logic [1:0]        finished_valid,
  output logic [1:0][11:0]  finished_row,
  output logic [1:0][31:0]  finished_value,
  output logic              head_granted,
  output logic              tail_granted,
  output logic              head_valid,
  output logic [11:0]       head_row,
  output logic [31:0]       head_value,
  output logic              tail_valid,
  output logic [11:0]       tail_row,
  output logic [31:0]       tail_value
);

  localparam logic [1:0] KIND_FINISHED = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd2;
  localparam logic [1:0] KIND_HEAD = 2'd3;

  logic reset;

  assign reset = !rst_n;

  // skid entries, two per tile
  logic [7:0][1:0][31:0] entry_value;
  logic [7:0][1:0][11:0] entry_row;
  logic [7:0][1:0][1:0]  entry_kind;
  logic [7:0][1:0]       entry_clk;
  logic [7:0][1:0]       entry_write;
  logic [7:0][1:0]       count;
  logic [7:0]            write_pointer;
  logic [7:0]            read_pointer;
  logic [7:0]            push;
  logic [7:0]            grant;

  assign push = res_valid & res_ready;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign entry_write[t][e] = push[t] && (write_pointer[t] == e);

      clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[t][e]),
        .test_enable(test_mode),
        .gated_clk(entry_clk[t][e])
      );

      always_ff @(posedge entry_clk[t][e]) begin
        entry_value[t][e] <= res_value[32*t +: 32];
        entry_row[t][e] <= res_row[12*t +: 12];
        entry_kind[t][e] <= res_kind[2*t +: 2];
      end
    end

    logic [1:0] count_next;

    assign count_next = count[t] + {1'b0, push[t]} - {1'b0, grant[t]};

    // ready for the next cycle whenever one entry stays free after this cycle's traffic
    always_ff @(posedge clk) begin
      if (reset) begin
        count[t] <= '0;
        write_pointer[t] <= 1'b0;
        read_pointer[t] <= 1'b0;
        res_ready[t] <= 1'b0;
      end else begin
        count[t] <= count_next;
        write_pointer[t] <= write_pointer[t] ^ push[t];
        read_pointer[t] <= read_pointer[t] ^ grant[t];
        res_ready[t] <= (count_next != 2'd2);
      end
    end
  end

  // queue heads
  logic [7:0][31:0] top_value;
  logic [7:0][11:0] top_row;
  logic [7:0][1:0]  top_kind;
  logic [7:0]       top_valid;
  logic [7:0]       top_oldest;
  logic [7:0]       window_ok;
  logic [7:0][2:0]  window_step;
  logic [7:0]       span_ok;
  logic [7:0]       same_block;

  // the span of SPAN_WORDS words from the oldest word, split into blocks to keep the grant path short
  localparam int SPAN_BITS = $clog2(SPAN_WORDS);

  logic [10-SPAN_BITS:0] oldest_block;
  logic [10-SPAN_BITS:0] next_block;
  logic [SPAN_BITS-1:0]  oldest_offset;

  assign oldest_block = oldest_pair[10:SPAN_BITS];
  assign next_block = oldest_block + 1'b1;
  assign oldest_offset = oldest_pair[SPAN_BITS-1:0];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      top_value[t] = entry_value[t][read_pointer[t]];
      top_row[t] = entry_row[t][read_pointer[t]];
      top_kind[t] = entry_kind[t][read_pointer[t]];
      top_valid[t] = (count[t] != 2'd0);
      window_step[t] = top_row[t][11:9] - base_window;
      window_ok[t] = (window_step[t] < 3'd2) || ((window_step[t] == 3'd2) && (top_row[t][8:1] < 8'(freed_words)));
      same_block[t] = (top_row[t][11:SPAN_BITS+1] == oldest_block);
      span_ok[t] = (same_block[t] && (top_row[t][SPAN_BITS:1] >= oldest_offset))
                || ((top_row[t][11:SPAN_BITS+1] == next_block) && (top_row[t][SPAN_BITS:1] < oldest_offset));
      top_oldest[t] = same_block[t] && (top_row[t][SPAN_BITS:1] == oldest_offset);
    end
  end

  // partner search for one head a cycle while the join buffer admits by threshold only
  logic       probing;
  logic [2:0] probe_pointer;
  logic [2:0] probe_tile;
  logic       probe_clk;

  assign probing = !(head_open && tail_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pointer <= '0;
      probe_valid <= 1'b0;
    end else begin
      // a head outside the span could match the tag of an older row
      probe_valid <= probing && top_valid[probe_pointer] && span_ok[probe_pointer] && !grant[probe_pointer];
      if (probing) begin
        probe_pointer <= probe_pointer + 3'd1;
      end
    end
  end

  clock_gate u_gate_probe (
    .clk(clk),
    .enable(probing),
    .test_enable(test_mode),
    .gated_clk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_row <= top_row[probe_pointer];
    probe_tile <= probe_pointer;
  end

  // a found partner holds until its head is granted, because only that head completes it
  logic [7:0] join_partner;

  always_ff @(posedge clk) begin
    if (reset) begin
      join_partner <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (grant[t]) begin
          join_partner[t] <= 1'b0;
        end else if (probe_valid && probe_tile == 3'(t)) begin
          join_partner[t] <= join_partner[t] | join_probe_hit;
        end
      end
    end
  end

  // a head that completes a join, or belongs to the oldest word, passes the join thresholds
  logic [7:0] head_ok;
  logic [7:0] tail_ok;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head_ok[t] = queue_open && (head_open || top_oldest[t] || join_partner[t]);
      tail_ok[t] = queue_open && (tail_open || top_oldest[t] || join_partner[t]);
    end
  end

  // up to three picks: two FINISHED rows, one HEAD, one TAIL
  logic [7:0] pick_finished_0;
  logic [7:0] pick_finished_1;
  logic [7:0] pick_head;
  logic [7:0] pick_tail;
  logic [7:0] finished_request;
  logic [7:0] head_request;
  logic [7:0] tail_request;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic eligible;
      eligible = top_valid[t] && window_ok[t] && span_ok[t];
      finished_request[t] = eligible && (top_kind[t] == KIND_FINISHED) && (finished_lanes != 2'd0);
      head_request[t] = eligible && (top_kind[t] == KIND_HEAD) && head_ok[t];
      tail_request[t] = eligible && (top_kind[t] == KIND_TAIL) && tail_ok[t];
    end
  end

  // FINISHED rows oldest first. Every row granted lies within 128 rows of the oldest word's
  // first row, so its distance from that row fits in seven bits.
  logic [7:0][6:0] row_age;
  logic [7:0][7:0] goes_before;
  logic [7:0]      first_finished;
  logic [7:0]      second_finished;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      row_age[t] = top_row[t][6:0] - {oldest_pair[5:0], 1'b0};
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        goes_before[i][j] = (i != j) && ((row_age[i] < row_age[j]) || ((row_age[i] == row_age[j]) && (i > j)));
      end
    end
    for (int t = 0; t < 8; t++) begin
      logic [3:0] ahead;
      ahead = '0;
      for (int j = 0; j < 8; j++) begin
        ahead += 4'(finished_request[j] && goes_before[j][t]);
      end
      first_finished[t] = finished_request[t] && (ahead == 4'd0);
      second_finished[t] = finished_request[t] && (ahead == 4'd1) && (finished_lanes == 2'd2);
    end
  end

  // HEADs and TAILs from tile 7 down, since the dealer skews lane j by j x h cycles and a
  // higher tile's message thus comes from an older wave
  function automatic logic [7:0] highest(input logic [7:0] value);
    highest = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        highest = 8'd1 << i;
      end
    end
  endfunction

  logic [7:0] first_head;
  logic [7:0] first_tail;
  logic [2:0] pick_count;

  assign first_head = highest(head_request);
  assign first_tail = highest(tail_request);
  assign pick_count = 3'(|first_finished) + 3'(|second_finished) + 3'(|first_head) + 3'(|first_tail);

  // of four picks, the younger FINISHED row waits
  assign pick_finished_0 = first_finished;
  assign pick_finished_1 = (pick_count == 3'd4) ? 8'd0 : second_finished;
  assign pick_head = first_head;
  assign pick_tail = first_tail;

  assign grant = pick_finished_0 | pick_finished_1 | pick_head | pick_tail;
  assign head_granted = |pick_head;
  assign tail_granted = |pick_tail;

  // accepted messages
  logic [1:0][11:0] finished_row_next;
  logic [1:0][31:0] finished_value_next;
  logic [11:0]      head_row_next;
  logic [31:0]      head_value_next;
  logic [11:0]      tail_row_next;
  logic [31:0]      tail_value_next;

  always_comb begin
    finished_row_next = '0;
    finished_value_next = '0;
    head_row_next = '0;
    head_value_next = '0;
    tail_row_next = '0;
    tail_value_next = '0;
    for (int t = 0; t < 8; t++) begin
      finished_row_next[0] |= {12{pick_finished_0[t]}} & top_row[t];
      finished_value_next[0] |= {32{pick_finished_0[t]}} & top_value[t];
      finished_row_next[1] |= {12{pick_finished_1[t]}} & top_row[t];
      finished_value_next[1] |= {32{pick_finished_1[t]}} & top_value[t];
      head_row_next |= {12{pick_head[t]}} & top_row[t];
      head_value_next |= {32{pick_head[t]}} & top_value[t];
      tail_row_next |= {12{pick_tail[t]}} & top_row[t];
      tail_value_next |= {32{pick_tail[t]}} & top_value[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finished_valid <= '0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      finished_valid <= {|pick_finished_1, |pick_finished_0};
      head_valid <= |pick_head;
      tail_valid <= |pick_tail;
    end
  end

  // message payload
  logic [3:0] slot_clk;

  clock_gate u_gate_finished_0 (
    .clk(clk),
    .enable(|pick_finished_0),
    .test_enable(test_mode),
    .gated_clk(slot_clk[0])
  );

  clock_gate u_gate_finished_1 (
    .clk(clk),
    .enable(|pick_finished_1),
    .test_enable(test_mode),
    .gated_clk(slot_clk[1])
  );

  clock_gate u_gate_head (
    .clk(clk),
    .enable(|pick_head),
    .test_enable(test_mode),
    .gated_clk(slot_clk[2])
  );

  clock_gate u_gate_tail (
    .clk(clk),
    .enable(|pick_tail),
    .test_enable(test_mode),
    .gated_clk(slot_clk[3])
  );

  always_ff @(posedge slot_clk[0]) begin
    finished_row[0] <= finished_row_next[0];
    finished_value[0] <= finished_value_next[0];
  end

  always_ff @(posedge slot_clk[1]) begin
    finished_row[1] <= finished_row_next[1];
    finished_value[1] <= finished_value_next[1];
  end

  always_ff @(posedge slot_clk[2]) begin
    head_row <= head_row_next;
    head_value <= head_value_next;
  end

  always_ff @(posedge slot_clk[3]) begin
    tail_row <= tail_row_next;
    tail_value <= tail_value_next;
  end

endmodule
