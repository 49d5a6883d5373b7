`timescale 1ns/1ps

module port_defects_tb;

  localparam real HALF_NS = 0.588;
  localparam real QUARTER_NS = 0.294;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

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
  logic [3:0]   wr_axi_bid = 4'd0;
  logic [1:0]   wr_axi_bresp = 2'b00;
  logic         cfg_axi_awvalid;
  logic         cfg_axi_awready;
  logic [11:0]  cfg_axi_awaddr;
  logic         cfg_axi_wvalid;
  logic         cfg_axi_wready;
  logic [31:0]  cfg_axi_wdata;
  logic [3:0]   cfg_axi_wstrb;
  logic         cfg_axi_bvalid;
  logic         cfg_axi_bready;
  logic [1:0]   cfg_axi_bresp;
  logic         cfg_axi_arvalid;
  logic         cfg_axi_arready;
  logic [11:0]  cfg_axi_araddr;
  logic         cfg_axi_rvalid;
  logic         cfg_axi_rready;
  logic [31:0]  cfg_axi_rdata;
  logic [1:0]   cfg_axi_rresp;
  logic         cfg_irq;
  logic [19:0]  scan_out;

  spmv_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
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
    .wr_axi_awvalid(wr_axi_awvalid),
    .wr_axi_awready(wr_axi_awready),
    .wr_axi_awaddr(wr_axi_awaddr),
    .wr_axi_awid(wr_axi_awid),
    .wr_axi_awlen(wr_axi_awlen),
    .wr_axi_awsize(wr_axi_awsize),
    .wr_axi_awburst(wr_axi_awburst),
    .wr_axi_wvalid(wr_axi_wvalid),
    .wr_axi_wready(wr_axi_wready),
    .wr_axi_wdata(wr_axi_wdata),
    .wr_axi_wstrb(wr_axi_wstrb),
    .wr_axi_wlast(wr_axi_wlast),
    .wr_axi_bvalid(wr_axi_bvalid),
    .wr_axi_bready(wr_axi_bready),
    .wr_axi_bid(wr_axi_bid),
    .wr_axi_bresp(wr_axi_bresp),
    .cfg_axi_awvalid(cfg_axi_awvalid),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_awaddr(cfg_axi_awaddr),
    .cfg_axi_wvalid(cfg_axi_wvalid),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_wdata(cfg_axi_wdata),
    .cfg_axi_wstrb(cfg_axi_wstrb),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(cfg_axi_bready),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arvalid(cfg_axi_arvalid),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_araddr(cfg_axi_araddr),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq)
  );

  // job windows that the read slave checks its bursts against
  longint x_start = 0;
  longint x_end = 0;
  longint matrix_start = 0;
  longint matrix_end = 0;

  noc_read_slave u_read (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .latency(10),
    .extra_latency(0),
    .gap_percent(0),
    .stall_percent(0),
    .x_start(x_start),
    .x_end(x_end),
    .matrix_start(matrix_start),
    .matrix_end(matrix_end),
    .error_beat(-1),
    .arvalid(rd_axi_arvalid),
    .arready(rd_axi_arready),
    .araddr(rd_axi_araddr),
    .arid(rd_axi_arid),
    .arlen(rd_axi_arlen),
    .arsize(rd_axi_arsize),
    .arburst(rd_axi_arburst),
    .rvalid(rd_axi_rvalid),
    .rready(rd_axi_rready),
    .rdata(rd_axi_rdata),
    .rid(rd_axi_rid),
    .rresp(rd_axi_rresp),
    .rlast(rd_axi_rlast)
  );

  axi_lite_master u_master (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .awvalid(cfg_axi_awvalid),
    .awready(cfg_axi_awready),
    .awaddr(cfg_axi_awaddr),
    .wvalid(cfg_axi_wvalid),
    .wready(cfg_axi_wready),
    .wdata(cfg_axi_wdata),
    .wstrb(cfg_axi_wstrb),
    .bvalid(cfg_axi_bvalid),
    .bready(cfg_axi_bready),
    .bresp(cfg_axi_bresp),
    .arvalid(cfg_axi_arvalid),
    .arready(cfg_axi_arready),
    .araddr(cfg_axi_araddr),
    .rvalid(cfg_axi_rvalid),
    .rready(cfg_axi_rready),
    .rdata(cfg_axi_rdata),
    .rresp(cfg_axi_rresp)
  );

  string test_name = "";
  longint core_cycle = 0;
  int cfg_cycle = 0;
  longint watchdog_cycles = 400000;

  function automatic void fail(string text);
    bench_report::fail($sformatf("%s: %s, core cycle %0d", test_name, text, core_cycle));
  endfunction

  // cfg_clk rises on every second rising edge of core_clk
  initial begin
    forever begin
      #(HALF_NS);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(HALF_NS);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == watchdog_cycles) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // edges of the last rises of bvalid and cfg_irq, in both clocks, and read bursts since a mark
  int     bvalid_cfg = -1;
  longint bvalid_core = -1;
  int     irq_cfg = -1;
  longint irq_core = -1;
  int     irq_rises = 0;
  int     read_bursts = 0;
  logic   bvalid_before = 1'b0;
  logic   irq_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
      bvalid_cfg = cfg_cycle - 1;
      bvalid_core = core_cycle - 1;
    end
    if (cfg_irq === 1'b1 && irq_before !== 1'b1) begin
      irq_cfg = cfg_cycle - 1;
      irq_core = core_cycle - 1;
      irq_rises++;
    end
    bvalid_before = cfg_axi_bvalid;
    irq_before = cfg_irq;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && rd_axi_arvalid && rd_axi_arready) begin
      read_bursts++;
    end
  end

  // write slave: W may be taken ahead of AW, and AWREADY can wait for a number of W beats
  int aw_after_w = -1;
  int b_delay_shift = 0;
  int aw_beats = 0;
  int w_beats = 0;
  int lead_most = 0;
  int lead_failures = 0;
  bit lead_check = 1'b0;
  int burst_count = 0;
  int burst_beats [$];
  int beat_in_burst = 0;
  longint response_due [$];
  longint y_start = 0;
  longint y_end = 0;

  function automatic void clear_write_counts();
    aw_beats = 0;
    w_beats = 0;
    lead_most = 0;
    burst_count = 0;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_axi_awready <= 1'b0;
      wr_axi_wready <= 1'b0;
      wr_axi_bvalid <= 1'b0;
      burst_beats.delete();
      response_due.delete();
      beat_in_burst = 0;
    end
    else begin
      if (wr_axi_awvalid && wr_axi_awready) begin
        longint start;
        start = longint'(wr_axi_awaddr);
        if (start < y_start || start + 32 * (int'(wr_axi_awlen) + 1) > y_end) begin
          fail($sformatf("write burst at %h of %0d beats outside the y beats %h..%h", wr_axi_awaddr, int'(wr_axi_awlen) + 1,
            y_start, y_end));
        end
        if ((start >> 12) != ((start + 32 * (int'(wr_axi_awlen) + 1) - 1) >> 12)) begin
          fail($sformatf("write burst at %h crosses 4 KB", wr_axi_awaddr));
        end
        aw_beats += int'(wr_axi_awlen) + 1;
        burst_beats.push_back(int'(wr_axi_awlen) + 1);
      end
      if (wr_axi_wvalid && wr_axi_wready) begin
        w_beats++;
      end
      if (aw_beats - w_beats > lead_most) begin
        lead_most = aw_beats - w_beats;
        if (lead_check && lead_most > 32 && lead_failures < 3) begin
          lead_failures++;
          fail($sformatf("AW leads W by %0d beats at the ports (%0d AW beats, %0d W beats), limit 32", lead_most, aw_beats,
            w_beats));
        end
      end

      // responses in order, 2 to 10 cycles after the burst's last W beat and its AW
      if (wr_axi_wvalid && wr_axi_wready) begin
        beat_in_burst++;
      end
      while (burst_beats.size() > 0 && beat_in_burst >= burst_beats[0]) begin
        beat_in_burst -= burst_beats[0];
        void'(burst_beats.pop_front());
        response_due.push_back(core_cycle + 2 + b_delay_shift + (burst_count % 9));
        burst_count++;
      end
      if (wr_axi_bvalid && wr_axi_bready) begin
        wr_axi_bvalid <= 1'b0;
      end
      if (!(wr_axi_bvalid && !wr_axi_bready) && response_due.size() > 0 && response_due[0] <= core_cycle) begin
        void'(response_due.pop_front());
        wr_axi_bvalid <= 1'b1;
        wr_axi_bresp <= 2'b00;
      end
      wr_axi_wready <= 1'b1;
      wr_axi_awready <= (aw_after_w < 0) || (w_beats >= aw_after_w);
    end
  end

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit completed;
    u_master.write(address, data, 4'hf, completed);
    if (!completed) fail($sformatf("write of %h to %h not completed", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit completed;
    u_master.read(address, data, completed);
    if (!completed) fail($sformatf("read of %h not completed", address));
  endtask

  task automatic core_reset(int cycles);
    #(QUARTER_NS);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(QUARTER_NS);
    core_rst_n = 1'b1;
  endtask

  // jobs in memory: x of 64 entries of 1.0, records of value 1.0 in rows of given lengths
  localparam longint MATRIX_BASE = 40'h01_0000_0000;
  localparam longint X_BASE = 40'h02_0000_0000;

  int     job_records;
  int     job_rows;
  int     job_x_beats;
  longint job_y_base;

  function automatic void place_job(int rows, int short_length, int long_length, int long_every, int x_beats,
                                    longint y_base, bit column_errors);
    int slot;
    logic [511:0] line;
    noc_memory::clear();
    for (int beat = 0; beat < x_beats; beat++) begin
      noc_memory::write_line(40'(X_BASE + 64 * beat), {16{32'h3f80_0000}});
    end
    slot = 0;
    line = '0;
    for (int row = 0; row < rows; row++) begin
      int length;
      length = (long_every > 0 && row % long_every == long_every - 1) ? long_length : short_length;
      for (int k = 0; k < ((length == 0) ? 1 : length); k++) begin
        logic [63:0] record;
        logic [15:0] column;
        column = 16'((row * 7 + k * 13) % 64);
        if (length == 0) begin
          record = {14'd0, 1'b0, 1'b1, 16'd0, 32'd0};
        end
        else begin
          record = {14'd0, 1'b1, k == length - 1, column, 32'h3f80_0000};
        end
        line[64 * (slot % 8) +: 64] = record;
        slot++;
        if (slot % 8 == 0) begin
          noc_memory::write_line(40'(MATRIX_BASE + 64 * (slot / 8 - 1)), line);
          line = '0;
        end
      end
    end
    if (slot % 8 != 0) begin
      noc_memory::write_line(40'(MATRIX_BASE + 64 * (slot / 8)), line);
    end

    // a column of 5,000 in the first and the last record
    if (column_errors) begin
      logic [511:0] first;
      logic [511:0] last;
      first = noc_memory::read_line(40'(MATRIX_BASE));
      first[47:32] = 16'd5000;
      noc_memory::write_line(40'(MATRIX_BASE), first);
      last = noc_memory::read_line(40'(MATRIX_BASE + 64 * ((slot - 1) / 8)));
      last[64 * ((slot - 1) % 8) + 32 +: 16] = 16'd5000;
      noc_memory::write_line(40'(MATRIX_BASE + 64 * ((slot - 1) / 8)), last);
    end

    job_records = slot;
    job_rows = rows;
    job_x_beats = x_beats;
    job_y_base = y_base;
    x_start = X_BASE;
    x_end = X_BASE + 64 * x_beats;
    matrix_start = MATRIX_BASE;
    matrix_end = MATRIX_BASE + 64 * ((slot + 7) / 8);
    y_start = y_base;
    y_end = y_base + 32 * ((rows + 7) / 8);
  endfunction

  task automatic program_job(logic [1:0] irq_enable);
    reg_write(12'h010, 32'(MATRIX_BASE));
    reg_write(12'h014, 32'(MATRIX_BASE >> 32));
    reg_write(12'h018, 32'(X_BASE));
    reg_write(12'h01c, 32'(X_BASE >> 32));
    reg_write(12'h020, 32'(job_y_base));
    reg_write(12'h024, 32'(job_y_base >> 32));
    reg_write(12'h028, 32'(job_records));
    reg_write(12'h02c, 32'(job_rows));
    reg_write(12'h030, 32'd0);
    reg_write(12'h034, 32'(job_x_beats));
    reg_write(12'h038, 32'd8);
    reg_write(12'h008, {30'd0, irq_enable});
  endtask

  // STATUS polled deadline BUSY falls, or a failure after a number of core cycles
  task automatic wait_end(longint limit, output logic [31:0] status);
    longint deadline;
    deadline = core_cycle + limit;
    status = 32'h1;
    while (status[0] && core_cycle < deadline) begin
      reg_read(12'h004, status);
    end
    if (status[0]) begin
      fail($sformatf("job never ended: BUSY after %0d core cycles, %0d AW beats and %0d W beats of %0d taken", limit, aw_beats,
        w_beats, (job_rows + 7) / 8));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: %03h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic clear_status();
    reg_write(12'h004, 32'h1f);
    reg_write(12'h00c, 32'h3);
  endtask

  // a short job, whose x load leaves the banks known for the jobs after it
  task automatic short_job(logic [1:0] irq_enable);
    logic [31:0] status;
    place_job(64, 4, 4, 0, 4, 40'h03_0000_0000, 1'b0);
    program_job(irq_enable);
    reg_write(12'h000, 32'd1);
    wait_end(20000, status);
  endtask

  task automatic check_job_end(string what);
    logic [31:0] status;
    wait_end(20000, status);
    if (status !== 32'h2) fail($sformatf("%s: STATUS %h at the end, expected 0x02", what, status));
    if (aw_beats != (job_rows + 7) / 8 || w_beats != (job_rows + 7) / 8) begin
      fail($sformatf("%s: %0d AW beats and %0d W beats, expected %0d", what, aw_beats, w_beats, (job_rows + 7) / 8));
    end
  endtask

  // 1A: AW lead at a job's first y beats, three bursts of 16, 10 and 16 beats
  task automatic test_lead();
    lead_check = 1'b1;
    short_job(2'd0);
    place_job(3000, 4, 4, 0, 0, 40'h01_2345_0cc0, 1'b0);
    program_job(2'd0);
    clear_status();
    clear_write_counts();
    reg_write(12'h000, 32'd1);
    check_job_end("3,000 rows of four nonzeros");
    $display("3,000 rows: AW lead up to %0d beats", lead_most);
  endtask

  // 1B: 17 W beats taken before the slave takes any AW
  task automatic test_w_first();
    lead_check = 1'b1;
    place_job(600, 0, 0, 0, 0, 40'h20_ffff_e940, 1'b0);
    program_job(2'd0);
    clear_write_counts();
    aw_after_w = 17;
    reg_write(12'h000, 32'd1);
    check_job_end("600 empty rows, 17 W beats ahead");
    $display("600 empty rows: AW lead up to %0d beats", lead_most);
  endtask

  // the job of the timing sweeps, started a fixed number of cfg cycles after a core reset
  task automatic timed_start(logic [1:0] irq_enable);
    core_reset(16);
    repeat (8) @(posedge cfg_clk);
    clear_status();
    reg_write(12'h008, {30'd0, irq_enable});
    clear_write_counts();
    @(posedge cfg_clk);
    reg_write(12'h000, 32'd1);
  endtask

  // 2: STATUS read back to back across a job's end, and a START next to the DONE edge
  task automatic test_done();
    int done_from_start;
    int write_cfg_cycles;
    int issued_at;
    bit at_edge_seen;
    bit before_edge_seen;
    logic [31:0] status;

    short_job(2'd1);
    place_job(64, 4, 4, 0, 0, 40'h03_0000_0000, 1'b0);
    program_job(2'd1);

    for (int shift = 0; shift < 2; shift++) begin
      b_delay_shift = shift;

      // the DONE edge is the cfg edge before cfg_irq rises
      irq_cfg = -1;
      timed_start(2'd1);
      wait_end(20000, status);
      repeat (4) @(posedge cfg_clk);
      done_from_start = irq_cfg - 1 - bvalid_cfg;
      issued_at = cfg_cycle;
      reg_write(12'h008, 32'd1);
      write_cfg_cycles = bvalid_cfg - issued_at;
      $display("B delay +%0d: DONE edge %0d cfg cycles after START's bvalid, a write takes %0d cfg cycles to bvalid", shift,
        done_from_start, write_cfg_cycles);

      // reads back to back from 16 cfg cycles before the DONE edge, at each phase
      for (int phase = 0; phase < 6; phase++) begin
        int start_cfg;
        bit busy_seen;
        bit done_seen;
        timed_start(2'd1);
        start_cfg = bvalid_cfg;
        while (cfg_cycle < start_cfg + done_from_start - 16 + phase) @(posedge cfg_clk);
        busy_seen = 1'b0;
        done_seen = 1'b0;
        for (int read = 0; read < 10; read++) begin
          reg_read(12'h004, status);
          if (status == 32'h1 && !done_seen) begin
            busy_seen = 1'b1;
          end
          else if (status == 32'h2) begin
            done_seen = 1'b1;
          end
          else begin
            fail($sformatf("B delay +%0d, phase %0d, read %0d: STATUS read %h across the job's end, expected BUSY or DONE", shift,
              phase, read, status));
          end
        end
        if (!(busy_seen && done_seen)) begin
          fail($sformatf("B delay +%0d, phase %0d: reads saw BUSY %0d and DONE %0d", shift, phase, busy_seen, done_seen));
        end
      end

      // START with bvalid from 3 cfg cycles before to 2 after the DONE edge
      at_edge_seen = 1'b0;
      before_edge_seen = 1'b0;
      for (int offset = -3; offset <= 2; offset++) begin
        int start_cfg;
        int done_edge;
        int bursts;
        irq_cfg = -1;
        timed_start(2'd1);
        start_cfg = bvalid_cfg;
        while (cfg_cycle < start_cfg + done_from_start + offset - write_cfg_cycles) @(posedge cfg_clk);
        bursts = read_bursts;
        reg_write(12'h000, 32'd1);
        repeat (8) @(posedge cfg_clk);
        if (irq_cfg < 0) begin
          fail($sformatf("B delay +%0d, START offset %0d: no cfg_irq at the job's end", shift, offset));
          continue;
        end
        done_edge = irq_cfg - 1;
        if (bvalid_cfg == done_edge) at_edge_seen = 1'b1;
        if (bvalid_cfg == done_edge - 1) before_edge_seen = 1'b1;
        if (bvalid_cfg <= done_edge) begin
          repeat (100) @(posedge core_clk);
          reg_read(12'h004, status);
          if (status !== 32'h2 || read_bursts != bursts) begin
            fail($sformatf("B delay +%0d: START with bvalid %0d cfg cycles before the DONE edge was taken: STATUS %h, %0d read bursts after it",
              shift, done_edge - bvalid_cfg, status, read_bursts - bursts));
          end
        end
        else begin
          reg_read(12'h004, status);
          if (status !== 32'h1) begin
            fail($sformatf("B delay +%0d: START %0d cfg cycles after the DONE edge was ignored: STATUS %h", shift,
              bvalid_cfg - done_edge, status));
          end
        end
        wait_end(20000, status);
      end
      if (!(at_edge_seen && before_edge_seen)) begin
        fail($sformatf("B delay +%0d: no START met the DONE edge (%0d) or the cycle before it (%0d)", shift, at_edge_seen,
          before_edge_seen));
      end
    end
  endtask

  // 3: a core reset of 16 cycles from 8 core cycles before to 8 after START's bvalid, after a
  // job that left DONE; then at every core cycle around a job's end
  task automatic test_core_reset();
    int write_core_cycles;
    longint issued_at;
    longint done_from_start;
    logic [31:0] status;
    logic [31:0] irq_status;

    short_job(2'd3);
    place_job(64, 4, 4, 0, 0, 40'h03_0000_0000, 1'b0);
    program_job(2'd3);
    @(posedge cfg_clk);
    issued_at = core_cycle;
    reg_write(12'h008, 32'd3);
    write_core_cycles = int'(bvalid_core - issued_at);

    for (int offset = -8; offset <= 8; offset++) begin
      int write_at;
      int reset_at;
      int bursts;
      longint reset_core;
      clear_status();
      reg_write(12'h000, 32'd1);
      wait_end(20000, status);
      reg_write(12'h00c, 32'h1);
      write_at = (write_core_cycles + offset < 0) ? -(write_core_cycles + offset) : 0;
      reset_at = write_at + write_core_cycles + offset;
      @(posedge cfg_clk);
      issued_at = core_cycle;
      bursts = read_bursts;
      fork
        begin
          repeat (write_at) @(posedge core_clk);
          reg_write(12'h000, 32'd1);
        end
        begin
          repeat (reset_at) @(posedge core_clk);
          reset_core = core_cycle;
          core_reset(16);
        end
      join
      repeat (10) @(posedge cfg_clk);
      reg_read(12'h004, status);
      reg_read(12'h00c, irq_status);
      $display("reset %0d core cycles from START's bvalid: %s", reset_core - bvalid_core,
        status == 32'h2 ? "START ignored" : status == 32'h10 ? "job aborted" : "neither");
      if (status == 32'h2) begin
        if (irq_status != 32'h0 || cfg_irq !== 1'b0 || read_bursts != bursts) begin
          fail($sformatf("reset %0d core cycles from START's bvalid: START ignored, but IRQ_STATUS %h, cfg_irq %b, %0d read bursts",
            reset_core - bvalid_core, irq_status, cfg_irq, read_bursts - bursts));
        end
      end
      else if (status != 32'h10 || irq_status != 32'h1 || cfg_irq !== 1'b1) begin
        fail($sformatf("reset %0d core cycles from START's bvalid: STATUS %h, IRQ_STATUS %h, cfg_irq %b, expected DONE kept or an abort",
          reset_core - bvalid_core, status, irq_status, cfg_irq));
      end
    end

    // the job's length from START's bvalid to the rise of cfg_irq
    irq_core = -1;
    timed_start(2'd1);
    wait_end(20000, status);
    repeat (4) @(posedge cfg_clk);
    done_from_start = irq_core - bvalid_core;
    for (int offset = -12; offset <= 6; offset++) begin
      longint start_core;
      timed_start(2'd1);
      start_core = bvalid_core;
      while (core_cycle < start_core + done_from_start + offset) @(posedge core_clk);
      core_reset(16);
      repeat (10) @(posedge cfg_clk);
      reg_read(12'h004, status);
      reg_read(12'h00c, irq_status);
      if (!((status == 32'h2 || status == 32'h10) && irq_status == 32'h1 && cfg_irq === 1'b1)) begin
        fail($sformatf("reset %0d core cycles from cfg_irq's rise: STATUS %h, IRQ_STATUS %h, cfg_irq %b, expected one of DONE and ABORT",
          offset, status, irq_status, cfg_irq));
      end
    end
  endtask

  // 4: column errors in the first and the last record; the first is acknowledged by writing 1,
  // or followed by a cfg reset
  task automatic test_error(bit cfg_reset);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint deadline;
    short_job(2'd0);
    place_job(1000, 8, 9, 5, 0, 40'h04_0000_0000, 1'b1);
    program_job(2'd2);
    clear_status();
    irq_rises = 0;
    reg_write(12'h000, 32'd1);
    deadline = core_cycle + 20000;
    while (cfg_irq !== 1'b1 && core_cycle < deadline) @(posedge cfg_clk);
    if (cfg_irq !== 1'b1) begin
      fail("no error interrupt");
      return;
    end
    if (cfg_reset) begin
      #(QUARTER_NS);
      cfg_rst_n = 1'b0;
      repeat (8) @(posedge cfg_clk);
      #(QUARTER_NS);
      cfg_rst_n = 1'b1;
      repeat (2) @(posedge cfg_clk);
      reg_write(12'h008, 32'd3);
    end
    else begin
      reg_write(12'h004, 32'h4);
      reg_write(12'h00c, 32'h2);
    end
    reg_read(12'h004, status);
    if (status !== 32'h1) fail($sformatf("STATUS %h after the first error was %s, expected BUSY alone", status,
      cfg_reset ? "followed by a cfg reset" : "acknowledged"));
    wait_end(40000, status);
    repeat (4) @(posedge cfg_clk);
    reg_read(12'h00c, irq_status);
    if (status !== 32'h6 || irq_status !== 32'h3) begin
      fail($sformatf("STATUS %h and IRQ_STATUS %h at the end, expected 0x06 and 0x3: the column error in the last record beat after %s was lost",
        status, irq_status, cfg_reset ? "a cfg reset" : "a write of 1 to STATUS.COLUMN_ERROR"));
    end
    if (!cfg_reset && irq_rises != 2) fail($sformatf("cfg_irq rose %0d times, expected twice", irq_rises));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    repeat (20) @(posedge core_clk);
    #(QUARTER_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    case (test_name)
      "lead": test_lead();
      "w_first": test_w_first();
      "done": test_done();
      "core_reset": test_core_reset();
      "error_clear": test_error(1'b0);
      "error_cfg_reset": test_error(1'b1);
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10) @(posedge cfg_clk);
    if (bench_report::error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", bench_report::error_count);
    end
    $finish;
  end

endmodule
