module feeder_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [1:0]   tile_count,
  input  logic [9:0]   write_pointer,
  input  logic         write,
  output logic [3:0]   read,
  output logic [3:0]   read_set,
  output logic [31:0]  read_address,
  input  logic [511:0] read_data_a,
  input  logic [511:0] read_data_b,
  output logic         row_freed,
  output logic [7:0]   out_valid,
  output logic [62:0]  out_record [8],
  input  logic [7:0]   credit_return,
  output logic [3:0]   nonzero_count_inc,
  output logic         stall,
  output logic         busy
);

  localparam int HOP = 4;
  localparam int SPACING = 2 * HOP;
  localparam int TAPS = 3 * SPACING;
  localparam int CREDITS = 8;
  localparam int PRESENT = 45;
  localparam int EMPTY = 46;

  logic        mode_eight;
  logic        mode_two;
  logic [2:0]  last_subwave;

  logic [9:0]  issue_pointer;
  logic        phase;
  logic [2:0]  subwave;
  logic [TAPS:1] taps;
  logic [8:0]  macro_pointer [4];
  logic [3:0]  loaded;
  logic [3:0]  read_done;
  logic [3:0]  use_hold;
  logic [3:0]  done_set;
  logic [125:0] hold [4];

  logic [3:0]  odd_valid [4];
  logic [62:0] odd_stage [4][4];

  logic [7:0]  credit_return_q;
  logic [3:0]  credit [8];
  logic        stalled;

  // read requests
  logic        row_ready;
  logic        want;
  logic [3:0]  request;
  logic [8:0]  request_row [4];
  logic        conflict;
  logic        advance;
  logic        issue;

  always_comb begin
    last_subwave = mode_two ? 3'd3 : 3'd7;
    row_ready = write_pointer != issue_pointer;
    if (mode_eight) begin
      want = row_ready && issue_pointer[0] != phase;
    end
    else begin
      want = row_ready && (!loaded[0] || subwave == last_subwave);
    end

    request[0] = want;
    request_row[0] = issue_pointer[8:0];
    for (int i = 1; i < 4; i++) begin
      request[i] = mode_eight ? taps[SPACING * i] : want;
      request_row[i] = mode_eight ? macro_pointer[i] : issue_pointer[8:0];
    end

    // a row that must be stored in this cycle takes its set, and a read of that set waits a cycle
    conflict = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (write && request[i] && request_row[i][0] == write_pointer[0]) begin
        conflict = 1'b1;
      end
    end
    advance = !stalled && !conflict;
    issue = advance && want;

    for (int i = 0; i < 4; i++) begin
      read[i] = advance && request[i];
      read_set[i] = request_row[i][0];
      read_address[8 * i +: 8] = request_row[i][8:1];
    end
    row_freed = mode_eight ? read[3] : issue;
  end

  // macro outputs, straight from the sram after a read, else from the hold register
  logic [125:0] sram_word [4];
  logic [62:0]  macro_even [4];
  logic [62:0]  macro_odd [4];
  logic [3:0]   hold_load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (done_set[i]) begin
        sram_word[i] = {read_data_b[128 * i + 64 +: 63], read_data_b[128 * i +: 63]};
      end
      else begin
        sram_word[i] = {read_data_a[128 * i + 64 +: 63], read_data_a[128 * i +: 63]};
      end
      macro_even[i] = use_hold[i] ? hold[i][62:0] : sram_word[i][62:0];
      macro_odd[i] = use_hold[i] ? hold[i][125:63] : sram_word[i][125:63];
      hold_load[i] = read_done[i] && (!advance || !mode_eight);
    end
  end

  // lane sources
  logic [62:0] even_source [4];
  logic [3:0]  even_valid;
  logic [62:0] odd_source [4];
  logic [3:0]  odd_source_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      even_source[i] = macro_even[i];
      odd_source[i] = macro_odd[i];
      even_valid[i] = mode_eight && loaded[i] && macro_even[i][PRESENT];
      odd_source_valid[i] = mode_eight && loaded[i] && macro_odd[i][PRESENT];
    end
    if (!mode_eight) begin
      if (mode_two) begin
        even_source[0] = macro_even[subwave[1:0]];
        odd_source[0] = macro_odd[subwave[1:0]];
      end
      else if (subwave[0]) begin
        even_source[0] = macro_odd[subwave[2:1]];
      end
      else begin
        even_source[0] = macro_even[subwave[2:1]];
      end
      even_valid[0] = loaded[0] && even_source[0][PRESENT];
      odd_source_valid[0] = mode_two && loaded[0] && odd_source[0][PRESENT];
    end
  end

  // job mode and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_eight <= 1'b1;
      mode_two <= 1'b0;
    end
    else if (start) begin
      mode_eight <= tile_count[1];
      mode_two <= tile_count == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_pointer <= '0;
      phase <= 1'b0;
      subwave <= '0;
      taps <= '0;
      loaded <= '0;
      for (int i = 0; i < 4; i++) begin
        macro_pointer[i] <= '0;
      end
    end
    else if (advance) begin
      issue_pointer <= issue_pointer + 10'(issue);
      phase <= !phase;
      taps <= {taps[TAPS - 1:1], issue && mode_eight};
      for (int i = 1; i < 4; i++) begin
        macro_pointer[i] <= macro_pointer[i] + 9'(read[i] && mode_eight);
      end
      if (mode_eight) begin
        loaded <= request;
      end
      else if (issue) begin
        loaded <= 4'b1111;
        subwave <= '0;
      end
      else if (loaded[0] && subwave == last_subwave) begin
        loaded <= '0;
      end
      else if (loaded[0]) begin
        subwave <= subwave + 3'd1;
      end
    end
  end

  // hold registers
  // a read whose data is not taken in the next cycle is parked here, so the sram never has to read again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      use_hold <= '0;
      done_set <= '0;
    end
    else begin
      read_done <= read;
      for (int i = 0; i < 4; i++) begin
        if (read[i]) begin
          use_hold[i] <= 1'b0;
          done_set[i] <= read_set[i];
        end
        else if (hold_load[i]) begin
          use_hold[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_hold
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[i] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(hold_clk)
    );

    logic [125:0] hold_word;

    always_ff @(posedge hold_clk) begin
      hold_word <= sram_word[i];
    end

    assign hold[i] = hold_word;
  end

  // odd lane delay
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int i = 0; i < 4; i++) begin
        odd_valid[i] <= '0;
      end
    end
    else if (advance) begin
      for (int i = 0; i < 4; i++) begin
        odd_valid[i] <= {odd_valid[i][2:0], odd_source_valid[i]};
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_odd
    for (genvar k = 0; k < 4; k++) begin : g_stage
      logic stage_clk;
      logic stage_enable;

      if (k == 0) begin : g_first
        assign stage_enable = advance && odd_source_valid[i];
      end
      else begin : g_later
        assign stage_enable = advance && odd_valid[i][k - 1];
      end

      clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_enable || !rst_n),
        .test_enable(test_mode),
        .gated_clk(stage_clk)
      );

      logic [62:0] stage_record;

      if (k == 0) begin : g_first_data
        always_ff @(posedge stage_clk) begin
          stage_record <= odd_source[i];
        end
      end
      else begin : g_later_data
        always_ff @(posedge stage_clk) begin
          stage_record <= odd_stage[i][k - 1];
        end
      end

      assign odd_stage[i][k] = stage_record;
    end
  end

  // tile output registers
  logic [7:0]  send;
  logic [62:0] send_record [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      send[2 * i] = advance && even_valid[i];
      send_record[2 * i] = even_source[i];
      send[2 * i + 1] = advance && odd_valid[i][3];
      send_record[2 * i + 1] = odd_stage[i][3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end
    else begin
      out_valid <= send;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_out
    logic out_clk;

    clock_gate u_out_gate (
      .clk(clk),
      .enable(send[j] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(out_clk)
    );

    logic [62:0] record;

    always_ff @(posedge out_clk) begin
      record <= send_record[j];
    end

    assign out_record[j] = record;
  end

  // stream credits
  // the stall register looks at the counts after this cycle, so no tile is sent a record without credit
  logic [7:0] active;
  logic [3:0] credit_next [8];
  logic       stall_next;

  always_comb begin
    active = mode_eight ? 8'hff : (mode_two ? 8'h03 : 8'h01);
    stall_next = 1'b0;
    for (int j = 0; j < 8; j++) begin
      credit_next[j] = credit[j] - 4'(send[j]) + 4'(credit_return_q[j]);
      if (active[j] && credit_next[j] == 4'd0) begin
        stall_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      stalled <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        credit[j] <= 4'(CREDITS);
      end
    end
    else begin
      credit_return_q <= credit_return;
      stalled <= stall_next;
      for (int j = 0; j < 8; j++) begin
        credit[j] <= credit_next[j];
      end
    end
  end

  // counters for the job
  logic [3:0] nonzero_next;
  logic       pipeline_busy;
  logic       credits_out;

  always_comb begin
    nonzero_next = '0;
    for (int j = 0; j < 8; j++) begin
      nonzero_next = nonzero_next + 4'(send[j] && !send_record[j][EMPTY]);
    end
    pipeline_busy = row_ready || loaded != '0 || taps != '0;
    credits_out = credit_return_q != '0;
    for (int i = 0; i < 4; i++) begin
      pipeline_busy = pipeline_busy || odd_valid[i] != '0;
    end
    for (int j = 0; j < 8; j++) begin
      credits_out = credits_out || credit[j] != 4'(CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero_count_inc <= '0;
      stall <= 1'b0;
    end
    else begin
      nonzero_count_inc <= nonzero_next;
      stall <= stalled && pipeline_busy;
    end
  end

  assign busy = pipeline_busy || credits_out || out_valid != '0 || read_done != '0
                || nonzero_count_inc != '0 || stall;

endmodule
