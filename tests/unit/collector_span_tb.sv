`timescale 1ns/1ps

module collector_span_tb;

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

  task automatic copy_pins();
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
  endtask

  initial copy_pins();

  always @(negedge clk) copy_pins();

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

  // probes inside the collector
  // The y bank ports show which word is written or read in a cycle, and the message registers
  // behind the arbiter show which messages were admitted, one cycle after their grant. The
  // arbiter's grants, input buffer heads and join thresholds show the choice in the grant cycle.
  // These are the only internal names that the bench uses.
  localparam int ADMIT_DELAY = 1;

  logic             bank_clock [2];
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;
  logic [1:0]       admit_finished;
  logic [1:0][11:0] admit_finished_row;
  logic             admit_head;
  logic [11:0]      admit_head_row;
  logic             admit_tail;
  logic [11:0]      admit_tail_row;
  logic [7:0]       buffer_grant;
  logic [7:0]       buffer_valid;
  logic [7:0][1:0]  buffer_kind;
  logic [7:0][11:0] buffer_row;
  logic             head_part_open;
  logic             tail_part_open;

  assign bank_clock[0] = dut.u_ybanks.u_ybank_0.clk;
  assign bank_enable[0] = dut.u_ybanks.u_ybank_0.enable;
  assign bank_write[0] = dut.u_ybanks.u_ybank_0.write;
  assign bank_address[0] = dut.u_ybanks.u_ybank_0.address;
  assign bank_data[0] = dut.u_ybanks.u_ybank_0.write_data;
  assign bank_clock[1] = dut.u_ybanks.u_ybank_1.clk;
  assign bank_enable[1] = dut.u_ybanks.u_ybank_1.enable;
  assign bank_write[1] = dut.u_ybanks.u_ybank_1.write;
  assign bank_address[1] = dut.u_ybanks.u_ybank_1.address;
  assign bank_data[1] = dut.u_ybanks.u_ybank_1.write_data;
  assign admit_finished = dut.finished_valid;
  assign admit_finished_row = dut.finished_row;
  assign admit_head = dut.head_valid;
  assign admit_head_row = dut.head_row;
  assign admit_tail = dut.tail_valid;
  assign admit_tail_row = dut.tail_row;
  assign buffer_grant = dut.u_inputs.grant;
  assign buffer_valid = dut.u_inputs.top_valid;
  assign buffer_kind = dut.u_inputs.top_kind;
  assign buffer_row = dut.u_inputs.top_row;
  assign head_part_open = dut.u_inputs.head_open;
  assign tail_part_open = dut.u_inputs.tail_open;

  real half_period = 0.588;

  initial begin
    if ($value$plusargs("period_ns=%f", half_period)) begin
      half_period = half_period / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  string  test_name = "span";
  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) begin
      $display("BENCH FAIL %0t: %s", $time, message);
    end
  endtask

  // exact fp32 of a small integer
  function automatic logic [31:0] float_of(input int value);
    logic [31:0] magnitude;
    int          exponent;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 31;
    while (!magnitude[31]) begin
      magnitude = magnitude << 1;
      exponent--;
    end
    return {value < 0, 8'(exponent + 127), magnitude[30:8]};
  endfunction

  localparam logic [1:0] LINK = 2'd0;
  localparam logic [1:0] FINISHED = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;
  localparam logic [1:0] HEAD = 2'd3;

  // chain timing: stream credits and queues (S + O + 6 = 22 records of lag), the dealer's
  // skew of h = 4 cycles a lane, the FMA and merge adder, C = 27 parts and a six-entry
  // result queue
  int lag_limit = 22;
  int hop = 4;
  int part_latency = 6;
  int adder_latency = 3;
  int part_limit = 27;
  int result_limit = 6;

  // bounds and bars
  int span_bound = 128;
  int span_word_bound = 64;
  int late_delay = 80;
  int idle_limit = 16;
  bit finished_within_span = 1'b1;
  real rate_bar = 0.0;
  real aligned_rate_bar = 1.99;
  real misaligned_rate_bar = 1.94;
  int  window_sizes [] = '{1, 2, 3, 511, 512, 513, 519, 520, 521, 1023, 1024, 1025, 1031, 1537, 4096};

  // job
  int          row_count;
  longint      y_base;
  int          slot_count;
  logic [31:0] expected [];
  logic [31:0] head_value [];
  logic [31:0] tail_value [];
  int          first_slot [];
  int          last_slot [];
  int          slot_row [];
  bit          row_split [];

  // stimulus knobs
  string  shape = "mixed";
  int     deal_idle_share = 0;
  int     lag_tile = -1;
  int     lag_from = 0;
  int     lag_hold = 0;
  int     lag_every = 0;
  int     port_gap_share = 0;
  int     aw_busy_share = 0;
  int     w_busy_share = 0;
  int     b_delay_max = 4;
  longint stall_from = -1;
  int     stall_cycles = 0;
  longint job_limit = 60000;

  function automatic int row_length();
    case (shape)
      "aligned4": return 4;
      "misaligned4": return 4;
      "short": return 1 + $urandom_range(2);
      "long": return ($urandom_range(9) == 0) ? 40 + $urandom_range(9) : 4 + $urandom_range(8);
      default: return ($urandom_range(19) == 0) ? 16 + $urandom_range(33) : 4 + $urandom_range(8);
    endcase
  endfunction

  function automatic void build_job(input int rows);
    int slot;
    expected = new[rows];
    head_value = new[rows];
    tail_value = new[rows];
    row_split = new[rows];
    first_slot = new[rows];
    last_slot = new[rows];
    slot = 0;
    for (int r = 0; r < rows; r++) begin
      int length;
      length = (shape == "misaligned4" && r == 0) ? 2 : row_length();
      first_slot[r] = slot;
      last_slot[r] = slot + length - 1;
      slot += length;
    end
    slot_count = slot;
    slot_row = new[slot_count];
    for (int r = 0; r < rows; r++) begin
      int head_integer;
      int tail_integer;
      for (int n = first_slot[r]; n <= last_slot[r]; n++) begin
        slot_row[n] = r;
      end
      head_integer = int'($urandom_range(200000)) - 100000;
      tail_integer = int'($urandom_range(200000)) - 100000;
      head_value[r] = float_of(head_integer);
      tail_value[r] = float_of(tail_integer);
      expected[r] = $urandom();
      row_split[r] = two_runs(r);
      if (row_split[r]) begin
        expected[r] = float_of(head_integer + tail_integer);
      end
    end
  endfunction

  function automatic bit two_runs(input int r);
    int e;
    e = last_slot[r] % 8;
    return (first_slot[r] / 8 != last_slot[r] / 8) && e != 7;
  endfunction

  // the run that lane j's part of row r belongs to: whether a carry comes in, where it goes
  function automatic void role(input int r, input int j, output bit carry_in, output logic [1:0] dest);
    int s;
    int e;
    int wa;
    int wb;
    int head_first;
    s = first_slot[r] % 8;
    e = last_slot[r] % 8;
    wa = first_slot[r] / 8;
    wb = last_slot[r] / 8;
    if (!two_runs(r)) begin
      carry_in = j != ((wa == wb) ? s : 0);
      dest = (j == e) ? FINISHED : LINK;
    end else if (j <= e) begin
      carry_in = j != 0;
      dest = (j == e) ? TAIL : LINK;
    end else begin
      head_first = (wb - wa >= 2) ? e + 1 : ((s > e + 1) ? s : e + 1);
      carry_in = j != head_first;
      dest = (j == 7) ? HEAD : LINK;
    end
  endfunction

  // chain model
  typedef struct {
    int     row;
    bit     part_end;
    longint arrive;
  } record_t;

  typedef struct {
    int          row;
    longint      ready;
    bit          carry_in;
    logic [1:0]  dest;
  } part_t;

  typedef struct {
    longint      due;
    int          row;
    logic [1:0]  kind;
    logic [31:0] value;
  } message_t;

  record_t  records [8][$];
  part_t    parts [8][$];
  message_t results [8][$];
  longint   carry_arrival [8][int];
  int       next_wave;
  longint   deal_stalls;
  longint   deal_cycles;
  bit       dealing = 1'b0;

  // holds count from the job's start
  longint job_begin = 0;

  function automatic bit held(input int j);
    longint since;
    since = cycle - job_begin - lag_from;
    if (j != lag_tile || since < 0 || lag_hold == 0) begin
      return 1'b0;
    end
    if (lag_every == 0) begin
      return since < lag_hold;
    end
    return (since % lag_every) < lag_hold;
  endfunction

  always @(negedge clk) begin
    if (dealing) begin
      for (int j = 0; j < 8; j++) begin
        // final pass of the oldest part
        if (parts[j].size() > 0) begin
          part_t  part;
          bit     carried;
          part = parts[j][0];
          carried = !part.carry_in || (carry_arrival[j].exists(part.row) && carry_arrival[j][part.row] <= cycle);
          if (part.ready <= cycle && carried && (part.dest == LINK || results[j].size() < result_limit)) begin
            void'(parts[j].pop_front());
            if (part.carry_in) begin
              carry_arrival[j].delete(part.row);
            end
            if (part.dest == LINK) begin
              carry_arrival[j+1][part.row] = cycle + adder_latency + 1;
            end else begin
              message_t message;
              message.due = cycle + adder_latency;
              message.row = part.row;
              message.kind = part.dest;
              message.value = (part.dest == FINISHED) ? expected[part.row]
                            : (part.dest == HEAD) ? head_value[part.row] : tail_value[part.row];
              results[j].push_back(message);
            end
          end
        end

        // one record a cycle into the FMA
        if (records[j].size() > 0 && records[j][0].arrive <= cycle && !held(j) && parts[j].size() < part_limit) begin
          record_t record;
          record = records[j].pop_front();
          if (record.part_end) begin
            part_t part;
            part.row = record.row;
            part.ready = cycle + part_latency;
            role(record.row, j, part.carry_in, part.dest);
            parts[j].push_back(part);
          end
        end
      end

      // one wave a cycle while every tile has credit
      if (next_wave * 8 < slot_count) begin
        bit stall;
        stall = 1'b0;
        for (int j = 0; j < 8; j++) begin
          int waiting;
          waiting = 0;
          foreach (records[j][i]) begin
            if (records[j][i].arrive <= cycle) begin
              waiting++;
            end
          end
          if (waiting >= lag_limit) begin
            stall = 1'b1;
          end
        end
        deal_cycles++;
        if (stall) begin
          deal_stalls++;
        end else if ($urandom_range(99) >= deal_idle_share) begin
          for (int j = 0; j < 8; j++) begin
            int n;
            n = next_wave * 8 + j;
            if (n < slot_count) begin
              record_t record;
              record.row = slot_row[n];
              record.part_end = (n + 8 > last_slot[slot_row[n]]);
              record.arrive = cycle + 2 + hop * j;
              records[j].push_back(record);
            end
          end
          next_wave++;
        end
      end
    end
  end

  // tile result ports
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (res_valid[t] && res_ready[t]) begin
        void'(results[t].pop_front());
        res_valid[t] <= 1'b0;
      end
      if (!(res_valid[t] && !res_ready[t]) && results[t].size() > 0 && rst_n) begin
        if (results[t][0].due <= cycle && $urandom_range(99) >= port_gap_share) begin
          res_valid[t] <= 1'b1;
          res_value[32*t +: 32] <= results[t][0].value;
          res_row[12*t +: 12] <= 12'(results[t][0].row);
          res_kind[2*t +: 2] <= results[t][0].kind;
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

  burst_t       address_queue [$];
  logic [255:0] data_queue [$];
  logic [31:0]  strobe_queue [$];
  bit           last_queue [$];
  longint       response_due [$];
  int           bursts_accepted = 0;
  int           responses_sent = 0;

  function automatic bit stalled();
    return stall_from >= 0 && cycle >= stall_from && cycle < stall_from + stall_cycles;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_axi_awready <= 1'b0;
      wr_axi_wready <= 1'b0;
      wr_axi_bvalid <= 1'b0;
    end else begin
      if (wr_axi_awvalid && wr_axi_awready) begin
        burst_t burst;
        burst.address = longint'(wr_axi_awaddr);
        burst.beats = int'(wr_axi_awlen) + 1;
        if (wr_axi_awsize != 3'd5 || wr_axi_awburst != 2'd1 || wr_axi_awlen > 8'd15) begin
          fail("write burst attributes");
        end
        if ((burst.address >> 12) != ((burst.address + burst.beats * 32 - 1) >> 12)) begin
          fail($sformatf("burst at %h crosses 4 KB", burst.address));
        end
        address_queue.push_back(burst);
      end
      if (wr_axi_wvalid && wr_axi_wready) begin
        data_queue.push_back(wr_axi_wdata);
        strobe_queue.push_back(wr_axi_wstrb);
        last_queue.push_back(wr_axi_wlast);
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
        end
        bursts_accepted++;
        response_due.push_back(cycle + $urandom_range(b_delay_max));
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
          wr_axi_bresp <= 2'd0;
        end
      end
      wr_axi_awready <= !stalled() && ($urandom_range(99) >= aw_busy_share);
      wr_axi_wready <= !stalled() && ($urandom_range(99) >= w_busy_share);
    end
  end

  // y word ledger, by word of the job (row / 2)
  int     word_count;
  longint written_at [];
  longint read_at [];
  bit     admitted [];
  bit     joined [];
  int     oldest_word;
  int     drain_word;
  int     youngest_admitted;
  int     span_most;
  int     span_words_most;
  int     accepted_span_most;

  // accepted messages in port order, with the cycle each reached the head of its input buffer
  typedef struct {
    int         row;
    logic [1:0] kind;
  } entry_t;

  entry_t inputs [8][$];
  longint head_since [8];
  longint idle_since [8];
  int     oldest_wait_most;
  int     completing_wait_most;
  longint pair_cycles;
  longint join_pair_cycles;
  longint admitted_rows;
  longint now;
  longint early_admissions = 0;
  longint joins_in_one_cycle = 0;
  longint words_in_one_cycle = 0;
  int     span_run_most = 0;

  function automatic int unwrap(input logic [11:0] tag, input int near);
    int row;
    row = (near & ~4095) | int'(tag);
    if (row < near - 2048) begin
      row += 4096;
    end else if (row >= near + 2048) begin
      row -= 4096;
    end
    return row;
  endfunction

  // first drain read after which row r may be admitted, or -1 for none
  function automatic int freeing_word(input int r);
    int window;
    int word;
    window = r / 512;
    word = (r % 512) / 2;
    if (window < 2) begin
      return -1;
    end
    return 256 * (window - 2) + ((word + 236 < 255) ? word + 236 : 255);
  endfunction

  function automatic bit window_admits(input int r);
    int freeing;
    freeing = freeing_word(r);
    return freeing < 0 || (read_at[freeing] >= 0 && now - read_at[freeing] >= 1 + ADMIT_DELAY);
  endfunction

  // a HEAD or TAIL whose other part is in, or a row whose partner row is whole
  function automatic bit completes(input int r, input logic [1:0] kind);
    int partner;
    partner = r ^ 1;
    if (kind != FINISHED) begin
      return admitted[r];
    end
    return partner >= row_count || (admitted[partner] && (!row_split[partner] || joined[partner]));
  endfunction

  // join parts waiting for their other part, as the admissions show them
  // A waiting part holds its entry until its join issues, a few cycles after the completing
  // part is admitted, so these counts never exceed the collector's own occupancy.
  int     tail_entries = dut.JOIN_TAILS;
  int     head_entries = 8;
  int     kept_entries = 2;
  int     open_tails;
  int     open_heads;
  int     open_tails_most;
  int     open_heads_most;
  longint admitted_cycle [int];
  longint pushed_cycle [int];
  int     open_after [int];

  task automatic join_ledger(input logic head, input logic [11:0] head_tag, input logic tail, input logic [11:0] tail_tag);
    int  head_row;
    int  tail_row;
    bit  pair;
    head_row = unwrap(head_tag, 2 * oldest_word);
    tail_row = unwrap(tail_tag, 2 * oldest_word);
    if ((head && (head_row < 0 || head_row >= row_count)) || (tail && (tail_row < 0 || tail_row >= row_count))) begin
      return;
    end
    pair = head && tail && head_row == tail_row;

    // a tail shown with its head takes an entry, and the head joins it
    if (tail) begin
      if (admitted[tail_row] && !pair) begin
        open_heads--;
      end else begin
        open_tails++;
        if (open_tails > tail_entries) begin
          fail($sformatf("TAIL of row %0d admitted with %0d tails waiting, over the %0d entries of the tail part", tail_row, open_tails, tail_entries));
        end else if (tail_row / 2 != oldest_word && open_tails > tail_entries - kept_entries) begin
          fail($sformatf("TAIL of row %0d, neither completing nor of the oldest word %0d, took one of the %0d kept entries (%0d tails waiting)",
            tail_row, oldest_word, kept_entries, open_tails));
        end
      end
    end
    if (head) begin
      if (admitted[head_row] || pair) begin
        open_tails--;
      end else begin
        open_heads++;
        if (open_heads > head_entries) begin
          fail($sformatf("HEAD of row %0d admitted with %0d heads waiting, over the %0d entries of the head part", head_row, open_heads, head_entries));
        end else if (head_row / 2 != oldest_word && open_heads > head_entries - kept_entries) begin
          fail($sformatf("HEAD of row %0d, neither completing nor of the oldest word %0d, took one of the %0d kept entries (%0d heads waiting)",
            head_row, oldest_word, kept_entries, open_heads));
        end
      end
    end
    if (open_tails > open_tails_most) begin
      open_tails_most = open_tails;
    end
    if (open_heads > open_heads_most) begin
      open_heads_most = open_heads;
    end
  endtask

  // the message of tile t's input buffer head is admitted
  task automatic admit(input logic [11:0] tag, input logic [1:0] kind);
    int row;
    int found;
    row = unwrap(tag, 2 * oldest_word);
    found = -1;
    for (int t = 0; t < 8 && found < 0; t++) begin
      if (inputs[t].size() > 0 && inputs[t][0].row == row && inputs[t][0].kind == kind) begin
        found = t;
      end
    end
    if (found < 0) begin
      fail($sformatf("admitted row %0d kind %0d, which is at the head of no input buffer", row, kind));
      return;
    end
    void'(inputs[found].pop_front());
    head_since[found] = now + 1;
    idle_since[found] = now + 1;
    if (row < 0 || row >= row_count) begin
      fail($sformatf("admitted row %0d outside the job", row));
      return;
    end
    if (written_at[row / 2] >= 0) begin
      fail($sformatf("admitted row %0d after its word was written", row));
    end
    if (!window_admits(row)) begin
      fail($sformatf("row %0d admitted before the drain freed its word (drain read of word %0d at %0d, admitted at %0d)",
        row, freeing_word(row), read_at[freeing_word(row)], now - ADMIT_DELAY));
    end
    if (freeing_word(row) >= 0 && read_at[256 * (row / 512 - 2) + 255] < 0) begin
      early_admissions++;
    end
    if (kind == FINISHED || admitted[row]) begin
      admitted_rows++;
      joined[row] = 1'b1;
    end
    admitted[row] = 1'b1;
    admitted_cycle[4 * row + kind] = now;
    open_after[4 * row + kind] = (kind == HEAD) ? open_heads : open_tails;
    if (row > youngest_admitted) begin
      youngest_admitted = row;
    end
  endtask

  // bank words, found as the oldest word of that bank address that the event may touch
  task automatic bank_event(input int bank, input int address, input bit write, input logic [63:0] data);
    int word;
    word = -1;
    for (int window = bank; 256 * window + address < word_count && word < 0; window += 2) begin
      int candidate;
      candidate = 256 * window + address;
      if (write ? written_at[candidate] < 0 : (written_at[candidate] >= 0 && read_at[candidate] < 0)) begin
        word = candidate;
      end
    end
    if (word < 0) begin
      fail($sformatf("bank %0d %s at word %0d, which holds no word of the job to %s", bank, write ? "write" : "read",
        address, write ? "write" : "drain"));
      return;
    end
    if (write) begin
      logic [63:0] want;
      want = {(2 * word + 1 < row_count) ? expected[2 * word + 1] : 32'h0, expected[2 * word]};
      if (word >= 512 && read_at[word - 512] < 0) begin
        fail($sformatf("word %0d written into bank %0d before word %0d was drained from it", word, bank, word - 512));
      end
      if (data !== want) begin
        fail($sformatf("word %0d (rows %0d and %0d) written as %h, expected %h", word, 2 * word, 2 * word + 1, data, want));
      end
      if (!joined[2 * word] || (2 * word + 1 < row_count && !joined[2 * word + 1])) begin
        fail($sformatf("word %0d written before both its rows were admitted whole", word));
      end
      written_at[word] = now;
    end else begin
      // the drain reads in word order, but for the first four words of a window, which may be
      // read while the previous window's last beat is read, unless they are the job's last window
      if (word > 0 && read_at[word - 1] < 0) begin
        if (word % 256 != 0) begin
          fail($sformatf("word %0d drained ahead of word %0d", word, word - 1));
        end else if (read_at[word - 5] < 0) begin
          fail($sformatf("word %0d read early before the drain reached the last beat of its window", word));
        end else if (word_count - word <= 4) begin
          fail($sformatf("word %0d read early from the job's last window, which holds %0d words", word, word_count - word));
        end
      end
      read_at[word] = now;
    end
  endtask

  // bank accesses at each bank's own clock, handled after the admissions of the same edge
  typedef struct {
    int          bank;
    int          address;
    bit          write;
    logic [63:0] data;
  } access_t;

  access_t accesses [$];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always @(posedge bank_clock[b]) begin
      if (rst_n_pin && dealing && bank_enable[b]) begin
        access_t access;
        access.bank = b;
        access.address = int'(bank_address[b]);
        access.write = bank_write[b];
        access.data = bank_data[b];
        accesses.push_back(access);
      end
    end
  end

  // admissions, bank accesses, the span of open rows and the oldest-word rule
  always @(posedge clk) begin
    logic [1:0]       finished;
    logic [1:0][11:0] finished_row;
    logic             head;
    logic [11:0]      head_row;
    logic             tail;
    logic [11:0]      tail_row;
    logic [7:0]       pushed;
    logic [95:0]      pushed_row;
    logic [15:0]      pushed_kind;
    finished = admit_finished;
    finished_row = admit_finished_row;
    head = admit_head;
    head_row = admit_head_row;
    tail = admit_tail;
    tail_row = admit_tail_row;
    pushed = res_valid_pin & res_ready;
    pushed_row = res_row_pin;
    pushed_kind = res_kind_pin;
    now = cycle;
    #0.001;
    if (rst_n && dealing) begin
      int span;
      int span_words;
      int accepted_span;
      int open;
      int origin;
      join_ledger(head, head_row, tail, tail_row);
      if (finished[0]) begin
        admit(finished_row[0], FINISHED);
      end
      if (finished[1]) begin
        admit(finished_row[1], FINISHED);
      end
      if (head) begin
        admit(head_row, HEAD);
      end
      if (tail) begin
        admit(tail_row, TAIL);
      end
      while (accesses.size() > 0) begin
        access_t access;
        access = accesses.pop_front();
        bank_event(access.bank, access.address, access.write, access.data);
      end
      if (finished[0] && finished[1]) begin
        pair_cycles++;
      end
      if (head && tail) begin
        join_pair_cycles++;
        if (head_row == tail_row) begin
          joins_in_one_cycle++;
        end
      end
      if (finished[0] && finished[1] && finished_row[0][11:1] == finished_row[1][11:1]) begin
        words_in_one_cycle++;
      end
      for (int t = 0; t < 8; t++) begin
        if (pushed[t]) begin
          entry_t entry;
          entry.kind = pushed_kind[2*t +: 2];
          entry.row = unwrap(pushed_row[12*t +: 12], 2 * oldest_word);
          if (inputs[t].size() == 0) begin
            head_since[t] = now + 1;
            idle_since[t] = now + 1;
          end
          inputs[t].push_back(entry);
          if (!pushed_cycle.exists(4 * entry.row + entry.kind)) begin
            pushed_cycle[4 * entry.row + entry.kind] = now;
          end
        end
      end

      while (oldest_word < word_count && written_at[oldest_word] >= 0) begin
        oldest_word++;
      end
      while (drain_word < word_count && read_at[drain_word] >= 0) begin
        drain_word++;
      end

      // span from the oldest unwritten word to the youngest open row
      // The oldest word is taken no further than the last word of the window after the one
      // being drained, where the collector's own pointer stops even if that word is written.
      origin = (oldest_word < 256 * (drain_word / 256 + 2)) ? oldest_word : 256 * (drain_word / 256 + 2) - 1;
      open = youngest_admitted;
      while (open >= 2 * origin && !(admitted[open] && written_at[open / 2] < 0)) begin
        open--;
      end
      span = (open >= 2 * origin) ? open - 2 * origin + 1 : 0;
      if (span > span_most) begin
        span_most = span;
      end
      if (span > span_bound) begin
        fail($sformatf("rows %0d to %0d open, a span of %0d rows over the bound of %0d", 2 * origin, open, span, span_bound));
      end
      span_words = (open >= 2 * origin) ? open / 2 - origin + 1 : 0;
      if (span_words > span_words_most) begin
        span_words_most = span_words;
      end
      if (span_words > span_word_bound) begin
        fail($sformatf("words %0d to %0d open, a span of %0d words over the bound of %0d", origin, open / 2, span_words, span_word_bound));
      end
      accepted_span = 0;
      for (int t = 0; t < 8; t++) begin
        foreach (inputs[t][i]) begin
          if (inputs[t][i].row - 2 * origin + 1 > accepted_span) begin
            accepted_span = inputs[t][i].row - 2 * origin + 1;
          end
        end
      end
      if (accepted_span > accepted_span_most) begin
        accepted_span_most = accepted_span;
      end

      // a head of the oldest word, one that completes a join or a word, or a FINISHED row
      // within the span waits only while other messages of its kind take the grant slots
      for (int t = 0; t < 8; t++) begin
        if (inputs[t].size() > 0 && now >= head_since[t]) begin
          entry_t entry;
          bit     oldest;
          bit     completing;
          bit     slot_used;
          entry = inputs[t][0];
          oldest = window_admits(entry.row) && entry.row / 2 == oldest_word && oldest_word == origin;
          completing = window_admits(entry.row) && (completes(entry.row, entry.kind)
                    || (finished_within_span && entry.kind == FINISHED && entry.row - 2 * origin < span_bound));
          slot_used = (entry.kind == FINISHED) ? (finished != 2'b00) : (entry.kind == HEAD) ? head : tail;
          if (!oldest && !completing) begin
            head_since[t] = now + 1;
            idle_since[t] = now + 1;
          end else begin
            if (slot_used) begin
              idle_since[t] = now + 1;
            end
            if (oldest && now - head_since[t] > oldest_wait_most) begin
              oldest_wait_most = int'(now - head_since[t]);
            end
            if (!oldest && now - head_since[t] > completing_wait_most) begin
              completing_wait_most = int'(now - head_since[t]);
            end
            if (now - idle_since[t] == idle_limit) begin
              fail($sformatf("tile %0d: row %0d kind %0d, %s, waited %0d cycles at the head of its input buffer with no message of its kind admitted",
                t, entry.row, entry.kind, oldest ? "of the oldest unwritten word" : "which completes its word or join or is a row within the span", idle_limit));
            end
          end
        end
      end
    end
  end

  // grant order
  // A FINISHED row older than a granted one is eligible as well, since its window and span are
  // no later and both share the row lanes. A HEAD or TAIL on a higher tile is held to the rule
  // only when it is older and its join part is open, because a younger one can lie outside the
  // window or span and a closed part takes only completing messages and those of the oldest word.
  longint finished_competing = 0;
  longint heads_competing = 0;
  longint tails_competing = 0;

  task automatic check_order(input logic [7:0] granted, input logic [7:0] shown, input logic [7:0][1:0] kind,
                             input logic [7:0][11:0] tag, input bit head_open, input bit tail_open);
    int row [8];
    bit competing [4];
    for (int t = 0; t < 8; t++) begin
      row[t] = unwrap(tag[t], 2 * oldest_word);
    end
    competing = '{default: 1'b0};
    for (int g = 0; g < 8; g++) begin
      for (int w = 0; w < 8; w++) begin
        if (granted[g] && shown[w] && !granted[w] && kind[w] == kind[g] && kind[g] != LINK) begin
          competing[kind[g]] = 1'b1;
          if (kind[g] == FINISHED && row[w] < row[g]) begin
            fail($sformatf("cycle %0d: FINISHED row %0d granted from tile %0d while the older FINISHED row %0d waited at the head of tile %0d",
              cycle - job_begin, row[g], g, row[w], w));
          end
          if (kind[g] != FINISHED && w > g && row[w] < row[g] && ((kind[g] == HEAD) ? head_open : tail_open)) begin
            fail($sformatf("cycle %0d: %s of row %0d granted from tile %0d while the older %s of row %0d waited at the head of tile %0d",
              cycle - job_begin, kind_name(kind[g]), row[g], g, kind_name(kind[g]), row[w], w));
          end
        end
      end
    end
    finished_competing += competing[FINISHED];
    heads_competing += competing[HEAD];
    tails_competing += competing[TAIL];
  endtask

  always @(posedge clk) begin
    if (rst_n && dealing) begin
      check_order(buffer_grant, buffer_valid, buffer_kind, buffer_row, head_part_open, tail_part_open);
    end
  end

  // jobs
  localparam logic [7:0] FILL = 8'ha5;

  int     done_pulses = 0;
  longint job_cycles;
  longint rate_from;
  longint rate_to;
  longint rate_rows_from;
  longint rate_rows_to;

  always @(posedge clk) begin
    if (rst_n && collector_done) begin
      done_pulses++;
      if (responses_sent != bursts_accepted || address_queue.size() != 0 || data_queue.size() != 0) begin
        fail("done before every burst was answered");
      end
    end
  end

  // steady-state rate over the middle of the job, between the admissions of two row counts
  always @(posedge clk) begin
    if (dealing) begin
      if (rate_from < 0 && admitted_rows >= rate_rows_from) begin
        rate_from = cycle;
      end
      if (rate_to < 0 && admitted_rows >= rate_rows_to) begin
        rate_to = cycle;
      end
    end
  end

  longint start;
  int     first_done;

  task automatic start_job(input int rows, input longint base);
    row_count = rows;
    y_base = base;
    word_count = (rows + 1) / 2;
    written_at = new[word_count];
    read_at = new[word_count];
    admitted = new[rows + 1];
    joined = new[rows + 1];
    foreach (written_at[i]) begin
      written_at[i] = -1;
      read_at[i] = -1;
    end
    oldest_word = 0;
    drain_word = 0;
    youngest_admitted = -1;
    span_most = 0;
    span_words_most = 0;
    accepted_span_most = 0;
    oldest_wait_most = 0;
    completing_wait_most = 0;
    open_tails = 0;
    open_heads = 0;
    open_tails_most = 0;
    open_heads_most = 0;
    admitted_cycle.delete();
    pushed_cycle.delete();
    open_after.delete();
    pair_cycles = 0;
    join_pair_cycles = 0;
    admitted_rows = 0;
    rate_rows_from = rows / 8;
    rate_rows_to = rows - rows / 8;
    rate_from = -1;
    rate_to = -1;
    next_wave = 0;
    accesses.delete();
    deal_stalls = 0;
    deal_cycles = 0;
    for (int t = 0; t < 8; t++) begin
      inputs[t].delete();
      records[t].delete();
      parts[t].delete();
      results[t].delete();
      carry_arrival[t].delete();
    end
    for (longint a = base; a < base + 4 * rows + 64; a++) begin
      memory[a] = FILL ^ 8'(a);
    end
    first_done = done_pulses;
    @(posedge clk);
    job_start <= 1'b1;
    job_y_base <= 40'(base);
    job_row_count <= 24'(rows);
    @(posedge clk);
    job_start <= 1'b0;
    start = cycle;
    job_begin = cycle;
    dealing = 1'b1;
  endtask

  task automatic finish_job(input int rows, input longint base, input string name);
    while (done_pulses == first_done && cycle < start + job_limit + stall_cycles) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    dealing = 1'b0;
    job_cycles = cycle - start;
    if (done_pulses == first_done) begin
      errors++;
      $display("BENCH FAIL %0t: job of %0d rows never ended: %0d waves dealt, oldest unwritten word %0d, rows admitted %b%b",
        $time, rows, next_wave, oldest_word, admitted[2 * oldest_word + 1], admitted[2 * oldest_word]);
      for (int t = 0; t < 8; t++) begin
        if (inputs[t].size() > 0) begin
          $display("tile %0d: %0d in the input buffer, head row %0d kind %0d", t, inputs[t].size(), inputs[t][0].row, inputs[t][0].kind);
        end
      end
      return;
    end
    if (done_pulses != first_done + 1) begin
      fail("done pulsed more than once");
    end
    for (int t = 0; t < 8; t++) begin
      if (results[t].size() != 0 || parts[t].size() != 0 || records[t].size() != 0 || inputs[t].size() != 0) begin
        fail($sformatf("tile %0d still holds results", t));
      end
    end
    for (int w = 0; w < word_count; w++) begin
      if (written_at[w] < 0 || read_at[w] < 0) begin
        fail($sformatf("word %0d %s", w, (written_at[w] < 0) ? "never written into its bank" : "never drained"));
        break;
      end
    end
    for (int r = 0; r < rows; r++) begin
      logic [31:0] seen;
      for (int i = 0; i < 4; i++) begin
        seen[8*i +: 8] = memory[base + 4 * r + i];
      end
      if (seen !== expected[r]) begin
        fail($sformatf("row %0d in memory: %h, expected %h", r, seen, expected[r]));
        break;
      end
    end
    for (longint a = base + 4 * rows; a < base + 4 * rows + 64; a++) begin
      if (memory[a] !== (FILL ^ 8'(a))) begin
        fail($sformatf("byte %h past the last row was written", a));
        break;
      end
    end
    if (span_most > span_run_most) begin
      span_run_most = span_most;
    end
    $display("%0t: job of %0d %s rows at %h: %0d cycles, %0d of %0d dealer cycles stalled, span %0d rows and %0d words (accepted %0d), longest waits %0d for the oldest word and %0d for a completing message, at most %0d tails and %0d heads waiting",
      $time, rows, name, base, job_cycles, deal_stalls, deal_cycles, span_most, span_words_most, accepted_span_most, oldest_wait_most,
      completing_wait_most, open_tails_most, open_heads_most);
  endtask

  task automatic run_job(input int rows, input longint base);
    build_job(rows);
    start_job(rows, base);
    finish_job(rows, base, shape);
  endtask

  // directed jobs, their messages put on the result ports as listed
  function automatic void directed_job(input int rows);
    expected = new[rows];
    head_value = new[rows];
    tail_value = new[rows];
    row_split = new[rows];
    slot_count = 0;
    for (int r = 0; r < rows; r++) begin
      expected[r] = $urandom();
    end
  endfunction

  function automatic void split_row(input int r);
    int head_integer;
    int tail_integer;
    head_integer = int'($urandom_range(200000)) - 100000;
    tail_integer = int'($urandom_range(200000)) - 100000;
    head_value[r] = float_of(head_integer);
    tail_value[r] = float_of(tail_integer);
    expected[r] = float_of(head_integer + tail_integer);
    row_split[r] = 1'b1;
  endfunction

  // shown on the tile's port no earlier than delay cycles into the job, behind the tile's earlier messages
  task automatic send(input int tile, input int delay, input int r, input logic [1:0] kind);
    message_t message;
    message.due = job_begin + delay;
    message.row = r;
    message.kind = kind;
    message.value = (kind == FINISHED) ? expected[r] : (kind == HEAD) ? head_value[r] : tail_value[r];
    results[tile].push_back(message);
  endtask

  function automatic string kind_name(input logic [1:0] kind);
    return (kind == FINISHED) ? "FINISHED" : (kind == HEAD) ? "HEAD" : "TAIL";
  endfunction

  function automatic longint admitted_at(input int r, input logic [1:0] kind);
    return admitted_cycle.exists(4 * r + kind) ? admitted_cycle[4 * r + kind] : -1;
  endfunction

  // the message reached its input buffer while word w was open, and was admitted only after w was written
  task automatic check_refused(input int r, input logic [1:0] kind, input int w);
    longint shown;
    longint taken;
    shown = pushed_cycle.exists(4 * r + kind) ? pushed_cycle[4 * r + kind] : -1;
    taken = admitted_at(r, kind);
    if (shown < 0 || taken < 0 || written_at[w] < 0) begin
      fail($sformatf("%s of row %0d: shown at %0d, admitted at %0d, word %0d written at %0d", kind_name(kind), r, shown, taken, w, written_at[w]));
    end else if (shown >= written_at[w]) begin
      fail($sformatf("%s of row %0d reached the collector at %0d, after word %0d was written at %0d, so its refusal went untried",
        kind_name(kind), r, shown, w, written_at[w]));
    end else if (taken <= written_at[w]) begin
      fail($sformatf("%s of row %0d admitted at %0d, before word %0d was written at %0d", kind_name(kind), r, taken, w, written_at[w]));
    end else begin
      $display("%s of row %0d: shown at %0d, refused until word %0d was written at %0d, admitted at %0d", kind_name(kind), r,
        shown - job_begin, w, written_at[w] - job_begin, taken - job_begin);
    end
  endtask

  // every row FINISHED, the rows of word O+64 shown at once and row 2O+1 held
  task automatic edge_job(input int oldest, input longint base);
    int rows;
    int far;
    int tile;
    rows = 2 * (oldest + 65);
    far = 2 * (oldest + 64);
    directed_job(rows);
    start_job(rows, base);
    tile = 0;
    for (int r = 0; r < far; r++) begin
      if (r != 2 * oldest + 1) begin
        send(tile % 6, 0, r, FINISHED);
        tile++;
      end
    end
    send(6, 300, 2 * oldest + 1, FINISHED);
    send(7, 0, far, FINISHED);
    send(7, 0, far + 1, FINISHED);
    finish_job(rows, base, $sformatf("edge-of-span (word %0d held)", oldest));
    for (int r = far - 2; r < far; r++) begin
      if (admitted_at(r, FINISHED) < 0 || (written_at[oldest] >= 0 && admitted_at(r, FINISHED) >= written_at[oldest])) begin
        fail($sformatf("row %0d of word %0d, the last within the span, admitted at %0d and not before word %0d was written at %0d",
          r, r / 2, admitted_at(r, FINISHED), oldest, written_at[oldest]));
      end
    end
    check_refused(far, FINISHED, oldest);
    check_refused(far + 1, FINISHED, oldest);
  endtask

  // both rows of word O two-run, the tail part held full by younger tails, row 2O+1's tail
  // next and then row 2O's head and tail in one cycle
  task automatic kept_job(input int oldest, input longint base);
    int rows;
    int first;
    rows = 2 * oldest + 72;
    first = 2 * oldest;
    directed_job(rows);
    for (int r = first; r < rows; r++) begin
      split_row(r);
    end
    start_job(rows, base);
    for (int r = 0; r < first; r++) begin
      send(r % 5, 0, r, FINISHED);
    end
    for (int r = first + 2; r < rows; r++) begin
      send((r - first - 2) % 5, 0, r, TAIL);
    end
    send(5, 150, first + 1, TAIL);
    send(6, 300, first, TAIL);
    for (int r = first; r < rows; r++) begin
      send(7, 300, r, HEAD);
    end
    finish_job(rows, base, $sformatf("kept-entry (word %0d)", oldest));
    if (!open_after.exists(4 * (first + 1) + TAIL) || open_after[4 * (first + 1) + TAIL] < tail_entries - kept_entries + 1) begin
      fail($sformatf("TAIL of row %0d admitted with %0d tails waiting, so younger tails did not hold the tail part full", first + 1,
        open_after.exists(4 * (first + 1) + TAIL) ? open_after[4 * (first + 1) + TAIL] : -1));
    end
    if (admitted_at(first, HEAD) < 0 || admitted_at(first, HEAD) != admitted_at(first, TAIL)
        || admitted_at(first + 1, TAIL) >= admitted_at(first, TAIL)) begin
      fail($sformatf("row %0d's HEAD and TAIL admitted at %0d and %0d, row %0d's TAIL at %0d, not the order under test", first,
        admitted_at(first, HEAD), admitted_at(first, TAIL), first + 1, admitted_at(first + 1, TAIL)));
    end
  endtask

  // rows 2O+128 and 2O+129 share tags with the open rows of word O
  task automatic tags_job(input int oldest, input longint base);
    int rows;
    int first;
    int far;
    rows = 2 * oldest + 130;
    first = 2 * oldest;
    far = first + 128;
    directed_job(rows);
    split_row(first);
    split_row(first + 1);
    split_row(far);
    split_row(far + 1);
    start_job(rows, base);
    send(0, 0, first, TAIL);
    send(0, 0, far, TAIL);
    send(1, 300, first + 1, TAIL);
    for (int r = 0; r < far; r++) begin
      if (r < first || r > first + 1) begin
        send(2 + r % 4, 0, r, FINISHED);
      end
    end
    send(5, 0, far + 1, TAIL);
    send(6, 0, first + 1, HEAD);
    send(6, 0, far, HEAD);
    send(6, 0, far + 1, HEAD);
    send(7, 300, first, HEAD);
    finish_job(rows, base, $sformatf("same-tag (word %0d held)", oldest));
    check_refused(far, HEAD, oldest);
    check_refused(far, TAIL, oldest);
    check_refused(far + 1, HEAD, oldest);
    check_refused(far + 1, TAIL, oldest);
  endtask

  // one part of each row floods its part of the join buffer while the other parts are held
  task automatic full_job(input logic [1:0] first, input longint base);
    logic [1:0] other;
    int         entries;
    int         tile;
    other = (first == TAIL) ? HEAD : TAIL;
    entries = (first == TAIL) ? tail_entries : head_entries;
    directed_job(64);
    for (int r = 0; r < 64; r++) begin
      split_row(r);
    end
    start_job(64, base);
    tile = 0;
    for (int r = 2; r < 64; r++) begin
      if (r != 40) begin
        send(tile % 5, 0, r, first);
        tile++;
      end
    end
    send(5, 200, 0, first);
    send(5, 200, 1, first);
    send(6, 0, 40, other);
    send(6, 200, 40, first);
    for (int r = 0; r < 64; r++) begin
      if (r != 40) begin
        send(7, 400, r, other);
      end
    end
    finish_job(64, base, $sformatf("%s-part flood", kind_name(first)));
    if (!open_after.exists(4 * 0 + first) || open_after[4 * 0 + first] < entries - kept_entries + 1) begin
      fail($sformatf("%s of row 0 admitted with %0d of the %0d entries waiting, so the part was never filled to its kept entries",
        kind_name(first), open_after.exists(4 * 0 + first) ? open_after[4 * 0 + first] : -1, entries));
    end
    for (int i = 0; i < 3; i++) begin
      int r;
      r = (i == 2) ? 40 : i;
      if (admitted_at(r, first) < 0 || admitted_at(r, first) >= job_begin + 400) begin
        fail($sformatf("%s of row %0d, %s, not admitted while its part was full", kind_name(first), r,
          (r == 40) ? "which completes its join" : "of the oldest word"));
      end
    end
  endtask

  // Row 2O is two-run and both join parts are closed by younger rows whose other parts queue
  // behind row 2O's own: heads behind its HEAD on tile 7, tails behind its TAIL on tile 4. Only
  // the rule for the rows of O admits row 2O's parts. Tile 6 shows HEADs, which no tile but
  // tile 7 sends in the cluster.
  task automatic exempt_job(input int oldest, input longint base);
    int rows;
    int first;
    int heads;
    int tails;
    heads = head_entries - kept_entries;
    tails = tail_entries - kept_entries;
    first = 2 * oldest;
    rows = first + 2 + heads + tails;
    directed_job(rows);
    for (int r = first + 2; r < rows; r++) begin
      split_row(r);
    end
    split_row(first);
    start_job(rows, base);
    for (int r = 0; r < first; r++) begin
      send(5, 0, r, FINISHED);
    end
    send(5, 0, first + 1, FINISHED);
    for (int r = first + 2; r < first + 2 + heads; r++) begin
      send(6, 0, r, HEAD);
    end
    for (int r = first + 2 + heads; r < rows; r++) begin
      send(r % 4, 0, r, TAIL);
    end
    send(4, 200, first, TAIL);
    send(7, 200, first, HEAD);
    for (int r = first + 2; r < first + 2 + heads; r++) begin
      send(4, 200, r, TAIL);
    end
    for (int r = first + 2 + heads; r < rows; r++) begin
      send(7, 200, r, HEAD);
    end
    finish_job(rows, base, $sformatf("both parts closed (word %0d)", oldest));
    if (open_heads_most < heads || open_tails_most < tails) begin
      fail($sformatf("at most %0d heads and %0d tails waited, so a part was open when row %0d's parts came", open_heads_most,
        open_tails_most, first));
    end
    if (admitted_at(first, TAIL) < 0 || admitted_at(first, TAIL) != admitted_at(first, HEAD)) begin
      fail($sformatf("row %0d's TAIL and HEAD admitted at %0d and %0d, not together", first, admitted_at(first, TAIL),
        admitted_at(first, HEAD)));
    end
  endtask

  // rows two a cycle (or one, with joins), the late parts shown delay cycles behind the rest:
  // the odd rows, or the heads of the odd or of every row
  task automatic late_job(input int rows, input int per_cycle, input int delay, input bit odd_only, input bit joins,
                          input longint base);
    directed_job(rows);
    for (int r = 0; r < rows; r++) begin
      if (joins && (!odd_only || r % 2 == 1)) begin
        split_row(r);
      end
    end
    start_job(rows, base);
    for (int r = 0; r < rows; r++) begin
      int shown;
      shown = r / per_cycle;
      if (odd_only && r % 2 == 0) begin
        send(0, shown, r, FINISHED);
      end else if (joins) begin
        send(3, shown, r, TAIL);
        send(7, shown + delay, r, HEAD);
      end else begin
        send(7, shown + delay, r, FINISHED);
      end
    end
    finish_job(rows, base, $sformatf("late (%0d cycles)", delay));
  endtask

  task automatic reset_dut();
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic measure_rate(input string name);
    real rate;
    if (rate_from < 0 || rate_to <= rate_from) begin
      fail({"no steady stretch in ", name});
      return;
    end
    rate = real'(rate_rows_to - rate_rows_from) / real'(rate_to - rate_from);
    $display("FIGURE rows_per_cycle_%s %0.3f (rows %0d to %0d admitted in %0d cycles; %0d cycles with two FINISHED, %0d with a HEAD and a TAIL)",
      name, rate, rate_rows_from, rate_rows_to, rate_to - rate_from, pair_cycles, join_pair_cycles);
    if (rate < rate_bar) begin
      fail($sformatf("%s: %0.3f rows a cycle, below the bar of %0.3f", name, rate, rate_bar));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("span_bound=%d", span_bound));
    void'($value$plusargs("span_words=%d", span_word_bound));
    void'($value$plusargs("late_delay=%d", late_delay));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    reset_dut();
    case (test_name)
      "span": begin
        shape = "mixed";
        run_job(6000, 40'h10_0000);
        shape = "misaligned4";
        for (int j = 0; j < 8; j += 7) begin
          lag_tile = j;
          lag_from = 1000;
          lag_hold = 60;
          lag_every = 400;
          run_job(8192, 40'h20_0000 + 40'(j) * 40'h1_0000);
        end
        shape = "long";
        lag_tile = 5;
        lag_hold = 40;
        lag_every = 500;
        run_job(6000, 40'h30_0fe0);
      end
      "windows": begin
        shape = "misaligned4";
        foreach (window_sizes[i]) begin
          run_job(window_sizes[i], 40'h40_0000 + 40'(i) * 40'h1_0000 + ((i % 2) ? 40'h20 : 40'h0));
        end
        lag_tile = 1;
        lag_from = 470;
        lag_hold = 60;
        run_job(1025, 40'h4f_0000);
        lag_tile = -1;
        shape = "aligned4";
        run_job(1025, 40'h50_0fe0);
        run_job(1, 40'h50_8000);
        shape = "mixed";
        w_busy_share = 60;
        run_job(2049, 40'h51_0000);
        if (early_admissions == 0) begin
          fail("no row was admitted two windows ahead of the drain");
        end
      end
      "wrap": begin
        shape = "misaligned4";
        run_job(4097 + 512, 40'hb0_0000);
        shape = "aligned4";
        run_job(8193, 40'hb1_0fe0);
      end
      "short": begin
        shape = "short";
        run_job(4001, 40'hc0_0000);
        lag_tile = 2;
        lag_from = 0;
        lag_hold = 50;
        lag_every = 300;
        run_job(3001, 40'hc1_0000);
        w_busy_share = 60;
        run_job(2049, 40'hc2_0fe0);
        if (finished_competing == 0) begin
          fail("no FINISHED row was granted while another waited, so the grant order went unchecked");
        end
      end
      "oldest": begin
        shape = "aligned4";
        lag_limit = 400;
        lag_tile = 3;
        lag_from = 500;
        lag_hold = 200;
        lag_every = 1200;
        run_job(6000, 40'h60_0000);
        lag_tile = 0;
        shape = "misaligned4";
        run_job(6000, 40'h61_0000);
        lag_tile = 7;
        run_job(6000, 40'h62_0000);
        shape = "mixed";
        lag_limit = 2000;
        lag_tile = 5;
        lag_hold = 1200;
        lag_every = 0;
        run_job(6000, 40'h63_0000);
        lag_tile = 7;
        lag_hold = 600;
        run_job(6000, 40'h64_0000);
        // tile 3 held for its skew to tile 7, so both rows of each word finish in one cycle
        shape = "aligned4";
        lag_tile = 3;
        lag_from = 100;
        lag_hold = (7 - 3) * hop;
        run_job(1024, 40'h65_0000);
        if (joins_in_one_cycle == 0 || words_in_one_cycle == 0) begin
          fail("no join or y word was completed by two messages admitted together");
        end
      end
      "pairs": begin
        shape = "aligned4";
        rate_bar = aligned_rate_bar;
        run_job(8192, 40'h70_0000);
        measure_rate("aligned4");
        shape = "misaligned4";
        rate_bar = misaligned_rate_bar;
        run_job(8192, 40'h71_0000);
        measure_rate("misaligned4");
      end
      "lag": begin
        shape = "misaligned4";
        lag_from = 400;
        lag_hold = 30;
        lag_every = 90;
        for (int j = 0; j < 8; j += 3) begin
          lag_tile = j;
          run_job(4096, 40'h80_0000 + 40'(j) * 40'h1_0000);
        end
        shape = "mixed";
        lag_tile = 6;
        lag_hold = 300;
        lag_every = 0;
        run_job(4096, 40'h88_0000);
      end
      "backpressure": begin
        shape = "misaligned4";
        aw_busy_share = 30;
        w_busy_share = 50;
        b_delay_max = 40;
        port_gap_share = 5;
        run_job(4096, 40'h90_0000);
        aw_busy_share = 0;
        w_busy_share = 0;
        b_delay_max = 4;
        port_gap_share = 0;
        stall_from = cycle + 1500;
        stall_cycles = 3000;
        run_job(6000, 40'h91_0fe0);
        shape = "mixed";
        stall_from = cycle + 700;
        stall_cycles = 2000;
        lag_tile = 2;
        lag_from = 0;
        lag_hold = 22;
        lag_every = 100;
        run_job(3001, 40'h92_0000);
      end
      "late": begin
        // the span reaches its bound while the odd rows or their heads are late
        late_job(4096, 2, late_delay, 1'b1, 1'b0, 40'ha0_0000);
        if (span_words_most != span_word_bound) begin
          fail($sformatf("odd rows late: at most %0d words open, not the bound of %0d", span_words_most, span_word_bound));
        end
        late_job(2048, 1, 72, 1'b0, 1'b1, 40'ha1_0fe0);
        if (open_tails_most < tail_entries - 5) begin
          fail($sformatf("heads late: at most %0d tails waiting, so the tail part kept more than 5 of its %0d entries free",
            open_tails_most, tail_entries));
        end
        late_job(4095, 2, late_delay, 1'b1, 1'b1, 40'ha2_0020);
        if (span_words_most != span_word_bound) begin
          fail($sformatf("heads of odd rows late: at most %0d words open, not the bound of %0d", span_words_most, span_word_bound));
        end
      end
      "exempt": begin
        exempt_job(0, 40'hd8_0000);
        exempt_job(100, 40'hd9_0fe0);
      end
      "kept": begin
        kept_job(0, 40'hd0_0000);
        kept_job(100, 40'hd1_0000);
      end
      "edge": begin
        edge_job(0, 40'he0_0000);
        edge_job(37, 40'he1_0000);
      end
      "tags": begin
        tags_job(0, 40'hf0_0000);
        tags_job(37, 40'hf1_0000);
      end
      "full": begin
        full_job(TAIL, 40'hf8_0000);
        full_job(HEAD, 40'hf9_0000);
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    $display("FIGURE span_rows %0d", span_run_most);
    $display("FIGURE rows_two_windows_ahead %0d", early_admissions);
    $display("FIGURE joins_in_one_cycle %0d", joins_in_one_cycle);
    $display("FIGURE words_in_one_cycle %0d", words_in_one_cycle);
    $display("FIGURE finished_rows_competing %0d", finished_competing);
    $display("FIGURE heads_competing %0d", heads_competing);
    $display("FIGURE tails_competing %0d", tails_competing);
    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    fail("watchdog: the run did not finish");
    $finish;
  end

endmodule
