module control_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // cfg_clk rises on every second core_clk rising edge
  initial begin
    #5;
    forever begin
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      cfg_clk = 1'b1;
      #10;
      cfg_clk = 1'b0;
      #10;
    end
  end

  logic        cfg_axi_awvalid = 1'b0;
  logic        cfg_axi_awready;
  logic [11:0] cfg_axi_awaddr = '0;
  logic        cfg_axi_wvalid = 1'b0;
  logic        cfg_axi_wready;
  logic [31:0] cfg_axi_wdata = '0;
  logic [3:0]  cfg_axi_wstrb = '0;
  logic        cfg_axi_bvalid;
  logic        cfg_axi_bready = 1'b0;
  logic [1:0]  cfg_axi_bresp;
  logic        cfg_axi_arvalid = 1'b0;
  logic        cfg_axi_arready;
  logic [11:0] cfg_axi_araddr = '0;
  logic        cfg_axi_rvalid;
  logic        cfg_axi_rready = 1'b0;
  logic [31:0] cfg_axi_rdata;
  logic [1:0]  cfg_axi_rresp;
  logic        cfg_irq;
  logic [39:0] cfg_matrix_base;
  logic [39:0] cfg_x_load_base;
  logic [39:0] cfg_y_base;
  logic [31:0] cfg_record_count;
  logic [23:0] cfg_row_count;
  logic [8:0]  cfg_x_load_beats;
  logic [3:0]  cfg_tile_count;
  logic        cfg_start;
  logic        core_busy;
  logic        core_done;
  logic        core_in_reset;
  logic        core_column_error;
  logic        core_response_error;
  logic [31:0] core_cycle_count;
  logic [31:0] core_nonzero_count;
  logic [31:0] core_replay_count;
  logic [31:0] core_stall_count;

  logic        feeder_column_error = 1'b0;
  logic        feeder_response_error = 1'b0;
  logic        collector_response_error = 1'b0;
  logic [3:0]  feeder_nonzero_count_inc = 4'd0;
  logic        feeder_stall = 1'b0;
  logic [3:0]  gather_replay_inc = 4'd0;
  logic        collector_done = 1'b0;
  logic        feeder_busy = 1'b0;
  logic        job_start;
  logic [39:0] job_x_load_addr;
  logic [8:0]  job_x_load_beats;
  logic [39:0] job_matrix_base;
  logic [31:0] job_record_count;
  logic [23:0] job_row_count;
  logic [39:0] job_y_base;
  logic [1:0]  job_tile_count;

  cfg_regs #(
    .CONTEXTS(16)
  ) u_cfg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .*
  );

  job_control u_job (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .*
  );

  int errors = 0;
  int job_starts = 0;
  int core_cycle = 0;
  int capture_cycle = 0;
  int end_cycle = 0;
  int done_cycles = 0;
  int done_pulses = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit cfg_reset_seen = 1'b0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // monitors sample on the falling edge, where values stand for the next rising edge
  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (job_start) begin
      job_starts++;
    end
    if (!core_rst_n) begin
      done_cycles = 0;
    end
    else if (core_done) begin
      done_cycles++;
    end
    else if (done_cycles != 0) begin
      check(done_cycles == 2, $sformatf("core_done lasted %0d cycles", done_cycles));
      done_pulses++;
      done_cycles = 0;
    end
  end

  always @(negedge core_clk) begin
    if (cfg_start && !u_job.start_seen && core_rst_n) begin
      capture_cycle = core_cycle;
    end
    if (collector_done && core_busy) begin
      end_cycle = core_cycle;
    end
  end

  // port rules while the cfg domain is in reset, and response counting
  always @(negedge cfg_clk) begin
    if (cfg_reset_seen) begin
      check(!cfg_axi_awready && !cfg_axi_wready && !cfg_axi_arready && !cfg_axi_bvalid && !cfg_axi_rvalid,
            "a cfg port is ready or valid during reset");
    end
    cfg_reset_seen = !cfg_rst_n;
    if (cfg_axi_bvalid && cfg_axi_bready) begin
      writes_open--;
      check(writes_open >= 0, "write response without a write");
      check(cfg_axi_bresp == 2'b00, "write response not OKAY");
    end
    if (cfg_axi_rvalid && cfg_axi_rready) begin
      reads_open--;
      check(reads_open >= 0, "read response without a read");
      check(cfg_axi_rresp == 2'b00, "read response not OKAY");
    end
  end

  // valid held until the handshake
  logic bvalid_waiting = 1'b0;
  logic rvalid_waiting = 1'b0;

  always @(negedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (bvalid_waiting) check(cfg_axi_bvalid, "bvalid dropped before its handshake");
      if (rvalid_waiting) check(cfg_axi_rvalid, "rvalid dropped before its handshake");
    end
    bvalid_waiting <= cfg_rst_n && cfg_axi_bvalid && !cfg_axi_bready;
    rvalid_waiting <= cfg_rst_n && cfg_axi_rvalid && !cfg_axi_rready;
  end

  // axi4-lite master
  int aw_delay = 0;
  int w_delay = 0;
  int response_delay = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    writes_open++;
    fork
      begin
        repeat (aw_delay) @(negedge cfg_clk);
        cfg_axi_awvalid = 1'b1;
        cfg_axi_awaddr = address;
        while (!cfg_axi_awready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_axi_awvalid = 1'b0;
        cfg_axi_awaddr = 12'hxxx;
      end
      begin
        repeat (w_delay) @(negedge cfg_clk);
        cfg_axi_wvalid = 1'b1;
        cfg_axi_wdata = data;
        cfg_axi_wstrb = strobe;
        while (!cfg_axi_wready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_axi_wvalid = 1'b0;
        cfg_axi_wdata = 32'hxxxxxxxx;
      end
    join
    if (response_delay == 0) begin
      cfg_axi_bready = 1'b1;
      while (!cfg_axi_bvalid) @(negedge cfg_clk);
    end
    else begin
      while (!cfg_axi_bvalid) @(negedge cfg_clk);
      repeat (response_delay) @(negedge cfg_clk);
      cfg_axi_bready = 1'b1;
    end
    @(negedge cfg_clk);
    cfg_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    reads_open++;
    cfg_axi_arvalid = 1'b1;
    cfg_axi_araddr = address;
    while (!cfg_axi_arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    cfg_axi_arvalid = 1'b0;
    cfg_axi_araddr = 12'hxxx;
    if (response_delay == 0) begin
      cfg_axi_rready = 1'b1;
      while (!cfg_axi_rvalid) @(negedge cfg_clk);
    end
    else begin
      while (!cfg_axi_rvalid) @(negedge cfg_clk);
      repeat (response_delay) @(negedge cfg_clk);
      cfg_axi_rready = 1'b1;
    end
    data = cfg_axi_rdata;
    @(negedge cfg_clk);
    cfg_axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    check(data === expected, $sformatf("%s: 0x%03h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic randomize_timing();
    aw_delay = $urandom_range(3);
    w_delay = $urandom_range(3);
    response_delay = $urandom_range(2);
  endtask

  // a job's end seen from the collector
  task automatic finish_job();
    @(negedge core_clk);
    collector_done = 1'b1;
    @(negedge core_clk);
    collector_done = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
  } field_t;

  field_t fields [12] = '{
    '{12'h008, 32'h0000_0003},
    '{12'h010, 32'hffff_ffc0},
    '{12'h014, 32'h0000_00ff},
    '{12'h018, 32'hffff_ffc0},
    '{12'h01c, 32'h0000_00ff},
    '{12'h020, 32'hffff_ffe0},
    '{12'h024, 32'h0000_00ff},
    '{12'h028, 32'hffff_ffff},
    '{12'h02c, 32'h00ff_ffff},
    '{12'h030, 32'hffff_fff0},
    '{12'h034, 32'h0000_01ff},
    '{12'h038, 32'h0000_000f}
  };

  logic [31:0] image [12];
  logic [11:0] holes [9] = '{12'h03c, 12'h054, 12'h058, 12'h05c, 12'h060, 12'h100, 12'h400, 12'h800, 12'hffc};

  task automatic check_image(string what);
    for (int i = 0; i < 12; i++) begin
      expect_read(fields[i].address, image[i], what);
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic program_job(logic [39:0] x_base, logic [31:0] column_base, logic [8:0] beats, logic [3:0] tiles);
    axi_write(12'h010, 32'h1234_5640);
    axi_write(12'h014, 32'h0000_00ab);
    axi_write(12'h018, x_base[31:0]);
    axi_write(12'h01c, {24'd0, x_base[39:32]});
    axi_write(12'h020, 32'h0fed_cba0);
    axi_write(12'h024, 32'h0000_0012);
    axi_write(12'h028, 32'd1000);
    axi_write(12'h02c, 32'd77);
    axi_write(12'h030, column_base);
    axi_write(12'h034, {23'd0, beats});
    axi_write(12'h038, {28'd0, tiles});
  endtask


  // edges of cfg_clk, and the edges at which bvalid and cfg_irq rose last
  int cfg_edge = 0;
  int bvalid_edge = -1;
  int irq_edge = -1;
  logic bvalid_before = 1'b0;
  logic irq_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge++;
  end

  always @(negedge cfg_clk) begin
    if (cfg_axi_bvalid && !bvalid_before) begin
      bvalid_edge = cfg_edge;
    end
    if (cfg_irq && !irq_before) begin
      irq_edge = cfg_edge;
    end
    bvalid_before = cfg_axi_bvalid;
    irq_before = cfg_irq;
  end

  // core_clk edge at which core_rst_n was last asserted, and at which bvalid rose
  int core_edge = 0;
  int reset_edge = -1;
  int bvalid_core_edge = -1;
  logic reset_before = 1'b1;
  logic bvalid_core_before = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n && reset_before) begin
      reset_edge = core_edge;
    end
    if (cfg_axi_bvalid && !bvalid_core_before) begin
      bvalid_core_edge = core_edge - 1;
    end
    reset_before = core_rst_n;
    bvalid_core_before = cfg_axi_bvalid;
  end

  task automatic pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  task automatic clear_all();
    axi_write(12'h004, 32'h1f);
    axi_write(12'h00c, 32'h3);
  endtask

  // STATUS read back to back while the job ends, at every phase of the reads against the end
  task automatic test_done_read();
    logic [31:0] data;
    for (int delay = 0; delay < 24; delay++) begin
      bit busy_seen;
      bit done_seen;
      clear_all();
      axi_write(12'h000, 32'd1);
      busy_seen = 1'b0;
      done_seen = 1'b0;
      fork
        begin
          repeat (12 + delay) @(negedge core_clk);
          collector_done = 1'b1;
          @(negedge core_clk);
          collector_done = 1'b0;
        end
        begin
          for (int read = 0; read < 16; read++) begin
            axi_read(12'h004, data);
            if (data == 32'h1) begin
              check(!done_seen, $sformatf("end %0d core cycles on: STATUS read BUSY after DONE", delay));
              busy_seen = 1'b1;
            end else if (data == 32'h2) begin
              done_seen = 1'b1;
            end else begin
              check(1'b0, $sformatf("end %0d core cycles on, read %0d: STATUS read %h across the job's end, expected BUSY or DONE",
                delay, read, data));
            end
          end
        end
      join
      check(busy_seen && done_seen, $sformatf("end %0d core cycles on: the reads saw BUSY %0d and DONE %0d", delay,
        busy_seen, done_seen));
    end
  endtask

  // START written so that bvalid rises near the edge that sets DONE; the DONE edge is the one
  // before cfg_irq rises
  task automatic test_done_start();
    bit at_edge_seen = 1'b0;
    bit before_edge_seen = 1'b0;
    axi_write(12'h008, 32'd1);
    for (int delay = 0; delay < 24; delay++) begin
      int starts;
      int done_edge;
      clear_all();
      axi_write(12'h000, 32'd1);
      repeat (4) @(negedge cfg_clk);
      starts = job_starts;
      irq_edge = -1;
      fork
        axi_write(12'h000, 32'd1);
        begin
          repeat (delay) @(negedge core_clk);
          pulse(collector_done);
        end
      join
      repeat (6) @(negedge cfg_clk);
      check(irq_edge >= 0, $sformatf("end %0d core cycles on: no cfg_irq", delay));
      done_edge = irq_edge - 1;
      $display("end %0d core cycles on: bvalid at cfg edge %0d, DONE edge %0d", delay, bvalid_edge, done_edge);
      if (bvalid_edge <= done_edge) begin
        if (bvalid_edge == done_edge) at_edge_seen = 1'b1;
        if (bvalid_edge == done_edge - 1) before_edge_seen = 1'b1;
        check(job_starts == starts, $sformatf("START with bvalid %0d cfg cycles before the DONE edge started a job",
          done_edge - bvalid_edge));
        expect_read(12'h004, 32'h2, $sformatf("STATUS after a START %0d cfg cycles before the DONE edge", done_edge - bvalid_edge));
      end else begin
        check(job_starts == starts + 1, $sformatf("START %0d cfg cycles after the DONE edge was lost", bvalid_edge - done_edge));
        expect_read(12'h004, 32'h1, $sformatf("STATUS after a START %0d cfg cycles after the DONE edge", bvalid_edge - done_edge));
        finish_job();
      end
    end
    check(at_edge_seen && before_edge_seen, "no START met the DONE edge or the cycle before it");
  endtask

  // START against a core reset asserted 8 core cycles before to 8 after the edge at which bvalid
  // rises; the reset's length is the interface's 16 core cycles
  task automatic test_start_reset();
    int latency;
    int start_edge;
    axi_write(12'h008, 32'd3);
    start_edge = core_edge;
    axi_write(12'h038, 32'd8);
    latency = bvalid_core_edge - start_edge;
    for (int offset = -8; offset <= 8; offset++) begin
      logic [31:0] status;
      logic [31:0] irq_status;
      int reset_at;
      int write_at;
      clear_all();
      axi_write(12'h000, 32'd1);
      finish_job();
      axi_write(12'h00c, 32'h1);
      reset_at = (latency + offset > 0) ? latency + offset : 0;
      write_at = (latency + offset > 0) ? 0 : -(latency + offset);
      @(negedge cfg_clk);
      fork
        begin
          repeat (write_at) @(negedge core_clk);
          axi_write(12'h000, 32'd1);
        end
        begin
          repeat (reset_at) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (16) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      repeat (8) @(negedge cfg_clk);
      axi_read(12'h004, status);
      axi_read(12'h00c, irq_status);
      if (status == 32'h2) begin
        check(irq_status == 32'h0 && !cfg_irq, $sformatf("reset %0d core cycles from bvalid: START ignored, but IRQ_STATUS %h",
          reset_edge - bvalid_core_edge, irq_status));
      end else begin
        check(status == 32'h10 && irq_status == 32'h1 && cfg_irq,
          $sformatf("reset %0d core cycles from bvalid: STATUS %h IRQ_STATUS %h cfg_irq %0d, expected DONE kept or an abort",
            reset_edge - bvalid_core_edge, status, irq_status, cfg_irq));
      end
    end
  endtask

  // core reset at every core cycle around a job's end: the job reports DONE or ABORT, once
  task automatic test_end_reset();
    axi_write(12'h008, 32'd1);
    for (int offset = -8; offset <= 8; offset++) begin
      logic [31:0] status;
      logic [31:0] irq_status;
      clear_all();
      axi_write(12'h000, 32'd1);
      fork
        begin
          repeat (10) @(negedge core_clk);
          collector_done = 1'b1;
          @(negedge core_clk);
          collector_done = 1'b0;
        end
        begin
          repeat (10 + offset) @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (16) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      repeat (8) @(negedge cfg_clk);
      axi_read(12'h004, status);
      axi_read(12'h00c, irq_status);
      check((status == 32'h2 || status == 32'h10) && irq_status == 32'h1 && cfg_irq,
        $sformatf("reset %0d core cycles from the job's end: STATUS %h IRQ_STATUS %h cfg_irq %0d, expected one of DONE and ABORT",
          offset, status, irq_status, cfg_irq));
    end
  endtask

  // an error of a running job after its STATUS bit was cleared by writing 1, or after a cfg reset
  task automatic raise(int kind);
    case (kind)
      0: pulse(feeder_column_error);
      1: pulse(feeder_response_error);
      default: pulse(collector_response_error);
    endcase
    repeat (6) @(negedge cfg_clk);
  endtask

  task automatic expect_error(int kind, string what);
    logic [31:0] bit_mask;
    bit_mask = (kind == 0) ? 32'h4 : 32'h8;
    expect_read(12'h004, 32'h1 | bit_mask, {what, ": STATUS"});
    expect_read(12'h00c, 32'h2, {what, ": IRQ_STATUS"});
    check(cfg_irq, {what, ": no cfg_irq"});
  endtask

  task automatic test_error_clear();
    string names [3] = '{"column error", "read response error", "write response error"};
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        logic [31:0] bit_mask;
        if ((first == 0) != (second == 0)) continue;
        bit_mask = (first == 0) ? 32'h4 : 32'h8;
        clear_all();
        axi_write(12'h008, 32'd2);
        axi_write(12'h000, 32'd1);
        raise(first);
        expect_error(first, names[first]);
        axi_write(12'h004, bit_mask);
        axi_write(12'h00c, 32'h2);
        repeat (2) @(negedge cfg_clk);
        check(!cfg_irq, "cfg_irq after the error was acknowledged");
        expect_read(12'h004, 32'h1, "STATUS after the error was acknowledged");
        raise(second);
        expect_error(second, $sformatf("%s after a write of 1 that cleared the %s", names[second], names[first]));
        finish_job();
      end
      clear_all();
      axi_write(12'h000, 32'd1);
      raise(first);
      expect_error(first, names[first]);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (8) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      @(negedge cfg_clk);
      axi_write(12'h008, 32'd3);
      expect_read(12'h004, 32'h1, "STATUS after the cfg reset");
      raise(first);
      expect_error(first, $sformatf("%s after a cfg reset in the job", names[first]));
      finish_job();
    end
  endtask

  string test_name = "";

  initial begin
    logic [31:0] data;
    int starts_before;
    int nonzero_expected;
    int replay_expected;
    int stall_expected;
    response_delay = 2;

    repeat (20) @(negedge cfg_clk);
    check(!$isunknown({cfg_axi_awready, cfg_axi_wready, cfg_axi_bvalid, cfg_axi_arready, cfg_axi_rvalid, cfg_irq, cfg_start,
                       core_busy, core_done, core_in_reset, job_start, job_tile_count, job_x_load_beats,
                       core_column_error, core_response_error, core_cycle_count, core_replay_count}),
          "control output unknown in reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);

    // runs of one rule each; without +test the whole sequence below
    if ($value$plusargs("test=%s", test_name)) begin
      response_delay = 0;
      program_job(40'h00_0000_1000, 32'h0000_0000, 9'd0, 4'd8);
      case (test_name)
        "done_read": test_done_read();
        "done_start": test_done_start();
        "start_reset": begin
          test_start_reset();
          test_end_reset();
        end
        "error_clear": test_error_clear();
        default: check(1'b0, {"unknown test ", test_name});
      endcase
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    // reset values, counters, contexts and holes
    for (int i = 0; i < 12; i++) image[i] = 32'd0;
    check_image("reset value");
    expect_read(12'h000, 32'd0, "CONTROL");
    expect_read(12'h004, 32'd0, "STATUS after reset");
    expect_read(12'h00c, 32'd0, "IRQ_STATUS after reset");
    expect_read(12'h050, 32'd16, "CONTEXTS");
    foreach (holes[i]) begin
      expect_read(holes[i], 32'd0, "unknown address");
    end

    // every field with random data, random channel order
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 12; i++) begin
        logic [31:0] value;
        value = $urandom();
        randomize_timing();
        axi_write(fields[i].address, value);
        image[i] = value & fields[i].mask;
      end
      check_image("full write");
    end

    // byte strobes
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 12; i++) begin
        logic [31:0] value;
        logic [3:0] strobe;
        logic [31:0] byte_mask;
        value = $urandom();
        strobe = 4'(round);
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        randomize_timing();
        axi_write(fields[i].address, value, strobe);
        image[i] = ((image[i] & ~byte_mask) | (value & byte_mask)) & fields[i].mask;
      end
      check_image($sformatf("write with strobes %b", 4'(round)));
    end

    // writes to unknown addresses change nothing
    axi_write(12'h03c, 32'hffff_ffff);
    axi_write(12'h054, 32'hffff_ffff);
    axi_write(12'h040, 32'hffff_ffff);
    axi_write(12'hffc, 32'hffff_ffff);
    check_image("after writes to holes");
    expect_read(12'h040, 32'd0, "CYCLE_COUNT is read only");

    // a job: capture, address sum, clamp and tile code
    axi_write(12'h008, 32'd0);
    image[0] = 32'd0;
    program_job(40'h12_3456_7840, 32'h0000_0ff0, 9'd300, 4'd2);
    starts_before = job_starts;
    axi_write(12'h000, 32'd1);
    expect_read(12'h004, 32'd1, "STATUS while busy");
    check(job_starts == starts_before + 1, "no job_start after START");
    check(job_x_load_addr == 40'h12_3456_7840 + 40'h3fc0, $sformatf("x load address %h", job_x_load_addr));
    check(job_x_load_beats == 9'd256, $sformatf("beats %0d, expected 256", job_x_load_beats));
    check(job_tile_count == 2'd1, "tile code for 2");
    check(job_matrix_base == 40'hab_1234_5640 && job_y_base == 40'h12_0fed_cba0, "base addresses");
    check(job_record_count == 32'd1000 && job_row_count == 24'd77, "counts");

    // start while busy is ignored; a cfg change leaves the captured job alone
    axi_write(12'h034, 32'd5);
    axi_write(12'h000, 32'd1);
    check(job_starts == starts_before + 1, "START while busy started a job");
    check(job_x_load_beats == 9'd256, "captured job changed by a register write");

    // counters and errors while busy
    nonzero_expected = 0;
    replay_expected = 0;
    stall_expected = 0;
    @(negedge core_clk);
    for (int i = 0; i < 40; i++) begin
      nonzero_expected += i % 9;
      replay_expected += i % 5;
      stall_expected += (i % 3 == 0);
      feeder_nonzero_count_inc = 4'(i % 9);
      gather_replay_inc = 4'(i % 5);
      feeder_stall = (i % 3 == 0);
      feeder_column_error = (i == 17);
      collector_response_error = (i == 30);
      @(negedge core_clk);
    end
    feeder_nonzero_count_inc = 4'd0;
    gather_replay_inc = 4'd0;
    feeder_stall = 1'b0;
    feeder_column_error = 1'b0;
    collector_response_error = 1'b0;
    expect_read(12'h00c, 32'd2, "IRQ_STATUS while busy, ERROR set");
    check(!cfg_irq, "irq while busy");
    finish_job();
    expect_read(12'h004, 32'h0000_000e, "STATUS after the job");
    expect_read(12'h00c, 32'd3, "IRQ_STATUS after the job");
    check(done_pulses == 1, $sformatf("%0d done pulses", done_pulses));
    check(!cfg_irq, "irq while disabled");
    expect_read(12'h040, 32'(end_cycle - capture_cycle), "CYCLE_COUNT");
    expect_read(12'h044, 32'(nonzero_expected), "NONZERO_COUNT");
    expect_read(12'h048, 32'(replay_expected), "REPLAY_COUNT");
    expect_read(12'h04c, 32'(stall_expected), "STALL_COUNT");
    repeat (20) @(negedge core_clk);
    expect_read(12'h040, 32'(end_cycle - capture_cycle), "CYCLE_COUNT holds after the job");

    // interrupt and write-one-to-clear
    axi_write(12'h008, 32'd1);
    repeat (2) @(negedge cfg_clk);
    check(cfg_irq, "no irq when enabled");
    axi_write(12'h004, 32'h0000_0004);
    expect_read(12'h004, 32'h0000_000a, "STATUS after clearing COLUMN_ERROR");
    axi_write(12'h004, 32'h0000_0002, 4'he);
    expect_read(12'h004, 32'h0000_000a, "STATUS W1C without strobe");
    axi_write(12'h00c, 32'd1);
    repeat (2) @(negedge cfg_clk);
    check(!cfg_irq, "irq after IRQ_STATUS cleared");
    expect_read(12'h00c, 32'd2, "IRQ_STATUS after clearing DONE");
    axi_write(12'h00c, 32'd2);
    expect_read(12'h00c, 32'd0, "IRQ_STATUS after clearing ERROR");

    // next job: START clears the sticky bits and counters; tile and beat codes
    program_job(40'h00_0000_0000, 32'h0000_0010, 9'd5, 4'd1);
    axi_write(12'h000, 32'd1);
    check(job_x_load_beats == 9'd5 && job_tile_count == 2'd0, "beats 5, one tile");
    check(job_x_load_addr == 40'h40, "x load address with column base 16");
    expect_read(12'h004, 32'h0000_0001, "STATUS cleared by START");
    repeat (3) @(negedge core_clk);
    finish_job();
    expect_read(12'h048, 32'd0, "REPLAY_COUNT cleared by START");
    for (int code = 0; code < 16; code++) begin
      axi_write(12'h038, 32'(code));
      axi_write(12'h034, 32'(9'd256 + 9'(code)));
      axi_write(12'h000, 32'd1);
      check(job_tile_count == ((code == 1) ? 2'd0 : (code == 2) ? 2'd1 : 2'd2), $sformatf("tile code for %0d", code));
      check(job_x_load_beats == 9'd256, $sformatf("beats clamp for %0d", 256 + code));
      finish_job();
    end
    axi_write(12'h034, 32'd255);
    axi_write(12'h000, 32'd1);
    check(job_x_load_beats == 9'd255, "beats 255");
    finish_job();
    axi_write(12'h004, 32'h1f);
    axi_write(12'h00c, 32'h1);

    // core reset in mid-job aborts it
    axi_write(12'h000, 32'd1);
    repeat (10) @(negedge core_clk);
    core_reset(16);
    repeat (4) @(negedge cfg_clk);
    expect_read(12'h004, 32'h0000_0010, "STATUS after core reset");
    expect_read(12'h00c, 32'd1, "IRQ_STATUS after core reset");
    check(cfg_irq, "no irq after abort");
    axi_write(12'h00c, 32'h1);

    // START during core reset is lost and clears nothing
    fork
      core_reset(24);
      begin
        repeat (4) @(negedge cfg_clk);
        starts_before = job_starts;
        axi_write(12'h000, 32'd1);
      end
    join
    repeat (4) @(negedge cfg_clk);
    check(job_starts == starts_before, "START during core reset started a job");
    expect_read(12'h004, 32'h0000_0010, "STATUS after a START during core reset");
    axi_write(12'h004, 32'h1f);

    // access in the first cycle after the core reset
    fork
      core_reset(16);
      begin
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        starts_before = job_starts;
        axi_write(12'h000, 32'd1);
      end
    join
    check(job_starts == starts_before + 1, "START right after core reset lost");
    finish_job();
    axi_write(12'h004, 32'h1f);
    axi_write(12'h00c, 32'h1);

    // cfg reset alone: registers reset, the job runs on and its end is reported
    program_job(40'h00_0000_1000, 32'h0000_0000, 9'd7, 4'd8);
    axi_write(12'h000, 32'd1);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      begin
        axi_write(12'h028, 32'hcafe_f00d);
      end
      begin
        repeat (8) @(negedge cfg_clk);
        check(core_busy && job_x_load_beats == 9'd7 && job_tile_count == 2'd2, "job disturbed by cfg reset");
        cfg_rst_n = 1'b1;
      end
    join
    for (int i = 0; i < 12; i++) image[i] = 32'd0;
    image[7] = 32'hcafe_f00d;
    check_image("after cfg reset");
    expect_read(12'h004, 32'd1, "STATUS busy after cfg reset");
    finish_job();
    expect_read(12'h004, 32'h0000_0002, "STATUS after a job that outlived a cfg reset");
    expect_read(12'h00c, 32'd1, "IRQ_STATUS after a job that outlived a cfg reset");

    // both resets together
    axi_write(12'h000, 32'd1);
    fork
      core_reset(20);
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (10) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge cfg_clk);
    expect_read(12'h004, 32'd0, "STATUS after both resets");
    check(!core_busy, "busy after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
