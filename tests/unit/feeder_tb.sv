`timescale 1ns/1ps

module feeder_tb;

  localparam int LATENCY = 100;
  localparam int TILE_QUEUE = 8;
  localparam int CREDIT_DELAY = 2;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_WAVES = 8192;

  real period_ns = 1.176;
  logic clk = 1'b0;

  always begin
    #(period_ns / 2.0);
    clk = !clk;
  end

  // run options
  string case_name;
  bit    slow_tiles;
  bit    gaps;
  bit    response_fault;
  bit    measure;
  bit    reset_in_job;
  int    repeats;
  int    errors;

  // case data
  logic [511:0] matrix [MAX_BEATS];
  logic [511:0] x_data [256];
  logic [63:0]  params [8];
  logic [63:0]  expect_words [MAX_RECORDS];
  logic [31:0]  counts [8];
  int           tile_first [8];
  logic [39:0]  x_address;
  int           x_beats;
  logic [39:0]  matrix_base;
  int           record_count;
  int           tile_code;
  int           nonzero_expected;
  int           column_errors_expected;
  int           matrix_beats;
  int           total_records;

  // dut
  logic         rst_n;
  logic         test_mode;
  logic         job_start;
  logic         rd_axi_arvalid;
  logic         rd_axi_arready;
  logic [39:0]  rd_axi_araddr;
  logic [3:0]   rd_axi_arid;
  logic [7:0]   rd_axi_arlen;
  logic [2:0]   rd_axi_arsize;
  logic [1:0]   rd_axi_arburst;
  logic         rd_axi_rvalid;
  logic         rd_axi_rready;
  logic [511:0] rd_axi_rdata;
  logic [3:0]   rd_axi_rid;
  logic [1:0]   rd_axi_rresp;
  logic         rd_axi_rlast;
  logic         xload_valid;
  logic [7:0]   xload_word;
  logic [511:0] xload_data;
  logic [7:0]   str_valid;
  logic [255:0] str_value;
  logic [95:0]  str_column;
  logic [7:0]   str_xnan;
  logic [7:0]   str_empty;
  logic [95:0]  str_row;
  logic [7:0]   str_part_end;
  logic [7:0]   str_carry_in;
  logic [15:0]  str_dest;
  logic [7:0]   str_credit;
  logic         feeder_column_error;
  logic         feeder_response_error;
  logic [3:0]   feeder_nonzero_count_inc;
  logic         feeder_stall;

  feeder dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .job_x_load_addr(x_address),
    .job_x_load_beats(9'(x_beats)),
    .job_matrix_base(matrix_base),
    .job_record_count(32'(record_count)),
    .job_tile_count(2'(tile_code)),
    .rd_axi_arvalid(rd_axi_arvalid),
    .rd_axi_arready(rd_axi_arready),
    .rd_axi_araddr(rd_axi_araddr),
    .rd_axi_arid(rd_axi_arid),
    .rd_axi_arlen(rd_axi_arlen),
    .rd_axi_arsize(rd_axi_arsize),
    .rd_axi_arburst(rd_axi_arburst),
    .rd_axi_rvalid(rd_axi_rvalid),
    .rd_axi_rready(rd_axi_rready),
    .rd_axi_rdata(rd_axi_rdata),
    .rd_axi_rid(rd_axi_rid),
    .rd_axi_rresp(rd_axi_rresp),
    .rd_axi_rlast(rd_axi_rlast),
    .xload_valid(xload_valid),
    .xload_word(xload_word),
    .xload_data(xload_data),
    .str_valid(str_valid),
    .str_value(str_value),
    .str_column(str_column),
    .str_xnan(str_xnan),
    .str_empty(str_empty),
    .str_row(str_row),
    .str_part_end(str_part_end),
    .str_carry_in(str_carry_in),
    .str_dest(str_dest),
    .str_credit(str_credit),
    .feeder_column_error(feeder_column_error),
    .feeder_response_error(feeder_response_error),
    .feeder_nonzero_count_inc(feeder_nonzero_count_inc),
    .feeder_stall(feeder_stall)
  );

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // cycle count and reset tracking
  longint cycle;
  int     reset_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  // port rules in reset and out of it
  always @(posedge clk) begin
    if (!rst_n && reset_cycles >= 1) begin
      if (rd_axi_arvalid || rd_axi_rready || str_valid != '0 || xload_valid) begin
        fail("a port offers or accepts a transfer in reset");
      end
    end
    if (rst_n && reset_cycles == 0 && cycle > 40 && rd_axi_rready !== 1'b1) begin
      fail("rready is not 1 outside reset");
    end
  end

  // axi read slave
  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      ready_cycle;
  } burst_t;

  burst_t      bursts [$];
  logic [39:0] x_next;
  logic [39:0] matrix_next;
  int          x_requested;
  int          matrix_requested;
  int          beat_in_burst;
  int          record_beats_sent;
  logic        held_arvalid;
  logic        held_accepted;
  logic [39:0] held_araddr;
  logic [7:0]  held_arlen;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_axi_arready <= 1'b0;
      rd_axi_rvalid <= 1'b0;
      bursts.delete();
      beat_in_burst = 0;
      held_arvalid <= 1'b0;
    end
    else begin
      // address channel checks
      if (held_arvalid && !held_accepted && (!rd_axi_arvalid || rd_axi_araddr != held_araddr || rd_axi_arlen != held_arlen)) begin
        fail("read request changed or withdrawn before it was accepted");
      end
      held_arvalid <= rd_axi_arvalid;
      held_accepted <= rd_axi_arready;
      held_araddr <= rd_axi_araddr;
      held_arlen <= rd_axi_arlen;

      if (rd_axi_arvalid && rd_axi_arready) begin
        burst_t burst;
        int beats;
        int boundary;
        int remaining;
        int wanted;
        beats = int'(rd_axi_arlen) + 1;
        if (rd_axi_arsize != 3'd6 || rd_axi_arburst != 2'd1 || rd_axi_arid != 4'd0 || rd_axi_arlen > 8'd15) begin
          fail($sformatf("bad burst fields size %0d burst %0d id %0d len %0d", rd_axi_arsize, rd_axi_arburst, rd_axi_arid, rd_axi_arlen));
        end
        if (rd_axi_araddr[5:0] != 6'd0) begin
          fail("unaligned burst address");
        end
        if ((rd_axi_araddr >> 12) != ((rd_axi_araddr + 40'(64 * beats) - 40'd1) >> 12)) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", rd_axi_araddr, beats));
        end
        boundary = 64 - int'(rd_axi_araddr[11:6]);
        if (x_requested < x_beats) begin
          remaining = x_beats - x_requested;
          if (rd_axi_araddr != x_next) begin
            fail($sformatf("x burst at %h, expected %h", rd_axi_araddr, x_next));
          end
          x_next = x_next + 40'(64 * beats);
          x_requested += beats;
        end
        else begin
          remaining = matrix_beats - matrix_requested;
          if (rd_axi_araddr != matrix_next) begin
            fail($sformatf("matrix burst at %h, expected %h", rd_axi_araddr, matrix_next));
          end
          matrix_next = matrix_next + 40'(64 * beats);
          matrix_requested += beats;
        end
        wanted = 16;
        if (boundary < wanted) wanted = boundary;
        if (remaining < wanted) wanted = remaining;
        if (beats != wanted) begin
          fail($sformatf("burst at %h has %0d beats, expected %0d", rd_axi_araddr, beats, wanted));
        end
        burst.address = rd_axi_araddr;
        burst.beats = beats;
        burst.ready_cycle = cycle + LATENCY;
        bursts.push_back(burst);
      end
      rd_axi_arready <= gaps ? ($urandom_range(0, 3) != 0) : 1'b1;

      // data channel
      if (rd_axi_rvalid && !rd_axi_rready) begin
        fail("read data offered while rready is low");
      end
      if (rd_axi_rvalid && rd_axi_rready) begin
        if (rd_axi_rlast) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
        else begin
          beat_in_burst++;
        end
      end
      rd_axi_rvalid <= 1'b0;
      if (bursts.size() != 0 && bursts[0].ready_cycle <= cycle && (!gaps || $urandom_range(0, 4) != 0)) begin
        logic [39:0] address;
        longint index;
        address = bursts[0].address + 40'(64 * beat_in_burst);
        rd_axi_rvalid <= 1'b1;
        rd_axi_rlast <= beat_in_burst == bursts[0].beats - 1;
        rd_axi_rid <= 4'd0;
        rd_axi_rresp <= 2'd0;
        if (address >= x_address && address < x_address + 40'(64 * x_beats)) begin
          index = longint'((address - x_address) >> 6);
          rd_axi_rdata <= x_data[index];
        end
        else if (address >= matrix_base && address < matrix_base + 40'(64 * matrix_beats)) begin
          index = longint'((address - matrix_base) >> 6);
          rd_axi_rdata <= matrix[index];
          if (response_fault && index == longint'(matrix_beats / 2)) begin
            rd_axi_rresp <= 2'd2;
          end
        end
        else begin
          fail($sformatf("read outside the job's regions at %h", address));
          rd_axi_rdata <= 'x;
        end
      end
      else if (bursts.size() != 0 && bursts[0].ready_cycle <= cycle) begin
        rd_axi_rvalid <= 1'b0;
      end
    end
  end

  // x load
  int x_seen;

  always @(posedge clk) begin
    if (rst_n && xload_valid) begin
      if (int'(xload_word) != x_seen || xload_data !== x_data[x_seen]) begin
        fail($sformatf("x load beat %0d: word %0d or data wrong", x_seen, xload_word));
      end
      x_seen++;
    end
  end

  // tiles
  int     occupancy [8];
  int     received [8];
  logic [CREDIT_DELAY-1:0] credit_pipe [8];
  int     advances;
  int     stamp [8][MAX_WAVES];
  int     delivered;
  longint quarter_cycle;
  longint three_quarter_cycle;
  int     nonzero_seen;
  int     column_pulses;
  int     response_pulses;
  int     stall_cycles;
  int     conflict_cycles;
  int     credit_stall_cycles;

  function automatic logic [62:0] port_record(input int t);
    return {str_row[12 * t +: 12], str_dest[2 * t +: 2], str_carry_in[t], str_part_end[t], str_empty[t], 1'b1,
            str_xnan[t], str_column[12 * t +: 12], str_value[32 * t +: 32]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        occupancy[t] = 0;
        credit_pipe[t] = '0;
      end
      str_credit <= '0;
    end
    else begin
      for (int t = 0; t < 8; t++) begin
        logic pop;
        if (str_valid[t]) begin
          logic [62:0] got;
          logic [62:0] want;
          if (occupancy[t] >= TILE_QUEUE) begin
            fail($sformatf("tile %0d sent a record without credit", t));
          end
          occupancy[t]++;
          if (received[t] >= int'(counts[t])) begin
            fail($sformatf("tile %0d got an extra record", t));
          end
          else begin
            got = port_record(t);
            want = expect_words[tile_first[t] + received[t]][62:0];
            // roles are carried on the record that ends the part
            if (!want[47]) begin
              want[50:48] = 3'd0;
            end
            if (got !== want) begin
              fail($sformatf("tile %0d record %0d: got %h expected %h", t, received[t], got, want));
            end
            if (received[t] < MAX_WAVES) begin
              stamp[t][received[t]] = advances;
              if (t > 0 && tile_code != 0 && received[t - 1] > received[t] && stamp[t][received[t]] - stamp[t - 1][received[t]] != 4) begin
                fail($sformatf("tile %0d wave %0d skew %0d cycles from tile %0d", t, received[t], stamp[t][received[t]] - stamp[t - 1][received[t]], t - 1));
              end
            end
          end
          received[t]++;
          delivered++;
          if (delivered == total_records / 4) quarter_cycle = cycle;
          if (delivered == 3 * total_records / 4) three_quarter_cycle = cycle;
        end
        pop = occupancy[t] > 0 && (!slow_tiles || $urandom_range(0, t + 1) == 0);
        if (pop) begin
          occupancy[t]--;
        end
        credit_pipe[t] = {credit_pipe[t][CREDIT_DELAY-2:0], pop};
        str_credit[t] <= credit_pipe[t][CREDIT_DELAY-1];
      end
      if (dut.u_dealer.advance) begin
        advances++;
      end
      if (!dut.u_dealer.advance && dut.u_dealer.conflict) conflict_cycles++;
      if (dut.u_dealer.stalled && dut.u_dealer.pipeline_busy) credit_stall_cycles++;
      nonzero_seen += int'(feeder_nonzero_count_inc);
      column_pulses += int'(feeder_column_error);
      response_pulses += int'(feeder_response_error);
      stall_cycles += int'(feeder_stall);
    end
  end

  // job sequence
  task automatic load_case();
    $readmemh({"tests/cases/", case_name, "/params.hex"}, params);
    $readmemh({"tests/cases/", case_name, "/counts.hex"}, counts);
    x_address = params[0][39:0];
    x_beats = int'(params[1]);
    matrix_base = params[2][39:0];
    record_count = int'(params[3]);
    tile_code = int'(params[4]);
    nonzero_expected = int'(params[5]);
    column_errors_expected = int'(params[6]);
    matrix_beats = int'(params[7]);
    $readmemh({"tests/cases/", case_name, "/matrix.hex"}, matrix, 0, matrix_beats - 1);
    $readmemh({"tests/cases/", case_name, "/x.hex"}, x_data, 0, (x_beats > 0 ? x_beats : 1) - 1);
    total_records = 0;
    for (int t = 0; t < 8; t++) begin
      tile_first[t] = total_records;
      total_records += int'(counts[t]);
    end
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_words, 0, total_records - 1);
  endtask

  task automatic clear_counts();
    x_next = x_address;
    matrix_next = matrix_base;
    x_requested = 0;
    matrix_requested = 0;
    x_seen = 0;
    delivered = 0;
    advances = 0;
    nonzero_seen = 0;
    column_pulses = 0;
    response_pulses = 0;
    stall_cycles = 0;
    conflict_cycles = 0;
    credit_stall_cycles = 0;
    for (int t = 0; t < 8; t++) begin
      received[t] = 0;
    end
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic start_job();
    clear_counts();
    @(posedge clk);
    #0.1;
    job_start = 1'b1;
    @(posedge clk);
    #0.1;
    job_start = 1'b0;
  endtask

  task automatic wait_job(output bit finished);
    longint limit;
    limit = cycle + 20000 + 40 * longint'(total_records);
    finished = 1'b0;
    while (cycle < limit && delivered < total_records) begin
      @(posedge clk);
    end
    finished = delivered >= total_records;
  endtask

  task automatic check_job();
    repeat (300) @(posedge clk);
    for (int t = 0; t < 8; t++) begin
      if (received[t] != int'(counts[t])) begin
        fail($sformatf("tile %0d received %0d of %0d records", t, received[t], counts[t]));
      end
    end
    if (x_seen != x_beats || x_requested != x_beats || matrix_requested != matrix_beats) begin
      fail($sformatf("x beats %0d/%0d requested %0d, matrix beats requested %0d of %0d", x_seen, x_beats, x_requested, matrix_requested, matrix_beats));
    end
    if (nonzero_seen != nonzero_expected) begin
      fail($sformatf("nonzero count %0d, expected %0d", nonzero_seen, nonzero_expected));
    end
    if ((column_pulses != 0) != (column_errors_expected != 0)) begin
      fail($sformatf("column error pulses %0d, column errors in the case %0d", column_pulses, column_errors_expected));
    end
    if ((response_pulses != 0) != response_fault) begin
      fail($sformatf("response error pulses %0d", response_pulses));
    end
    if (slow_tiles && stall_cycles == 0) begin
      fail("slow tiles gave no stall cycle");
    end
    if (stall_cycles != credit_stall_cycles) begin
      fail($sformatf("stall output %0d cycles, credit stalls %0d", stall_cycles, credit_stall_cycles));
    end
    if (dut.root_enable !== 1'b0 || rd_axi_arvalid !== 1'b0) begin
      fail("unit clock still enabled or a read still offered after the job");
    end
    $display("job %s: %0d records, %0d nonzero, stall cycles %0d, conflict cycles %0d, column pulses %0d",
             case_name, delivered, nonzero_seen, stall_cycles, conflict_cycles, column_pulses);
    if (measure) begin
      real rate;
      rate = real'(3 * total_records / 4 - total_records / 4) / real'(three_quarter_cycle - quarter_cycle);
      $display("FIGURE feeder_records_per_cycle %0.3f", rate);
      if (rate < 7.9) begin
        fail($sformatf("steady state rate %0.3f records per cycle is below 7.9", rate));
      end
    end
  endtask

  initial begin
    bit finished;
    if (!$value$plusargs("case=%s", case_name)) case_name = "feeder_w8_mixed";
    if (!$value$plusargs("repeat=%d", repeats)) repeats = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    slow_tiles = $test$plusargs("slow");
    gaps = $test$plusargs("gaps");
    response_fault = $test$plusargs("response_error");
    measure = $test$plusargs("measure");
    reset_in_job = $test$plusargs("reset_in_job");
    errors = 0;
    cycle = 0;
    test_mode = 1'b0;
    job_start = 1'b0;
    rst_n = 1'b0;
    load_case();
    clear_counts();
    apply_reset(16);
    repeat (5) @(posedge clk);

    if (reset_in_job) begin
      start_job();
      while (delivered < total_records / 3) @(posedge clk);
      apply_reset(16);
      repeat (3) @(posedge clk);
      if (dut.root_enable !== 1'b0) begin
        fail("unit clock enabled after a reset with no job");
      end
    end

    for (int run = 0; run < repeats; run++) begin
      start_job();
      wait_job(finished);
      if (!finished) begin
        fail($sformatf("time-out with %0d of %0d records delivered", delivered, total_records));
      end
      check_job();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("BENCH ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
