module tile_accumulator #(
  parameter int CONTEXTS = 16,
  parameter int CARRY_DEPTH = 43,
  parameter int RESULT_DEPTH = 12
) (
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        output_west,
  input  logic        operand_valid,
  input  logic [49:0] operand_record,
  input  logic        x_available,
  input  logic [31:0] x_value,
  output logic        operand_pop,
  input  logic        link_valid,
  input  logic [31:0] link_value,
  output logic        east_out_valid,
  output logic        west_out_valid,
  output logic [31:0] link_out_value,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_value,
  output logic [11:0] res_row,
  output logic [1:0]  res_kind,
  output logic        busy
);

  localparam int INDEX_WIDTH = $clog2(CONTEXTS);
  localparam int PHASES = 6;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;
  localparam logic [1:0] DEST_LINK = 2'd0;

  logic reset;

  assign reset = !rst_n;

  // record fields
  logic [31:0] record_value;
  logic        record_xnan;
  logic        record_empty;
  logic [11:0] record_row;
  logic        record_part_end;
  logic        record_carry_in;
  logic [1:0]  record_dest;
  logic        record_needs_x;

  assign record_value = operand_record[49:18];
  assign record_xnan = operand_record[17];
  assign record_empty = operand_record[16];
  assign record_row = operand_record[15:4];
  assign record_part_end = operand_record[3];
  assign record_carry_in = operand_record[2];
  assign record_dest = operand_record[1:0];
  assign record_needs_x = !record_xnan && !record_empty;

  // context file and part table
  logic [CONTEXTS-1:0][31:0] context_value;
  logic [CONTEXTS-1:0]    context_busy;
  logic [CONTEXTS-1:0]    context_free;
  logic [CONTEXTS-1:0]    part_valid;
  logic [CONTEXTS-1:0]    part_closed;
  logic [CONTEXTS-1:0]    part_carry_in;
  logic [11:0]            part_row [CONTEXTS];
  logic [1:0]             part_dest [CONTEXTS];
  logic [INDEX_WIDTH-1:0] part_context [CONTEXTS][PHASES];
  logic [2:0]             part_phases [CONTEXTS];
  logic [2:0]             part_next [CONTEXTS];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;

  // open part receiving records
  logic                   open_valid;
  logic [INDEX_WIDTH-1:0] open_entry;
  logic [2:0]             open_phase;
  logic                   open_wrapped;

  // lowest free context
  logic                   free_found;
  logic [INDEX_WIDTH-1:0] free_index;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (context_free[i]) begin
        free_found = 1'b1;
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  // fma issue in record order
  logic                   new_part;
  logic [2:0]             phase;
  logic                   needs_context;
  logic [INDEX_WIDTH-1:0] existing_context;
  logic [INDEX_WIDTH-1:0] target_context;
  logic                   issue;
  logic [31:0]            fma_a;
  logic [31:0]            fma_b;
  logic [31:0]            fma_c;

  assign new_part = !open_valid;
  assign phase = new_part ? 3'd0 : open_phase;
  assign needs_context = new_part || !open_wrapped;
  assign existing_context = part_context[open_entry][open_phase];
  assign target_context = needs_context ? free_index : existing_context;
  assign issue = operand_valid && (!record_needs_x || x_available) && (!needs_context || free_found);
  assign operand_pop = issue;

  // An empty-row record runs through the fma as 0 x 0 + 0, which gives its part of +0.
  assign fma_a = record_empty ? 32'd0 : record_value;
  assign fma_b = record_empty ? 32'd0 : (record_xnan ? CANONICAL_NAN : x_value);
  assign fma_c = record_empty ? 32'd0 : (needs_context ? NEGATIVE_ZERO : context_value[existing_context]);

  logic                   fma_out_valid;
  logic [31:0]            fma_result;
  logic [INDEX_WIDTH-1:0] fma_out_context;

  fp32_fma #(
    .TAG_WIDTH(INDEX_WIDTH)
  ) u_fma (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(issue),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .in_tag(target_context),
    .out_valid(fma_out_valid),
    .result(fma_result),
    .out_tag(fma_out_context)
  );

  // fma tags ahead of the write-back
  logic [2:0]             fma_stage_valid;
  logic [INDEX_WIDTH-1:0] fma_stage_context [3];

  always_ff @(posedge root_clk) begin
    if (reset) begin
      fma_stage_valid <= '0;
    end else begin
      fma_stage_valid <= {fma_stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge root_clk) begin
    fma_stage_context[0] <= target_context;
    for (int k = 1; k < 3; k++) begin
      fma_stage_context[k] <= fma_stage_context[k-1];
    end
  end

  // contexts written in this cycle and two cycles ahead, and busy ones not written in the next
  logic [CONTEXTS-1:0]    context_written;
  logic [CONTEXTS-1:0]    context_released;
  logic [CONTEXTS-1:0]    context_landing;
  logic [CONTEXTS-1:0]    context_acquired;
  logic [CONTEXTS-1:0]    context_waiting;
  logic                   fold_writeback;
  logic [INDEX_WIDTH-1:0] writeback_context;

  // fold candidates
  // A fold is chosen a cycle before its operands are written and takes them from the write-back.
  logic [CONTEXTS-1:0]    fold_candidate;
  logic                   fold_found;
  logic [INDEX_WIDTH-1:0] fold_select;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      fold_candidate[i] = part_valid[i] && part_closed[i] && part_next[i] < part_phases[i]
                          && !context_waiting[part_context[i][0]]
                          && !context_waiting[part_context[i][part_next[i]]];
    end
  end

  // oldest part first, counted from the head
  logic                   fold_found_upper;
  logic [INDEX_WIDTH-1:0] fold_select_upper;
  logic [INDEX_WIDTH-1:0] fold_select_lower;

  always_comb begin
    fold_found = 1'b0;
    fold_found_upper = 1'b0;
    fold_select_upper = '0;
    fold_select_lower = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (fold_candidate[i]) begin
        fold_found = 1'b1;
        fold_select_lower = INDEX_WIDTH'(i);
        if (INDEX_WIDTH'(i) >= head) begin
          fold_found_upper = 1'b1;
          fold_select_upper = INDEX_WIDTH'(i);
        end
      end
    end
    fold_select = fold_found_upper ? fold_select_upper : fold_select_lower;
  end

  // fold request register
  logic                   fold_valid;
  logic                   fold_final;
  logic                   fold_long;
  logic                   final_merged;
  logic [INDEX_WIDTH-1:0] fold_sum_context;
  logic [INDEX_WIDTH-1:0] fold_phase_context;
  logic                   fold_taken;
  logic                   fold_load;
  logic [31:0]            fold_sum_value;
  logic [31:0]            fold_phase_value;
  logic [31:0]            head_value;

  assign fold_load = (!fold_valid || fold_taken || final_merged) && fold_found;

  // The last fold of the oldest part, where that part has no carry to add, is made its final
  // pass. A last fold chosen while its part is younger stays a fold, and the part's final pass
  // then goes round the adder.
  logic head_merges;

  assign head_merges = !part_carry_in[head] && part_next[head] == part_phases[head] - 3'd1;

  // final pass of the oldest part
  logic [INDEX_WIDTH-1:0] head_context;
  logic                   carry_empty;
  logic                   carry_full;
  logic [31:0]            carry_head;
  logic [$clog2(CARRY_DEPTH+1)-1:0] carry_count;
  logic                   carry_available;
  logic [31:0]            carry_value;
  logic [3:0]             result_reserved;
  logic                   head_ready;
  logic                   final_ready;
  logic                   final_plain;
  logic                   final_carried;
  logic                   final_passed;
  logic                   final_issue;
  logic                   final_to_result;
  logic                   carry_pop;
  logic                   carry_push;

  assign head_context = part_context[head][0];
  assign carry_available = !carry_empty || link_valid;
  assign carry_value = carry_empty ? link_value : carry_head;
  assign head_ready = part_dest[head] == DEST_LINK || result_reserved < 4'(RESULT_DEPTH);
  assign final_ready = part_valid[head] && part_closed[head] && part_next[head] == part_phases[head]
                       && !(context_busy[head_context] && !context_released[head_context])
                       && (!part_carry_in[head] || carry_available)
                       && head_ready;
  assign final_merged = fold_valid && fold_final && head_ready;
  assign final_issue = final_plain || final_merged;
  assign final_to_result = final_issue && part_dest[head] != DEST_LINK;

  // A final pass without a carry would add -0, so phase 0 goes round the adder instead, in
  // the same number of cycles, and the adder takes a fold in that cycle.
  assign final_passed = final_ready && !part_carry_in[head];

  // A fold of a part of four or more phases goes ahead of a final pass with a carry. Its folds
  // follow one another on the adder, and every part behind it keeps its context until the
  // long part's final pass, so a fold that waits for the adder stalls the whole queue.
  assign final_carried = final_ready && part_carry_in[head] && !(fold_valid && !fold_final && fold_long);
  assign final_plain = final_carried || final_passed;
  assign fold_taken = fold_valid && !fold_final && !final_carried;
  assign carry_pop = final_issue && part_carry_in[head] && !carry_empty;
  assign carry_push = link_valid && !(final_issue && part_carry_in[head] && carry_empty);

  // carry queue for carries that arrive ahead of their part
  tile_fifo #(
    .WIDTH(32),
    .DEPTH(CARRY_DEPTH)
  ) u_carry_queue (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(carry_push),
    .push_data(link_value),
    .pop(carry_pop),
    .head_data(carry_head),
    .empty(carry_empty),
    .full(carry_full),
    .count(carry_count)
  );

  // merge adder
  logic        adder_valid;
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic        adder_out_valid;
  logic [31:0] adder_sum;

  // operands written in this cycle come from the write-back
  assign fold_sum_value = fma_out_valid && fma_out_context == fold_sum_context ? fma_result
                          : fold_writeback && writeback_context == fold_sum_context ? adder_sum
                          : context_value[fold_sum_context];
  assign fold_phase_value = fma_out_valid && fma_out_context == fold_phase_context ? fma_result
                            : context_value[fold_phase_context];
  assign head_value = fma_out_valid && fma_out_context == head_context ? fma_result
                      : fold_writeback && writeback_context == head_context ? adder_sum
                      : context_value[head_context];

  assign adder_valid = final_carried || final_merged || fold_taken;
  assign adder_a = final_carried ? carry_value : fold_sum_value;
  assign adder_b = final_carried ? head_value : fold_phase_value;

  fp32_add u_adder (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(adder_valid),
    .a(adder_a),
    .b(adder_b),
    .out_valid(adder_out_valid),
    .sum(adder_sum)
  );

  // phase 0 of a final pass without a carry, beside the adder
  logic [2:0]        passed_valid;
  logic [2:0][31:0]  passed_value;
  logic [2:0]        passed_clk;
  logic [31:0]       final_sum;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      passed_valid <= '0;
    end else begin
      passed_valid <= {passed_valid[1:0], final_passed};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_passed
    logic enable;

    if (s == 0) begin : g_first
      assign enable = final_passed;
    end else begin : g_later
      assign enable = passed_valid[s-1];
    end

    clock_gate u_gate (
      .clk(root_clk),
      .enable(enable | reset),
      .test_enable(test_mode),
      .gated_clk(passed_clk[s])
    );

    always_ff @(posedge passed_clk[s]) begin
      if (s == 0) begin
        passed_value[s] <= head_value;
      end else begin
        passed_value[s] <= passed_value[s-1];
      end
    end
  end

  assign final_sum = passed_valid[2] ? passed_value[2] : adder_sum;

  // adder tags
  logic [2:0]             tag_fold;
  logic [2:0]             tag_result;
  logic [2:0]             tag_east;
  logic [2:0]             tag_west;
  logic [2:0][INDEX_WIDTH-1:0] tag_context;
  logic [2:0][11:0]       tag_row;
  logic [2:0][1:0]        tag_kind;
  logic [2:0]             tag_clk;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      tag_fold <= '0;
      tag_result <= '0;
      tag_east <= '0;
      tag_west <= '0;
    end else begin
      tag_fold <= {tag_fold[1:0], fold_taken};
      tag_result <= {tag_result[1:0], final_to_result};
      tag_east <= {tag_east[1:0], final_issue && part_dest[head] == DEST_LINK && !output_west};
      tag_west <= {tag_west[1:0], final_issue && part_dest[head] == DEST_LINK && output_west};
    end
  end

  clock_gate u_tag_gate_0 (
    .clk(root_clk),
    .enable(adder_valid | final_passed | reset),
    .test_enable(test_mode),
    .gated_clk(tag_clk[0])
  );

  for (genvar s = 1; s < 3; s++) begin : g_tag_gate
    clock_gate u_gate (
      .clk(root_clk),
      .enable(tag_fold[s-1] | tag_result[s-1] | tag_east[s-1] | tag_west[s-1] | reset),
      .test_enable(test_mode),
      .gated_clk(tag_clk[s])
    );
  end

  always_ff @(posedge tag_clk[0]) begin
    tag_context[0] <= fold_sum_context;
    tag_row[0] <= part_row[head];
    tag_kind[0] <= part_dest[head];
  end

  for (genvar s = 1; s < 3; s++) begin : g_tag
    always_ff @(posedge tag_clk[s]) begin
      tag_context[s] <= tag_context[s-1];
      tag_row[s] <= tag_row[s-1];
      tag_kind[s] <= tag_kind[s-1];
    end
  end

  // context write-backs
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_written[i] = (fma_out_valid && fma_out_context == INDEX_WIDTH'(i))
                           || (fold_writeback && writeback_context == INDEX_WIDTH'(i));
      context_landing[i] = (fma_stage_valid[2] && fma_stage_context[2] == INDEX_WIDTH'(i))
                           || (tag_fold[0] && tag_context[0] == INDEX_WIDTH'(i))
                           || (final_merged && fold_sum_context == INDEX_WIDTH'(i));
      context_acquired[i] = (issue && target_context == INDEX_WIDTH'(i))
                            || (fold_load && part_context[fold_select][0] == INDEX_WIDTH'(i));
      // a fold chosen on a landing sum already owns the context
      context_released[i] = context_written[i] && !(fold_valid && fold_sum_context == INDEX_WIDTH'(i));
    end
  end

  // busy contexts that are not written within the next cycle
  always_ff @(posedge root_clk) begin
    if (reset) begin
      context_waiting <= '0;
    end else begin
      context_waiting <= context_acquired | (context_waiting & ~context_landing);
    end
  end

  // link output from the adder's last register or the pass register beside it
  assign east_out_valid = tag_east[2];
  assign west_out_valid = tag_west[2];
  assign link_out_value = final_sum;

  // result port
  logic result_busy;

  tile_result #(
    .DEPTH(RESULT_DEPTH)
  ) u_result (
    .root_clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(tag_result[2]),
    .push_value(final_sum),
    .push_row(tag_row[2]),
    .push_kind(tag_kind[2]),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_value(res_value),
    .res_row(res_row),
    .res_kind(res_kind),
    .busy(result_busy)
  );

  // control state
  assign fold_writeback = tag_fold[2];
  assign writeback_context = tag_context[2];

  always_ff @(posedge root_clk) begin
    if (reset) begin
      context_busy <= '0;
      context_free <= '1;
      part_valid <= '0;
      head <= '0;
      tail <= '0;
      open_valid <= 1'b0;
      open_entry <= '0;
      open_phase <= '0;
      open_wrapped <= 1'b0;
      fold_valid <= 1'b0;
      fold_final <= 1'b0;
      result_reserved <= '0;
    end else begin
      // write-backs first, so a fold chosen on a landing result keeps its sum busy
      for (int i = 0; i < CONTEXTS; i++) begin
        if (context_released[i]) begin
          context_busy[i] <= 1'b0;
        end
      end

      // fma issue
      if (issue) begin
        context_busy[target_context] <= 1'b1;
        if (needs_context) begin
          context_free[free_index] <= 1'b0;
        end
        if (new_part) begin
          part_valid[tail] <= 1'b1;
          open_entry <= tail;
          tail <= tail == INDEX_WIDTH'(CONTEXTS - 1) ? '0 : tail + 1'b1;
        end
        open_valid <= !record_part_end;
        open_phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
        open_wrapped <= !new_part && (open_wrapped || phase == 3'd5);
      end

      // a merged final pass writes no sum back, so phase 0 is released here
      if (final_merged) begin
        context_busy[fold_sum_context] <= 1'b0;
      end

      // fold selection
      if (fold_load) begin
        context_busy[part_context[fold_select][0]] <= 1'b1;
      end
      if (fold_load) begin
        fold_valid <= 1'b1;
        fold_final <= head_merges && fold_select == head;
      end else if (fold_taken || final_merged) begin
        fold_valid <= 1'b0;
        fold_final <= 1'b0;
      end

      // fold entry frees the phase it read
      if (fold_taken || final_merged) begin
        context_free[fold_phase_context] <= 1'b1;
      end

      // final pass frees the part
      if (final_issue) begin
        context_free[head_context] <= 1'b1;
        part_valid[head] <= 1'b0;
        head <= head == INDEX_WIDTH'(CONTEXTS - 1) ? '0 : head + 1'b1;
      end

      result_reserved <= result_reserved + 4'(final_to_result) - 4'(res_valid && res_ready);
    end
  end

  // part fields
  always_ff @(posedge root_clk) begin
    if (issue) begin
      if (new_part) begin
        part_closed[tail] <= record_part_end;
        part_carry_in[tail] <= record_carry_in;
        part_row[tail] <= record_row;
        part_dest[tail] <= record_dest;
        part_context[tail][0] <= free_index;
        part_phases[tail] <= 3'd1;
        part_next[tail] <= 3'd1;
      end else begin
        if (needs_context) begin
          part_context[open_entry][phase] <= free_index;
          part_phases[open_entry] <= part_phases[open_entry] + 3'd1;
        end
        // roles are only valid on the record that ends the part
        if (record_part_end) begin
          part_closed[open_entry] <= 1'b1;
          part_carry_in[open_entry] <= record_carry_in;
          part_dest[open_entry] <= record_dest;
        end
      end
    end
    if (fold_load) begin
      part_next[fold_select] <= part_next[fold_select] + 3'd1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (fold_load) begin
      fold_long <= part_phases[fold_select] >= 3'd4;
      fold_sum_context <= part_context[fold_select][0];
      fold_phase_context <= part_context[fold_select][part_next[fold_select]];
    end
  end

  // context values, each behind its own gate
  logic [CONTEXTS-1:0] context_clk;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic fma_write;
    logic fold_write;

    assign fma_write = fma_out_valid && fma_out_context == INDEX_WIDTH'(i);
    assign fold_write = fold_writeback && tag_context[2] == INDEX_WIDTH'(i);

    clock_gate u_gate (
      .clk(root_clk),
      .enable(fma_write | fold_write | reset),
      .test_enable(test_mode),
      .gated_clk(context_clk[i])
    );

    always_ff @(posedge context_clk[i]) begin
      if (fma_write) begin
        context_value[i] <= fma_result;
      end else if (fold_write) begin
        context_value[i] <= adder_sum;
      end
    end
  end

  assign busy = |part_valid | fold_valid | |tag_fold | |tag_result | |tag_east | |tag_west | !carry_empty | result_busy;

  // checks
  always_ff @(posedge root_clk) begin
    if (rst_n) begin
      assert (!(carry_push && carry_full && !carry_pop)) else $error("carry queue overflow");
      assert (!(issue && !needs_context && context_busy[existing_context])) else $error("phase reused before its fma result returned");
      assert (!(issue && record_empty && !(new_part && record_part_end))) else $error("empty-row record inside a part");
      assert (!(fma_out_valid && fold_writeback && fma_out_context == tag_context[2])) else $error("two writes to one context");
      assert (!(issue && new_part && part_valid[tail])) else $error("part table overflow");
      assert (adder_out_valid == (tag_fold[2] | ((tag_result[2] | tag_east[2] | tag_west[2]) & !passed_valid[2]))) else $error("adder tags out of step");
      assert (!passed_valid[2] || tag_result[2] || tag_east[2] || tag_west[2]) else $error("passed final without a destination");
      assert (fma_out_valid == $past(fma_stage_valid[2], 2)) else $error("fma tags out of step");
      assert (!fma_out_valid || fma_out_context == $past(fma_stage_context[2], 2)) else $error("fma tags out of step");
    end
  end

endmodule
