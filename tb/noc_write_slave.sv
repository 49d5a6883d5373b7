`timescale 1ns/1ps

module noc_write_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  address_stall_percent,
  input  int unsigned  data_stall_percent,
  input  int unsigned  response_latency,
  input  int unsigned  response_delay,
  input  int unsigned  hold_period_beats,
  input  int unsigned  hold_cycles,
  input  longint       y_start,
  input  longint       y_end,
  input  int           error_burst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  longint       cycle;
  longint       address_queue [$];
  int           beats_queue [$];
  logic [255:0] data_queue [$];
  logic [31:0]  strobe_queue [$];
  logic         last_queue [$];
  longint       data_cycle_queue [$];
  realtime      data_time_queue [$];
  longint       response_due [$];
  logic [1:0]   response_code [$];
  longint       last_due;
  int           beat;
  int           beats_since_hold;
  int unsigned  hold_left;

  // counts and beat log since the last clear_log
  int           burst_count;
  int           completed_bursts;
  int           response_count;
  int           words_written;
  int           hold_count;
  longint       log_cycle [$];
  realtime      log_time [$];
  longint       log_address [$];
  logic [31:0]  log_strobe [$];

  initial begin
    cycle = 0;
    last_due = 0;
    beat = 0;
    burst_count = 0;
    completed_bursts = 0;
    response_count = 0;
    words_written = 0;
    hold_count = 0;
    beats_since_hold = 0;
    hold_left = 0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = 4'd0;
    bresp = 2'b00;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void clear_log();
    burst_count = 0;
    completed_bursts = 0;
    response_count = 0;
    words_written = 0;
    hold_count = 0;
    beats_since_hold = 0;
    hold_left = 0;
    log_cycle.delete();
    log_time.delete();
    log_address.delete();
    log_strobe.delete();
  endfunction

  function automatic int open_bursts();
    return address_queue.size();
  endfunction

  function automatic int unmatched_beats();
    return data_queue.size();
  endfunction

  function automatic int open_responses();
    return response_due.size();
  endfunction

  function automatic void accept_address();
    longint start;
    longint finish;
    longint window_end;
    int beats;
    beats = int'(awlen) + 1;
    start = longint'(awaddr);
    finish = start + 32 * beats;
    window_end = (y_end + 31) & ~longint'(31);

    // burst rules
    if (awburst != 2'b01) begin
      bench_report::fail($sformatf("write burst at %h has burst type %0d, not INCR", awaddr, awburst));
    end
    if (awsize != 3'd5) begin
      bench_report::fail($sformatf("write burst at %h has size %0d, not 32 bytes", awaddr, awsize));
    end
    if (awlen > 8'd15) begin
      bench_report::fail($sformatf("write burst at %h has %0d beats", awaddr, beats));
    end
    if (awid != 4'd0) begin
      bench_report::fail($sformatf("write burst at %h has ID %0d", awaddr, awid));
    end
    if (awaddr[4:0] != 5'd0) begin
      bench_report::fail($sformatf("write burst at %h is not 32-byte aligned", awaddr));
    end
    if ((start >> 12) != ((finish - 1) >> 12)) begin
      bench_report::fail($sformatf("write burst at %h of %0d beats crosses a 4 KB boundary", awaddr, beats));
    end
    if (start < y_start || finish > window_end) begin
      bench_report::fail($sformatf("write burst %h..%h lies outside the y beats %h..%h",
                                   start, finish, y_start, window_end));
    end

    address_queue.push_back(start);
    beats_queue.push_back(beats);
    burst_count++;
  endfunction

  function automatic void check_strobes(longint address, logic [31:0] strobe);
    for (int word = 0; word < 8; word++) begin
      logic [3:0] lanes;
      lanes = strobe[4 * word +: 4];
      if (lanes != 4'h0 && lanes != 4'hf) begin
        bench_report::fail($sformatf("write beat at %h strobes part of the word at %h (strobe %h)",
                                     address, address + 4 * word, strobe));
      end
      if (lanes != 4'h0) begin
        if (address + 4 * word < y_start || address + 4 * word + 4 > y_end) begin
          bench_report::fail($sformatf("write to %h outside y %h..%h", address + 4 * word, y_start, y_end));
        end
        words_written++;
      end
    end
  endfunction

  // join W beats to their bursts, in order, whichever came first
  function automatic void match_beats();
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      longint address;
      address = address_queue[0] + 32 * beat;
      if (last_queue[0] != (beat == beats_queue[0] - 1)) begin
        bench_report::fail($sformatf("wlast is %0d on beat %0d of the %0d-beat burst at %h",
                                     last_queue[0], beat, beats_queue[0], address_queue[0]));
      end
      check_strobes(address, strobe_queue[0]);
      noc_memory::write_half(40'(address), data_queue[0], strobe_queue[0]);
      log_cycle.push_back(data_cycle_queue[0]);
      log_time.push_back(data_time_queue[0]);
      log_address.push_back(address);
      log_strobe.push_back(strobe_queue[0]);
      void'(data_queue.pop_front());
      void'(strobe_queue.pop_front());
      void'(last_queue.pop_front());
      void'(data_cycle_queue.pop_front());
      void'(data_time_queue.pop_front());
      beat++;
      if (beat == beats_queue[0]) begin
        longint due;
        void'(address_queue.pop_front());
        void'(beats_queue.pop_front());
        beat = 0;
        due = cycle + response_latency + $urandom_range(response_delay, 0);
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        response_due.push_back(due);
        response_code.push_back((completed_bursts == error_burst) ? 2'b10 : 2'b00);
        completed_bursts++;
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      address_queue.delete();
      beats_queue.delete();
      data_queue.delete();
      strobe_queue.delete();
      last_queue.delete();
      data_cycle_queue.delete();
      data_time_queue.delete();
      response_due.delete();
      response_code.delete();
      beat = 0;
      last_due = 0;
      beats_since_hold = 0;
      hold_left = 0;
    end
    else begin

      // address and data channels
      if (awvalid && awready) begin
        accept_address();
      end
      if (wvalid && wready) begin
        data_queue.push_back(wdata);
        strobe_queue.push_back(wstrb);
        last_queue.push_back(wlast);
        data_cycle_queue.push_back(cycle);
        data_time_queue.push_back($realtime);
      end

      // long holds of both channels after every hold_period_beats W beats
      if (wvalid && wready) begin
        beats_since_hold++;
      end
      if (hold_left > 0) begin
        hold_left--;
      end
      else if (hold_period_beats > 0 && beats_since_hold >= int'(hold_period_beats)) begin
        beats_since_hold = 0;
        hold_left = hold_cycles;
        hold_count++;
      end
      if (hold_left > 0) begin
        awready <= 1'b0;
        wready <= 1'b0;
      end
      else begin
        awready <= ($urandom_range(99, 0) >= address_stall_percent);
        wready <= ($urandom_range(99, 0) >= data_stall_percent);
      end
      match_beats();

      // response channel
      if (bvalid && bready) begin
        response_count++;
        void'(response_due.pop_front());
        void'(response_code.pop_front());
      end
      if (!bvalid || bready) begin
        if (response_due.size() > 0 && response_due[0] <= cycle) begin
          bvalid <= 1'b1;
          bresp <= response_code[0];
        end
        else begin
          bvalid <= 1'b0;
          bresp <= 2'b00;
        end
      end
    end
  end

endmodule
