module tile_unit_tb;

  localparam int LANES = 8;
  localparam int SKEW = 4;
  localparam int MAX_SLOTS = 65536;
  localparam int MAX_ROWS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // case files
  logic [63:0] records [MAX_SLOTS];
  logic [31:0] x_block [4096];
  logic [67:0] expected [MAX_ROWS];
  logic [31:0] counts [2];
  int          slot_count;
  int          row_count;
  int          wave_count;

  // tile ports
  logic [LANES-1:0] str_valid;
  logic [61:0]      str_record [LANES];
  logic [LANES-1:0] str_credit;
  logic [LANES-1:0] gat_req_valid;
  logic [11:0]      gat_req_column [LANES];
  logic [LANES-1:0] gat_req_credit;
  logic [LANES-1:0] gat_rsp_valid;
  logic [31:0]      gat_rsp_data [LANES];
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_ready;
  logic [31:0]      res_value [LANES];
  logic [11:0]      res_row [LANES];
  logic [1:0]       res_kind [LANES];
  logic [LANES-1:0] east_in_valid;
  logic [31:0]      east_in_value [LANES];
  logic [LANES-1:0] west_in_valid;
  logic [31:0]      west_in_value [LANES];
  logic [LANES-1:0] east_out_valid;
  logic [31:0]      east_out_value [LANES];
  logic [LANES-1:0] west_out_valid;
  logic [31:0]      west_out_value [LANES];

  for (genvar t = 0; t < LANES; t++) begin : g_tile
    spmv_tile u_tile (
      .core_clk(clk),
      .core_rst_n(rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(2'b00),
      .scan_out(),
      .tile_id(3'(t)),
      .str_valid(str_valid[t]),
      .str_value(str_record[t][61:30]),
      .str_column(str_record[t][29:18]),
      .str_xnan(str_record[t][17]),
      .str_empty(str_record[t][16]),
      .str_row(str_record[t][15:4]),
      .str_part_end(str_record[t][3]),
      .str_carry_in(str_record[t][2]),
      .str_dest(str_record[t][1:0]),
      .str_credit(str_credit[t]),
      .gat_req_valid(gat_req_valid[t]),
      .gat_req_column(gat_req_column[t]),
      .gat_req_credit(gat_req_credit[t]),
      .gat_rsp_valid(gat_rsp_valid[t]),
      .gat_rsp_data(gat_rsp_data[t]),
      .res_valid(res_valid[t]),
      .res_ready(res_ready[t]),
      .res_value(res_value[t]),
      .res_row(res_row[t]),
      .res_kind(res_kind[t]),
      .east_in_valid(east_in_valid[t]),
      .east_in_value(east_in_value[t]),
      .west_in_valid(west_in_valid[t]),
      .west_in_value(west_in_value[t]),
      .east_out_valid(east_out_valid[t]),
      .east_out_value(east_out_value[t]),
      .west_out_valid(west_out_valid[t]),
      .west_out_value(west_out_value[t])
    );
  end

  // chain links: 0 to 3 eastward, 3 east to 4 east, 4 to 7 westward
  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      west_in_valid[t] = 1'b0;
      west_in_value[t] = '0;
      east_in_valid[t] = 1'b0;
      east_in_value[t] = '0;
    end
    for (int t = 1; t < 4; t++) begin
      west_in_valid[t] = east_out_valid[t-1];
      west_in_value[t] = east_out_value[t-1];
    end
    east_in_valid[4] = east_out_valid[3];
    east_in_value[4] = east_out_value[3];
    for (int t = 5; t < LANES; t++) begin
      east_in_valid[t] = west_out_valid[t-1];
      east_in_value[t] = west_out_value[t-1];
    end
  end

  // run settings
  bit rate_mode;
  int replay_percent;
  int ready_percent;
  int lag_lane;
  int lag;
  int credit_lag;

  // bench state, all updated on the falling edge
  int cycle;
  int dealer_time;
  int stall_cycles;
  int stream_credits [LANES];
  int first_send_cycle;
  int last_result_cycle;
  int errors;
  int received_messages;
  int expected_messages;
  int received [MAX_ROWS];
  int grant_time [LANES][$];
  int credit_time [LANES][$];
  int response_column [LANES][$];
  int last_grant [LANES];
  int carry_arrival [int];
  int hop_count;
  int hop_minimum;
  int hop_at_four;
  int carry_peak;
  int closed_gate_carries;
  int held_cycles;
  int creditless_cycles;
  logic [LANES-1:0] root_enable;
  int carry_count [LANES];
  int stream_count [LANES];
  int operand_count [LANES];
  int x_count [LANES];
  int contexts_taken [LANES];
  int parts_held [LANES];
  int results_held [LANES];
  logic [LANES-1:0] issue_held;
  logic [LANES-1:0] context_short;
  logic [LANES-1:0] fold_busy;
  logic [LANES-1:0] final_ready;
  logic [LANES-1:0] record_waits;
  logic [LANES-1:0] record_held;
  int gather_credits [LANES];
  logic [11:0]      link_row [LANES];
  bit trace;

  for (genvar t = 0; t < LANES; t++) begin : g_probe
    assign root_enable[t] = g_tile[t].u_tile.root_enable;
    assign carry_count[t] = int'(g_tile[t].u_tile.u_accumulator.carry_count);
    assign stream_count[t] = int'(g_tile[t].u_tile.u_stream.queue_count);
    assign operand_count[t] = int'(g_tile[t].u_tile.u_gather.operand_count);
    assign x_count[t] = int'(g_tile[t].u_tile.u_gather.x_count);
    assign contexts_taken[t] = $countones(~g_tile[t].u_tile.u_accumulator.context_free);
    assign parts_held[t] = $countones(g_tile[t].u_tile.u_accumulator.part_valid);
    assign results_held[t] = int'(g_tile[t].u_tile.u_accumulator.result_reserved);
    assign issue_held[t] = g_tile[t].u_tile.u_accumulator.operand_valid && !g_tile[t].u_tile.u_accumulator.issue;
    assign context_short[t] = g_tile[t].u_tile.u_accumulator.needs_context && !g_tile[t].u_tile.u_accumulator.free_found;
    assign fold_busy[t] = g_tile[t].u_tile.u_accumulator.fold_valid;
    assign final_ready[t] = g_tile[t].u_tile.u_accumulator.final_issue;

    // a record that needs no x waits only for room in the operand queue, never for a gather credit
    assign record_waits[t] = g_tile[t].u_tile.u_gather.record_valid && !g_tile[t].u_tile.u_gather.needs_x &&
                             !g_tile[t].u_tile.u_gather.operand_full;
    assign record_held[t] = record_waits[t] && !g_tile[t].u_tile.u_gather.record_pop;
    assign gather_credits[t] = int'(g_tile[t].u_tile.u_gather.credits);

    // the link carries no row, so a carry's row is read from its sender's output tag
    assign link_row[t] = g_tile[t].u_tile.u_accumulator.tag_row[2];
  end

  function automatic bit lane_sends(int lane, int time_now, output int slot);
    int wave;
    // a lagging lane sends its records lag cycles after its skew, so the carries from the
    // previous lane reach it before its own parts, at first while its root gate is closed
    wave = time_now - lane * SKEW - (lane == lag_lane ? lag : 0);
    slot = wave * LANES + lane;
    return wave >= 0 && wave < wave_count && slot < slot_count;
  endfunction

  always @(negedge clk) begin
    int slot;
    bit stall;
    bit any_send;
    cycle++;
    if (!rst_n) begin
      for (int t = 0; t < LANES; t++) begin
        stream_credits[t] = 8;
        last_grant[t] = 0;
        str_valid[t] = 1'b0;
        gat_req_credit[t] = 1'b0;
        gat_rsp_valid[t] = 1'b0;
        gat_rsp_data[t] = '0;
        res_ready[t] = 1'b0;
        str_record[t] = '0;
      end
    end else begin
      // credits returned this cycle
      for (int t = 0; t < LANES; t++) begin
        if (str_credit[t]) begin
          stream_credits[t]++;
        end
      end

      // dealer with lane skew; all lanes stall together
      stall = 1'b0;
      any_send = 1'b0;
      for (int t = 0; t < LANES; t++) begin
        if (lane_sends(t, dealer_time, slot) && stream_credits[t] == 0) begin
          stall = 1'b1;
        end
      end
      for (int t = 0; t < LANES; t++) begin
        str_valid[t] = 1'b0;
        if (!stall && lane_sends(t, dealer_time, slot)) begin
          str_valid[t] = 1'b1;
          str_record[t] = records[slot][61:0];
          stream_credits[t]--;
          any_send = 1'b1;
        end else begin
          str_record[t] = 62'(64'($urandom()) << 32 | 64'($urandom()));
        end
      end
      if (stall) begin
        stall_cycles++;
      end else if (dealer_time < wave_count + LANES * SKEW + lag) begin
        dealer_time++;
      end
      if (any_send && first_send_cycle < 0) begin
        first_send_cycle = cycle;
      end

      // Gather: grant in order, credit a cycle after the grant, data two cycles after it. With
      // +credit_lag the credit comes that many cycles after the data instead, an order that the
      // spine never gives but the tile's ports allow.
      for (int t = 0; t < LANES; t++) begin
        int grant;
        gat_req_credit[t] = 1'b0;
        gat_rsp_valid[t] = 1'b0;
        if (gat_req_valid[t]) begin
          grant = cycle + 1;
          if (grant <= last_grant[t]) begin
            grant = last_grant[t] + 1;
          end
          if (!rate_mode && $urandom_range(99) < replay_percent) begin
            grant += $urandom_range(1, 6);
          end
          last_grant[t] = grant;
          grant_time[t].push_back(grant);
          credit_time[t].push_back(credit_lag < 0 ? grant + 1 : grant + 2 + credit_lag);
          response_column[t].push_back(int'(gat_req_column[t]));
        end
        if (credit_time[t].size() > 0 && credit_time[t][0] == cycle) begin
          gat_req_credit[t] = 1'b1;
          void'(credit_time[t].pop_front());
        end
        if (grant_time[t].size() > 0 && grant_time[t][0] + 2 == cycle) begin
          gat_rsp_valid[t] = 1'b1;
          gat_rsp_data[t] = x_block[response_column[t][0]];
          void'(grant_time[t].pop_front());
          void'(response_column[t].pop_front());
        end else begin
          gat_rsp_data[t] = $urandom();
        end
      end

      // records that need no x, at the gather's input with the credits spent
      for (int t = 0; t < LANES; t++) begin
        if (record_waits[t] && gather_credits[t] == 0) begin
          creditless_cycles++;
        end
        if (record_held[t]) begin
          held_cycles++;
          if (held_cycles < 20) begin
            $display("RECORD HELD cycle %0d tile %0d: needs no x, operand queue has room, %0d gather credits", cycle, t,
                     gather_credits[t]);
          end
        end
      end

      // carry queue occupancy
      for (int t = 0; t < LANES; t++) begin
        if (carry_count[t] > carry_peak) begin
          carry_peak = carry_count[t];
        end
      end

      // result ports
      for (int t = 0; t < LANES; t++) begin
        res_ready[t] = rate_mode || $urandom_range(99) < ready_percent;
        if (res_valid[t] && res_ready[t]) begin
          check_result(t, int'(res_row[t]), int'(res_kind[t]), res_value[t]);
          last_result_cycle = cycle;
        end
      end

      // occupancy of every tile that holds its operand queue head, and at dealer stalls
      if (trace) begin
        for (int t = 0; t < LANES; t++) begin
          if (issue_held[t] || stall) begin
            $display("TRACE cycle %0d tile %0d stall %0d stream %0d operand %0d x %0d contexts %0d parts %0d carries %0d results %0d held %0d context_short %0d fold %0d final %0d",
                     cycle, t, stall, stream_count[t], operand_count[t], x_count[t], contexts_taken[t], parts_held[t],
                     carry_count[t], results_held[t], issue_held[t], context_short[t], fold_busy[t], final_ready[t]);
          end
        end
      end

      // hop latency from carry arrivals at each tile's chain input
      for (int t = 1; t < LANES; t++) begin
        bit arriving;
        int row;
        arriving = t < 4 ? west_in_valid[t] : east_in_valid[t];
        row = int'(link_row[t-1]);
        if (arriving) begin
          if (!root_enable[t]) begin
            closed_gate_carries++;
          end
          carry_arrival[row * LANES + t] = cycle;
          if (carry_arrival.exists(row * LANES + t - 1)) begin
            int hop;
            hop = cycle - carry_arrival[row * LANES + t - 1];
            hop_count++;
            if (hop < hop_minimum) begin
              hop_minimum = hop;
            end
            if (hop == 4) begin
              hop_at_four++;
            end
          end
        end
      end
    end
  end

  task automatic check_result(int tile, int row, int kind, logic [31:0] value);
    logic [31:0] want;
    int runs;
    int bit_index;
    runs = int'(expected[row][67:64]);
    if (row >= row_count) begin
      errors++;
      $display("RESULT for unknown row %0d from tile %0d", row, tile);
      return;
    end
    if (runs == 1 && kind == 1) begin
      want = expected[row][63:32];
      bit_index = 0;
    end else if (runs == 2 && kind == 3) begin
      want = expected[row][63:32];
      bit_index = 1;
    end else if (runs == 2 && kind == 2) begin
      want = expected[row][31:0];
      bit_index = 2;
    end else begin
      errors++;
      $display("RESULT kind %0d unexpected for row %0d (%0d runs) from tile %0d", kind, row, runs, tile);
      return;
    end
    if (received[row] & (1 << bit_index)) begin
      errors++;
      $display("RESULT row %0d kind %0d received twice", row, kind);
    end
    received[row] |= 1 << bit_index;
    received_messages++;
    if (value !== want) begin
      errors++;
      if (errors < 20) begin
        $display("RESULT MISMATCH row %0d kind %0d tile %0d: got %h, expected %h", row, kind, tile, value, want);
      end
    end
  endtask

  initial begin
    string folder;
    int limit;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/tile_unit/mixed";
    end
    rate_mode = $test$plusargs("rate");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("replay=%d", replay_percent)) begin
      replay_percent = 20;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("lag_lane=%d", lag_lane)) begin
      lag_lane = -1;
    end
    if (!$value$plusargs("lag=%d", lag)) begin
      lag = 0;
    end
    if (!$value$plusargs("credit_lag=%d", credit_lag)) begin
      credit_lag = -1;
    end
    $readmemh({folder, "/count.hex"}, counts);
    slot_count = counts[0];
    row_count = counts[1];
    if (slot_count == 0 || row_count == 0 || slot_count > MAX_SLOTS || row_count > MAX_ROWS) begin
      $display("BENCH FAIL case counts %0d %0d", slot_count, row_count);
      $fatal(1);
    end
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/x.hex"}, x_block);
    $readmemh({folder, "/expected.hex"}, expected);
    wave_count = (slot_count + LANES - 1) / LANES;
    expected_messages = 0;
    for (int r = 0; r < row_count; r++) begin
      expected_messages += int'(expected[r][67:64]);
    end
    cycle = 0;
    dealer_time = 0;
    stall_cycles = 0;
    first_send_cycle = -1;
    hop_minimum = 1000;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    limit = 200 * wave_count + 2000;
    while (received_messages < expected_messages && cycle < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("slots %0d rows %0d waves %0d: messages %0d of %0d, errors %0d", slot_count, row_count, wave_count,
             received_messages, expected_messages, errors);
    $display("cycles from first record to last result %0d, dealer stall cycles %0d", last_result_cycle - first_send_cycle,
             stall_cycles);
    $display("hops %0d, shortest %0d cycles, %0d of them 4 cycles", hop_count, hop_minimum, hop_at_four);
    $display("largest carry queue occupancy %0d", carry_peak);
    $display("carries that reached a tile whose root gate was closed %0d", closed_gate_carries);
    $display("cycles with a record without x at the gather and no gather credit %0d, held %0d", creditless_cycles,
             held_cycles);
    if (lag_lane >= 0 && closed_gate_carries == 0) begin
      errors++;
      $display("no carry reached a closed root gate with lane %0d lagging %0d cycles", lag_lane, lag);
    end
    if (held_cycles > 0) begin
      errors++;
      $display("records without x held for lack of gather credit");
    end
    if (credit_lag >= 0 && creditless_cycles == 0) begin
      errors++;
      $display("no record without x met zero gather credits with credits %0d cycles after their data", credit_lag);
    end
    if (root_enable != '0) begin
      errors++;
      $display("root clock gate still open after the tiles drained: %b", root_enable);
    end
    if (rate_mode && stall_cycles != 0) begin
      errors++;
      $display("dealer stalled at full rate");
    end
    if (hop_count > 0 && hop_minimum != 4) begin
      errors++;
      $display("shortest hop is not 4 cycles");
    end
    if (errors == 0 && received_messages == expected_messages) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tile unit bench failed");
    end
    $finish;
  end

endmodule
