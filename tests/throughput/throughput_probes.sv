// Why result messages wait at the collector, and which tiles wait for a free context or a
// stream credit. The probes look inside the design, so they stay out of the bench that
// sign-off runs and are bound into it only by make throughput.
module throughput_probes;

  longint probe_cycles;
  longint blocked [8];
  longint tail_slot_wait [8];
  longint tail_closed_wait [8];
  longint tail_cap_wait [8];
  longint other_wait [8];
  longint no_context [8];
  longint no_credit [8];
  longint head_closed_wait;
  longint head_queue_wait;
  longint head_window_wait;
  longint head_fill_sum;
  longint tail_fill_sum;
  int     tail_fill_peak;

  // grant candidates inside the collector's input stage
  wire [7:0]      top_valid = throughput_tb.dut.u_collector.u_inputs.top_valid;
  wire [7:0][1:0] top_kind = throughput_tb.dut.u_collector.u_inputs.top_kind;
  wire [7:0]      grant = throughput_tb.dut.u_collector.u_inputs.grant;
  wire [7:0]      tail_request = throughput_tb.dut.u_collector.u_inputs.tail_request;
  wire [7:0]      tail_ok = throughput_tb.dut.u_collector.u_inputs.tail_ok;
  wire [7:0]      window_ok = throughput_tb.dut.u_collector.u_inputs.window_ok;
  wire [7:0]      span_ok = throughput_tb.dut.u_collector.u_inputs.span_ok;
  wire [7:0]      pick_tail = throughput_tb.dut.u_collector.u_inputs.pick_tail;
  wire            tail_open = throughput_tb.dut.u_collector.u_join.tail_open;
  wire [7:0]      head_ok = throughput_tb.dut.u_collector.u_inputs.head_ok;
  wire [4:0]      head_free = 5'(throughput_tb.dut.u_collector.u_join.head_free_count);
  int             head_entries = throughput_tb.dut.u_collector.u_join.HEAD_ENTRIES;
  wire            queue_open = throughput_tb.dut.u_collector.u_join.queue_open;
  wire [6:0]      tail_free = 7'(throughput_tb.dut.u_collector.u_join.tail_free_count);
  int             tail_entries = throughput_tb.dut.u_collector.u_join.TAIL_ENTRIES;
  wire [7:0]      res_valid = throughput_tb.dut.u_collector.res_valid;
  wire [7:0]      res_ready = throughput_tb.dut.u_collector.res_ready;
  wire [7:0]      waiting_context = {
    throughput_tb.dut.u_tile_7.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_7.u_accumulator.issue && throughput_tb.dut.u_tile_7.u_accumulator.needs_context && !throughput_tb.dut.u_tile_7.u_accumulator.free_found,
    throughput_tb.dut.u_tile_6.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_6.u_accumulator.issue && throughput_tb.dut.u_tile_6.u_accumulator.needs_context && !throughput_tb.dut.u_tile_6.u_accumulator.free_found,
    throughput_tb.dut.u_tile_5.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_5.u_accumulator.issue && throughput_tb.dut.u_tile_5.u_accumulator.needs_context && !throughput_tb.dut.u_tile_5.u_accumulator.free_found,
    throughput_tb.dut.u_tile_4.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_4.u_accumulator.issue && throughput_tb.dut.u_tile_4.u_accumulator.needs_context && !throughput_tb.dut.u_tile_4.u_accumulator.free_found,
    throughput_tb.dut.u_tile_3.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_3.u_accumulator.issue && throughput_tb.dut.u_tile_3.u_accumulator.needs_context && !throughput_tb.dut.u_tile_3.u_accumulator.free_found,
    throughput_tb.dut.u_tile_2.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_2.u_accumulator.issue && throughput_tb.dut.u_tile_2.u_accumulator.needs_context && !throughput_tb.dut.u_tile_2.u_accumulator.free_found,
    throughput_tb.dut.u_tile_1.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_1.u_accumulator.issue && throughput_tb.dut.u_tile_1.u_accumulator.needs_context && !throughput_tb.dut.u_tile_1.u_accumulator.free_found,
    throughput_tb.dut.u_tile_0.u_accumulator.operand_valid && !throughput_tb.dut.u_tile_0.u_accumulator.issue && throughput_tb.dut.u_tile_0.u_accumulator.needs_context && !throughput_tb.dut.u_tile_0.u_accumulator.free_found
  };

  always @(posedge throughput_tb.core_clk) begin
    if (throughput_tb.probing) begin
      int fill;
      probe_cycles++;
      fill = tail_entries - int'(tail_free);
      tail_fill_sum += fill;
      if (fill > tail_fill_peak) begin
        tail_fill_peak = fill;
      end
      head_fill_sum += head_entries - int'(head_free);
      if (top_valid[7] && !grant[7] && top_kind[7] == 2'd3) begin
        if (!(window_ok[7] && span_ok[7])) begin
          head_window_wait++;
        end else if (!queue_open) begin
          head_queue_wait++;
        end else if (!head_ok[7]) begin
          head_closed_wait++;
        end
      end
      for (int t = 0; t < 8; t++) begin
        if (res_valid[t] && !res_ready[t]) begin
          blocked[t]++;
        end
        if (waiting_context[t]) begin
          no_context[t]++;
        end
        if (throughput_tb.dut.u_feeder.u_dealer.credit[t] == 4'd0) begin
          no_credit[t]++;
        end
        if (top_valid[t] && !grant[t]) begin
          if (top_kind[t] == 2'd2 && window_ok[t] && span_ok[t]) begin
            if (!queue_open) begin
              other_wait[t]++;
            end else if (!tail_ok[t]) begin
              tail_closed_wait[t]++;
            end else if (pick_tail != 8'd0) begin
              tail_slot_wait[t]++;
            end else begin
              tail_cap_wait[t]++;
            end
          end else begin
            other_wait[t]++;
          end
        end
      end
    end
  end

  function automatic string row_of(longint counts [8]);
    string text;
    text = "";
    for (int t = 0; t < 8; t++) begin
      text = {text, $sformatf(" %0d", counts[t])};
    end
    return text;
  endfunction

  function automatic longint sum_of(longint counts [8]);
    longint total;
    total = 0;
    for (int t = 0; t < 8; t++) begin
      total += counts[t];
    end
    return total;
  endfunction

  task automatic report_probes(string name);
    $display("PROBE %s cycles %0d", name, probe_cycles);
    $display("PROBE %s res_ready low with a message, by tile:%s", name, row_of(blocked));
    $display("PROBE %s TAIL at the head, the TAIL slot taken, by tile:%s (%0d)", name, row_of(tail_slot_wait), sum_of(tail_slot_wait));
    $display("PROBE %s TAIL at the head, tail part closed, by tile:%s (%0d)", name, row_of(tail_closed_wait), sum_of(tail_closed_wait));
    $display("PROBE %s TAIL at the head, dropped as a fourth pick, by tile:%s (%0d)", name, row_of(tail_cap_wait), sum_of(tail_cap_wait));
    $display("PROBE %s other message waiting, by tile:%s (%0d)", name, row_of(other_wait), sum_of(other_wait));
    $display("PROBE %s operand held for a free context, by tile:%s", name, row_of(no_context));
    $display("PROBE %s HEAD of tile 7 waiting: head part closed %0d, join queue closed %0d, window or span %0d",
             name, head_closed_wait, head_queue_wait, head_window_wait);
    $display("PROBE %s head part fill mean %0.1f", name, real'(head_fill_sum) / real'(probe_cycles));
    $display("PROBE %s no stream credit, by tile:%s", name, row_of(no_credit));
    $display("PROBE %s tail part fill mean %0.1f peak %0d", name, real'(tail_fill_sum) / real'(probe_cycles), tail_fill_peak);
  endtask

  task automatic clear_probes();
    probe_cycles = 0;
    head_closed_wait = 0;
    head_queue_wait = 0;
    head_window_wait = 0;
    head_fill_sum = 0;
    tail_fill_sum = 0;
    tail_fill_peak = 0;
    for (int t = 0; t < 8; t++) begin
      blocked[t] = 0;
      tail_slot_wait[t] = 0;
      tail_closed_wait[t] = 0;
      tail_cap_wait[t] = 0;
      other_wait[t] = 0;
      no_context[t] = 0;
      no_credit[t] = 0;
    end
  endtask

  // counts start with each measured job and are printed at its end under +probe
  always @(posedge throughput_tb.probing) begin
    clear_probes();
  end

  always @(negedge throughput_tb.probing) begin
    if ($test$plusargs("probe")) begin
      report_probes(throughput_tb.probe_name);
    end
  end

endmodule

bind throughput_tb throughput_probes u_probes ();
