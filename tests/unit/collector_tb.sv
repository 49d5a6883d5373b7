`timescale 1ns/1ps

module collector_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   res_valid = '0;
  logic [255:0] res_value = '0;
  logic [95:0]  res_row = '0;
  logic [15:0]  res_kind = '0;
  logic [7:0]   res_ready;
  logic         job_start = 1'b0;
  logic [39:0]  job_y_base = '0;
  logic [23:0]  job_row_count = '0;
  logic         wr_axi_awvalid;
  logic         wr_axi_awready = 1'b0;
  logic [39:0]  wr_axi_awaddr;
  logic [3:0]   wr_axi_awid;
  logic [7:0]   wr_axi_awlen;
  logic [2:0]   wr_axi_awsize;
  logic [1:0]   wr_axi_awburst;
  logic         wr_axi_wvalid;
  logic         wr_axi_wready = 1'b0;
  logic [255:0] wr_axi_wdata;
  logic [31:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_bvalid = 1'b0;
  logic         wr_axi_bready;
  logic [3:0]   wr_axi_bid = '0;
  logic [1:0]   wr_axi_bresp = '0;
  logic         collector_done;
  logic         collector_response_error;

  // inputs change on the falling edge so that gated flops never race the stimulus
  logic         rst_n_pin;
  logic [7:0]   res_valid_pin;
  logic [255:0] res_value_pin;
  logic [95:0]  res_row_pin;
  logic [15:0]  res_kind_pin;
  logic         job_start_pin;
  logic [39:0]  job_y_base_pin;
  logic [23:0]  job_row_count_pin;
  logic         wr_axi_awready_pin;
  logic         wr_axi_wready_pin;
  logic         wr_axi_bvalid_pin;
  logic [3:0]   wr_axi_bid_pin;
  logic [1:0]   wr_axi_bresp_pin;

  always @(negedge clk) begin
    rst_n_pin = rst_n;
    res_valid_pin = res_valid;
    res_value_pin = res_value;
    res_row_pin = res_row;
    res_kind_pin = res_kind;
    job_start_pin = job_start;
    job_y_base_pin = job_y_base;
    job_row_count_pin = job_row_count;
    wr_axi_awready_pin = wr_axi_awready;
    wr_axi_wready_pin = wr_axi_wready;
    wr_axi_bvalid_pin = wr_axi_bvalid;
    wr_axi_bid_pin = wr_axi_bid;
    wr_axi_bresp_pin = wr_axi_bresp;
  end

  initial begin
    rst_n_pin = rst_n;
    res_valid_pin = res_valid;
    res_value_pin = res_value;
    res_row_pin = res_row;
    res_kind_pin = res_kind;
    job_start_pin = job_start;
    job_y_base_pin = job_y_base;
    job_row_count_pin = job_row_count;
    wr_axi_awready_pin = wr_axi_awready;
    wr_axi_wready_pin = wr_axi_wready;
    wr_axi_bvalid_pin = wr_axi_bvalid;
    wr_axi_bid_pin = wr_axi_bid;
    wr_axi_bresp_pin = wr_axi_bresp;
  end

  collector dut (
    .rst_n(rst_n_pin),
    .res_valid(res_valid_pin),
    .res_value(res_value_pin),
    .res_row(res_row_pin),
    .res_kind(res_kind_pin),
    .job_start(job_start_pin),
    .job_y_base(job_y_base_pin),
    .job_row_count(job_row_count_pin),
    .wr_axi_awready(wr_axi_awready_pin),
    .wr_axi_wready(wr_axi_wready_pin),
    .wr_axi_bvalid(wr_axi_bvalid_pin),
    .wr_axi_bid(wr_axi_bid_pin),
    .wr_axi_bresp(wr_axi_bresp_pin),
    .*
  );

  real half_period = 0.588;

  initial begin
    if ($value$plusargs("period_ns=%f", half_period)) begin
      half_period = half_period / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  string test_name = "random";
  int    errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // exact fp32 of a small integer
  function automatic logic [31:0] float_of(input int value);
    logic [31:0] magnitude;
    int          exponent;
    logic [31:0] result;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 31;
    while (!magnitude[31]) begin
      magnitude = magnitude << 1;
      exponent--;
    end
    result = {value < 0, 8'(exponent + 127), magnitude[30:8]};
    return result;
  endfunction

  // jobs
  typedef struct {
    longint release_cycle;
    int     row;
    logic [1:0]  kind;
    logic [31:0] value;
  } message_t;

  message_t    queue [8][$];
  logic [31:0] expected [];
  int          row_count;
  longint      y_base;

  // stimulus knobs
  real    join_share = 0.3;
  int     jitter = 6;
  int     head_lag = 32;
  int     head_first_share = 10;
  int     tile_gap_share = 10;
  int     rows_per_cycle_x2 = 4;
  int     aw_busy_share = 20;
  int     w_busy_share = 20;
  int     b_delay_max = 20;
  int     b_delay_min = 0;
  int     aw_after_w_beats = -1;
  int     w_ahead_beats = 0;
  bit     lead_check = 0;
  int     stall_from = -1;
  int     stall_cycles = 0;
  int     error_burst = -1;
  bit     aligned_rows_of_four = 0;
  bit     misaligned_rows_of_four = 0;
  int     late_delay = 0;
  bit     late_odd_rows = 0;
  bit     late_joins = 0;
  longint job_limit = 200000;

  // rows enter the tiles in order, as long as no tile holds more than tile_hold results,
  // like a dealer that stalls on a full tile
  typedef struct {
    int          tile [2];
    message_t    message [2];
    int          count;
    longint      earliest;
  } row_t;

  row_t   rows_waiting [$];
  int     tile_hold = 12;

  function automatic void build_job(input int rows, input longint start);
    int          tile;
    row_t        entry;
    int          head_integer;
    int          tail_integer;
    expected = new[rows];
    rows_waiting.delete();
    for (int t = 0; t < 8; t++) begin
      queue[t].delete();
    end
    for (int r = 0; r < rows; r++) begin
      entry.earliest = start + (longint'(r) * 2) / rows_per_cycle_x2;
      // late rows: odd rows (or every row) finish late_delay cycles after the rest, in order
      if (late_delay > 0) begin
        bit late;
        late = late_odd_rows ? (r % 2 == 1) : 1'b1;
        entry.message[0].row = r;
        entry.message[0].release_cycle = 0;
        if (late_joins && late) begin
          head_integer = int'($urandom_range(200000)) - 100000;
          tail_integer = int'($urandom_range(200000)) - 100000;
          expected[r] = float_of(head_integer + tail_integer);
          entry.count = 2;
          entry.tile[0] = 3;
          entry.message[0].kind = 2'd2;
          entry.message[0].value = float_of(tail_integer);
          entry.tile[1] = 7;
          entry.message[1].row = r;
          entry.message[1].kind = 2'd3;
          entry.message[1].value = float_of(head_integer);
          entry.message[1].release_cycle = late_delay;
        end else begin
          expected[r] = $urandom();
          entry.count = 1;
          entry.tile[0] = late ? 7 : 0;
          entry.message[0].kind = 2'd1;
          entry.message[0].value = expected[r];
          entry.message[0].release_cycle = late ? late_delay : 0;
        end
        rows_waiting.push_back(entry);
        continue;
      end
      if (aligned_rows_of_four ? 0 : misaligned_rows_of_four ? (r % 2 == 0) : ($urandom_range(999) < int'(join_share * 1000.0))) begin
        head_integer = int'($urandom_range(200000)) - 100000;
        tail_integer = int'($urandom_range(200000)) - 100000;
        expected[r] = float_of(head_integer + tail_integer);
        entry.count = 2;
        entry.tile[0] = misaligned_rows_of_four ? 1 : $urandom_range(6);
        entry.message[0].row = r;
        entry.message[0].kind = 2'd2;
        entry.message[0].value = float_of(tail_integer);
        entry.message[0].release_cycle = $urandom_range(jitter);
        entry.tile[1] = 7;
        entry.message[1].row = r;
        entry.message[1].kind = 2'd3;
        entry.message[1].value = float_of(head_integer);
        entry.message[1].release_cycle = entry.message[0].release_cycle
          + (($urandom_range(99) < head_first_share) ? -longint'($urandom_range(4)) : longint'($urandom_range(head_lag)));
      end else begin
        expected[r] = $urandom();
        entry.count = 1;
        entry.tile[0] = aligned_rows_of_four ? ((r % 2) ? 7 : 3) : misaligned_rows_of_four ? 5 : $urandom_range(7);
        entry.message[0].row = r;
        entry.message[0].kind = 2'd1;
        entry.message[0].value = expected[r];
        entry.message[0].release_cycle = aligned_rows_of_four ? 0 : $urandom_range(jitter);
      end
      rows_waiting.push_back(entry);
    end
  endfunction

  // the message on a port stays at the front of its queue
  always @(negedge clk) begin
    bit room;
    room = 1'b1;
    for (int t = 0; t < 8; t++) begin
      int due;
      due = 0;
      foreach (queue[t][i]) begin
        if (queue[t][i].release_cycle <= cycle) begin
          due++;
        end
      end
      if (due >= tile_hold) begin
        room = 1'b0;
      end
    end
    for (int n = 0; n < 3 && room && rows_waiting.size() > 0 && rows_waiting[0].earliest <= cycle; n++) begin
      row_t entry;
      entry = rows_waiting.pop_front();
      for (int m = 0; m < entry.count; m++) begin
        int       t;
        int       place;
        message_t message;
        t = entry.tile[m];
        message = entry.message[m];
        message.release_cycle = message.release_cycle + cycle;
        place = queue[t].size();
        while (place > (res_valid[t] ? 1 : 0) && queue[t][place-1].release_cycle > message.release_cycle) begin
          place--;
        end
        queue[t].insert(place, message);
      end
    end
  end

  // tile result ports
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (res_valid[t] && res_ready[t]) begin
        void'(queue[t].pop_front());
        res_valid[t] <= 1'b0;
      end
      if (!(res_valid[t] && !res_ready[t]) && queue[t].size() > 0 && rst_n) begin
        if (queue[t][0].release_cycle <= cycle && $urandom_range(99) >= tile_gap_share) begin
          res_valid[t] <= 1'b1;
          res_value[32*t +: 32] <= queue[t][0].value;
          res_row[12*t +: 12] <= 12'(queue[t][0].row);
          res_kind[2*t +: 2] <= queue[t][0].kind;
        end
      end
    end
  end

  // memory and write slave
  logic [7:0] memory [longint];
  typedef struct {
    longint address;
    int     beats;
  } burst_t;
  burst_t      address_queue [$];
  logic [255:0] data_queue [$];
  logic [31:0]  strobe_queue [$];
  bit           last_queue [$];
  longint       response_due [$];
  int           bursts_accepted = 0;
  int           responses_sent = 0;
  int           error_responses = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  int           beats_written = 0;

  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  // W beats taken ahead of their AW: none until a number of W beats has come, or each AW only
  // once W has run a number of beats past its burst (or to the job's last beat)
  int w_beats_taken = 0;
  int aw_beats_taken = 0;
  int lead_most = 0;
  int lead_failures = 0;

  function automatic bit address_allowed();
    int needed;
    if (aw_after_w_beats >= 0 && w_beats_taken < aw_after_w_beats) begin
      return 1'b0;
    end
    if (w_ahead_beats == 0) begin
      return 1'b1;
    end
    if (wr_axi_awready || !wr_axi_awvalid) begin
      return 1'b0;
    end
    needed = aw_beats_taken + int'(wr_axi_awlen) + 1 + w_ahead_beats;
    if (needed > (row_count + 7) / 8) begin
      needed = (row_count + 7) / 8;
    end
    return w_beats_taken >= needed;
  endfunction

  function automatic bit stalled();
    return stall_from >= 0 && cycle >= stall_from && cycle < stall_from + stall_cycles;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_axi_awready <= 1'b0;
      wr_axi_wready <= 1'b0;
      wr_axi_bvalid <= 1'b0;
      w_beats_taken = 0;
      aw_beats_taken = 0;
      lead_most = 0;
      if (wr_axi_bready && reset_cycles > 1) begin
        fail("bready high in reset");
      end
      if ((wr_axi_awvalid || wr_axi_wvalid) && reset_cycles > 1) begin
        fail("write valid in reset");
      end
    end else begin
      count_lead();
      if (wr_axi_awvalid && wr_axi_awready) begin
        burst_t burst;
        burst.address = longint'(wr_axi_awaddr);
        burst.beats = int'(wr_axi_awlen) + 1;
        if (wr_axi_awsize != 3'd5 || wr_axi_awburst != 2'd1 || wr_axi_awid != 4'd0) begin
          fail("write burst attributes");
        end
        if (wr_axi_awlen > 8'd15) begin
          fail("burst longer than 16 beats");
        end
        if ((burst.address >> 12) != ((burst.address + burst.beats * 32 - 1) >> 12)) begin
          fail($sformatf("burst at %h crosses 4 KB", burst.address));
        end
        if (burst.address[4:0] != 0) begin
          fail("burst address not beat aligned");
        end
        address_queue.push_back(burst);
      end
      if (wr_axi_wvalid && wr_axi_wready) begin
        data_queue.push_back(wr_axi_wdata);
        strobe_queue.push_back(wr_axi_wstrb);
        last_queue.push_back(wr_axi_wlast);
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end
      while (address_queue.size() > 0 && data_queue.size() >= address_queue[0].beats) begin
        burst_t burst;
        burst = address_queue.pop_front();
        for (int b = 0; b < burst.beats; b++) begin
          logic [255:0] data;
          logic [31:0]  strobe;
          bit           last;
          data = data_queue.pop_front();
          strobe = strobe_queue.pop_front();
          last = last_queue.pop_front();
          if (last != (b == burst.beats - 1)) begin
            fail($sformatf("wlast wrong at beat %0d of burst %h", b, burst.address));
          end
          for (int i = 0; i < 32; i++) begin
            if (strobe[i]) begin
              memory[burst.address + 32 * b + i] = data[8*i +: 8];
            end
          end
          beats_written++;
        end
        bursts_accepted++;
        response_due.push_back(cycle + $urandom_range(b_delay_max, b_delay_min));
      end
      if (wr_axi_bvalid && wr_axi_bready) begin
        responses_sent++;
        wr_axi_bvalid <= 1'b0;
      end
      if (!(wr_axi_bvalid && !wr_axi_bready) && response_due.size() > 0 && !stalled()) begin
        if (response_due[0] <= cycle) begin
          void'(response_due.pop_front());
          wr_axi_bvalid <= 1'b1;
          wr_axi_bid <= 4'd0;
          wr_axi_bresp <= (responses_sent + 1 == error_burst) ? 2'd2 : 2'd0;
          if (responses_sent + 1 == error_burst) begin
            error_responses++;
          end
        end
      end else if (wr_axi_bvalid && wr_axi_bready) begin
        wr_axi_bvalid <= 1'b0;
      end
      wr_axi_awready <= !stalled() && ($urandom_range(99) >= aw_busy_share) && address_allowed();
      wr_axi_wready <= !stalled() && ($urandom_range(99) >= w_busy_share);
    end
  end

  // AW lead at the ports, beats of taken bursts minus W beats taken
  function automatic void count_lead();
    if (job_start) begin
      w_beats_taken = 0;
      aw_beats_taken = 0;
      lead_most = 0;
    end
    if (wr_axi_awvalid && wr_axi_awready) begin
      aw_beats_taken += int'(wr_axi_awlen) + 1;
    end
    if (wr_axi_wvalid && wr_axi_wready) begin
      w_beats_taken++;
    end
    if (aw_beats_taken - w_beats_taken > lead_most) begin
      lead_most = aw_beats_taken - w_beats_taken;
      if (lead_check && lead_most > 32 && lead_failures < 5) begin
        lead_failures++;
        fail($sformatf("AW leads W by %0d beats at the ports (%0d AW beats, %0d W beats), limit 32",
          lead_most, aw_beats_taken, w_beats_taken));
      end
    end
  endfunction

  // checks
  int done_pulses = 0;
  int error_pulses = 0;
  int pair_free_least = 64;
  int join_free_least = 64;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((64 - $countones(dut.u_pairs.entry_valid)) < pair_free_least) begin
        pair_free_least = (64 - $countones(dut.u_pairs.entry_valid));
      end
      if (int'(dut.u_join.tail_free_count) < join_free_least) begin
        join_free_least = int'(dut.u_join.tail_free_count);
      end
      if (int'(dut.u_join.head_free_count) < join_free_least) begin
        join_free_least = int'(dut.u_join.head_free_count);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && collector_done) begin
      done_pulses++;
      if (responses_sent != bursts_accepted || address_queue.size() != 0 || data_queue.size() != 0) begin
        fail("done before every burst was answered");
      end
    end
    if (rst_n && collector_response_error) begin
      error_pulses++;
    end
  end

  localparam logic [7:0] FILL = 8'ha5;

  longint last_job_cycles;

  task automatic run_job(input int rows, input longint base);
    longint start;
    longint limit;
    int     first_done;
    row_count = rows;
    y_base = base;
    for (longint a = base; a < base + 4 * rows + 64; a++) begin
      memory[a] = FILL ^ 8'(a);
    end
    first_done = done_pulses;
    pair_free_least = 64;
    join_free_least = 64;
    @(posedge clk);
    start = cycle + 4;
    build_job(rows, start);
    job_start <= 1'b1;
    job_y_base <= 40'(base);
    job_row_count <= 24'(rows);
    @(posedge clk);
    job_start <= 1'b0;
    limit = cycle + job_limit + longint'(stall_cycles);
    while (done_pulses == first_done && cycle < limit) begin
      @(posedge clk);
    end
    if (done_pulses == first_done) begin
      fail($sformatf("job of %0d rows never ended: %0d AW beats and %0d W beats of %0d taken", rows,
        aw_beats_taken, w_beats_taken, (rows + 7) / 8));
      $display("drain window %0d word %0d complete %b join free %0d pair free %0d words %0d aw %0d w %0d beats %0d sent %0d done %0d",
        dut.drain_window, dut.u_ybanks.drain_word, dut.u_ybanks.drain_complete,
        dut.u_join.tail_free_count, 64 - $countones(dut.u_pairs.entry_valid), dut.u_ybanks.queue_count, dut.u_write.address_beat, dut.u_write.data_beat,
        dut.job_beats, dut.u_write.bursts_sent, dut.u_write.bursts_done);
      for (int t = 0; t < 8; t++) begin
        if (queue[t].size() > 0) $display("tile %0d: %0d left, row %0d kind %0d", t, queue[t].size(), queue[t][0].row, queue[t][0].kind);
      end
      return;
    end
    repeat (3) @(posedge clk);
    if (done_pulses != first_done + 1) begin
      fail("done pulsed more than once");
    end
    for (int t = 0; t < 8; t++) begin
      if (queue[t].size() != 0) begin
        fail($sformatf("tile %0d still holds %0d results", t, queue[t].size()));
      end
    end
    if (rows_waiting.size() != 0) begin
      fail("rows left undealt");
    end
    for (int r = 0; r < rows; r++) begin
      logic [31:0] seen;
      for (int i = 0; i < 4; i++) begin
        seen[8*i +: 8] = memory[base + 4 * r + i];
      end
      if (seen !== expected[r]) begin
        fail($sformatf("row %0d: %h, expected %h", r, seen, expected[r]));
        if (errors > 20) begin
          return;
        end
      end
    end
    for (longint a = base + 4 * rows; a < base + 4 * rows + 64; a++) begin
      if (memory[a] !== (FILL ^ 8'(a))) begin
        fail($sformatf("byte %h past the last row was written", a));
        return;
      end
    end
    last_job_cycles = cycle - start;
    $display("job of %0d rows at %h: %0d cycles, least free entries %0d join %0d pair, AW lead up to %0d beats", rows, base,
      cycle - start, join_free_least, pair_free_least, lead_most);
  endtask

  task automatic reset_dut();
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // a reset between jobs, so that a job left hanging does not spoil the next
  task automatic restart();
    rst_n <= 1'b0;
    for (int t = 0; t < 8; t++) begin
      queue[t].delete();
    end
    rows_waiting.delete();
    res_valid <= '0;
    address_queue.delete();
    data_queue.delete();
    strobe_queue.delete();
    last_queue.delete();
    response_due.delete();
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    bursts_accepted = 0;
    responses_sent = 0;
  endtask

  function automatic longint random_base();
    longint page;
    page = longint'($urandom_range(255)) << 12;
    return page + 64'(32 * $urandom_range(127));
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_dut();
    case (test_name)
      "sizes": begin
        run_job(1, 40'h1000);
        run_job(2, 40'h2fe0);
        run_job(513, 40'h3fc0);
        run_job(1001, 40'h8020);
        run_job(0, 40'h9000);
        run_job(3, 40'hafe0);
        run_job(4097 + 511, random_base());
      end
      "big": begin
        run_job(4097 + 511, 40'h0);
      end
      "random": begin
        for (int j = 0; j < 6; j++) begin
          join_share = 0.1 * $urandom_range(6);
          rows_per_cycle_x2 = 1 + $urandom_range(5);
          run_job(1 + $urandom_range(1500), random_base());
        end
      end
      "stall": begin
        stall_from = 2000;
        stall_cycles = 5000;
        run_job(6000, 40'h7_0fe0);
        stall_from = -1;
        stall_cycles = 0;
        error_burst = responses_sent + 3;
        run_job(300, 40'h1_2000);
        if (error_pulses != 1) begin
          fail($sformatf("%0d response errors seen, 1 expected", error_pulses));
        end
      end
      "throughput": begin
        aw_busy_share = 0;
        w_busy_share = 0;
        b_delay_max = 4;
        tile_gap_share = 0;
        jitter = 2;
        head_lag = 28;
        head_first_share = 0;
        rows_per_cycle_x2 = 4;
        misaligned_rows_of_four = 1;
        run_job(8192, 40'h10_0000);
        if (last_job_cycles > 4096 + 400) begin
          fail($sformatf("two rows a cycle not sustained with joins: %0d cycles", last_job_cycles));
        end
        misaligned_rows_of_four = 0;
        aligned_rows_of_four = 1;
        run_job(8192, 40'h20_0000);
        if (last_job_cycles > 4096 + 400) begin
          fail($sformatf("two rows a cycle not sustained: %0d cycles", last_job_cycles));
        end
      end
      "late": begin
        // more waiting y words and open joins than the thresholds admit, completed only by late rows
        job_limit = 30000;
        rows_per_cycle_x2 = 4;
        late_delay = 60;
        late_odd_rows = 1;
        run_job(4096, 40'h4_0000);
        if (pair_free_least >= 16) begin
          fail($sformatf("pending-pair buffer kept %0d entries free", pair_free_least));
        end
        restart();
        rows_per_cycle_x2 = 2;
        late_delay = 72;
        late_odd_rows = 0;
        late_joins = 1;
        run_job(2048, 40'h6_0fe0);
        if (join_free_least >= 6) begin
          fail($sformatf("join buffer kept %0d entries free", join_free_least));
        end
        // words completed by joined rows, whose heads need the pending-pair rules too
        restart();
        rows_per_cycle_x2 = 4;
        late_odd_rows = 1;
        run_job(4095, 40'h8_0020);
        if (pair_free_least >= 16) begin
          fail($sformatf("pending-pair buffer kept %0d entries free", pair_free_least));
        end
      end
      "reset": begin
        fork
          run_job(3000, 40'h3_0000);
          begin
            repeat (900) @(posedge clk);
            rst_n <= 1'b0;
          end
        join_any
        disable fork;
        for (int t = 0; t < 8; t++) begin
          queue[t].delete();
        end
        rows_waiting.delete();
        res_valid <= '0;
        address_queue.delete();
        data_queue.delete();
        strobe_queue.delete();
        last_queue.delete();
        response_due.delete();
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        bursts_accepted = 0;
        responses_sent = 0;
        run_job(700, 40'h5_0000);
      end
      "lead": begin
        // three bursts of 16, 10 and 16 beats open the job, the second ending at 4 KB
        lead_check = 1;
        aw_busy_share = 0;
        w_busy_share = 0;
        b_delay_min = 2;
        b_delay_max = 10;
        tile_gap_share = 0;
        job_limit = 20000;
        run_job(3000, 40'h3_0cc0);
        run_job(3000, 40'h5_0fe0);
        for (int j = 0; j < 4; j++) begin
          rows_per_cycle_x2 = 1 + $urandom_range(5);
          run_job(200 + $urandom_range(2000), random_base());
        end
      end
      "w_first": begin
        // the slave takes 17 W beats before any AW, then every AW at once; 16 is shown too
        lead_check = 1;
        aw_busy_share = 0;
        w_busy_share = 0;
        b_delay_min = 2;
        b_delay_max = 10;
        job_limit = 20000;
        aw_after_w_beats = 16;
        run_job(600, 40'h20_ffff_e940);
        restart();
        aw_after_w_beats = 17;
        run_job(600, 40'h20_ffff_e940);
      end
      "w_first_random": begin
        // every AW taken only after W has run one to seventeen beats past its burst, with random
        // ready on both channels
        lead_check = 1;
        job_limit = 20000;
        for (int j = 0; j < 8; j++) begin
          w_ahead_beats = (j == 0) ? 1 : 1 + $urandom_range(16);
          aw_busy_share = $urandom_range(40);
          w_busy_share = $urandom_range(40);
          rows_per_cycle_x2 = 1 + $urandom_range(5);
          join_share = 0.1 * $urandom_range(6);
          run_job(1 + $urandom_range(1500), random_base());
          restart();
        end
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
