`timescale 1ns/1ps

module throughput_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_ROWS = 20480;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;
  localparam logic [11:0] CYCLE_COUNT = 12'h040;
  localparam logic [11:0] NONZERO_COUNT = 12'h044;
  localparam logic [11:0] REPLAY_COUNT = 12'h048;
  localparam logic [11:0] STALL_COUNT = 12'h04c;
  localparam logic [11:0] JOB_ADDRESS [0:10] = '{
    12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038
  };

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  real  period_ns;
  longint core_cycle;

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
  logic         wr_axi_awready;
  logic [39:0]  wr_axi_awaddr;
  logic [3:0]   wr_axi_awid;
  logic [7:0]   wr_axi_awlen;
  logic [2:0]   wr_axi_awsize;
  logic [1:0]   wr_axi_awburst;
  logic         wr_axi_wvalid;
  logic         wr_axi_wready;
  logic [255:0] wr_axi_wdata;
  logic [31:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_bvalid;
  logic         wr_axi_bready;
  logic [3:0]   wr_axi_bid;
  logic [1:0]   wr_axi_bresp;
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

  // the NoC of the mixes: reads 10 to 20 cycles after AR, no write back-pressure, B 2 to 10
  // cycles after the last W
  int unsigned read_latency = 10;
  int unsigned read_extra_latency = 10;
  int unsigned response_latency = 2;
  int unsigned response_delay = 8;
  longint      x_region_start;
  longint      x_region_end;
  longint      matrix_region_start;
  longint      matrix_region_end;
  longint      y_region_start;
  longint      y_region_end;

  spmv_cluster dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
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

  noc_read_slave u_read_slave (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .latency(read_latency),
    .extra_latency(read_extra_latency),
    .gap_percent(0),
    .stall_percent(0),
    .x_start(x_region_start),
    .x_end(x_region_end),
    .matrix_start(matrix_region_start),
    .matrix_end(matrix_region_end),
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

  noc_write_slave u_write_slave (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .address_stall_percent(0),
    .data_stall_percent(0),
    .response_latency(response_latency),
    .response_delay(response_delay),
    .hold_period_beats(0),
    .hold_cycles(0),
    .y_start(y_region_start),
    .y_end(y_region_end),
    .error_burst(-1),
    .awvalid(wr_axi_awvalid),
    .awready(wr_axi_awready),
    .awaddr(wr_axi_awaddr),
    .awid(wr_axi_awid),
    .awlen(wr_axi_awlen),
    .awsize(wr_axi_awsize),
    .awburst(wr_axi_awburst),
    .wvalid(wr_axi_wvalid),
    .wready(wr_axi_wready),
    .wdata(wr_axi_wdata),
    .wstrb(wr_axi_wstrb),
    .wlast(wr_axi_wlast),
    .bvalid(wr_axi_bvalid),
    .bready(wr_axi_bready),
    .bid(wr_axi_bid),
    .bresp(wr_axi_bresp)
  );

  axi_lite_master u_cfg (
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

  spmv_port_monitor u_monitor (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .rd_axi_arvalid(rd_axi_arvalid),
    .rd_axi_arready(rd_axi_arready),
    .rd_axi_araddr(rd_axi_araddr),
    .rd_axi_arid(rd_axi_arid),
    .rd_axi_arlen(rd_axi_arlen),
    .rd_axi_arsize(rd_axi_arsize),
    .rd_axi_arburst(rd_axi_arburst),
    .rd_axi_rready(rd_axi_rready),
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
    .wr_axi_bready(wr_axi_bready),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(cfg_axi_bready),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq)
  );

  // clocks, cfg_clk rising on every second core_clk edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
  end

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void fail(string text);
    bench_report::fail(text);
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit completed;
    u_cfg.write(address, data, 4'hf, completed);
    if (!completed) begin
      fail($sformatf("configuration write %h cut short", address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit completed;
    u_cfg.read(address, data, completed);
    if (!completed) begin
      fail($sformatf("configuration read %h cut short", address));
    end
  endtask

  // the current case
  logic [31:0]  job [0:11];
  logic [511:0] matrix_beats [0:MAX_BEATS-1];
  logic [511:0] x_beats [0:255];
  logic [31:0]  y_expected [0:MAX_ROWS-1];
  logic [31:0]  row_nonzeros [0:MAX_ROWS-1];
  longint       y_base;
  int           row_count;
  int           matrix_beats_used;
  int           x_beats_used;
  longint       nonzero_total;
  string        case_folder;

  task automatic load_case(string name);
    string folder;
    longint matrix_base;
    longint x_base;
    longint record_count;
    longint x_address;
    folder = {case_folder, "/", name, "/"};
    $readmemh({folder, "job.hex"}, job);
    matrix_base = longint'({job[1][7:0], job[0][31:6], 6'd0});
    x_base = longint'({job[3][7:0], job[2][31:6], 6'd0});
    y_base = longint'({job[5][7:0], job[4][31:5], 5'd0});
    record_count = longint'(job[6]);
    row_count = int'(job[7][23:0]);
    x_beats_used = (job[9][8:0] > 256) ? 256 : int'(job[9][8:0]);
    matrix_beats_used = int'((record_count + 7) / 8);
    if (matrix_beats_used > MAX_BEATS || row_count > MAX_ROWS) begin
      fail($sformatf("%s: %0d beats and %0d rows, the bench takes %0d and %0d",
                     name, matrix_beats_used, row_count, MAX_BEATS, MAX_ROWS));
      return;
    end
    $readmemh({folder, "matrix.hex"}, matrix_beats, 0, matrix_beats_used - 1);
    if (x_beats_used > 0) begin
      $readmemh({folder, "x.hex"}, x_beats, 0, x_beats_used - 1);
    end
    $readmemh({folder, "y.hex"}, y_expected, 0, row_count - 1);
    $readmemh({folder, "rows.hex"}, row_nonzeros, 0, row_count - 1);
    nonzero_total = 0;
    for (int row = 0; row < row_count; row++) begin
      nonzero_total += longint'(row_nonzeros[row]);
    end

    noc_memory::clear();
    x_address = (x_base + 4 * longint'({job[8][31:4], 4'd0})) & 64'hff_ffff_ffff;
    for (int beat = 0; beat < matrix_beats_used; beat++) begin
      noc_memory::write_line(40'(matrix_base + 64 * beat), matrix_beats[beat]);
    end
    for (int beat = 0; beat < x_beats_used; beat++) begin
      noc_memory::write_line(40'(x_address + 64 * beat), x_beats[beat]);
    end
    x_region_start = x_address;
    x_region_end = x_address + 64 * x_beats_used;
    matrix_region_start = matrix_base;
    matrix_region_end = matrix_base + 64 * matrix_beats_used;
    y_region_start = y_base;
    y_region_end = y_base + 4 * row_count;
  endtask

  // rate over the y beats after the first, as the cluster testbench's workload figure
  function automatic longint beat_rate();
    int beats;
    longint nonzeros;
    longint cycles;
    beats = u_write_slave.log_cycle.size();
    nonzeros = 0;
    for (int beat = 1; beat < beats; beat++) begin
      for (int word = 0; word < 8; word++) begin
        if (u_write_slave.log_strobe[beat][4 * word]) begin
          nonzeros += longint'(row_nonzeros[(u_write_slave.log_address[beat] + 4 * word - y_base) / 4]);
        end
      end
    end
    cycles = u_write_slave.log_cycle[beats - 1] - u_write_slave.log_cycle[0];
    return (cycles > 0) ? (1000 * nonzeros) / cycles : 0;
  endfunction

  // the job being measured, for the probes of throughput_probes.sv
  logic  probing;
  string probe_name;

  initial probing = 1'b0;

  // one job, checked against the reference model's y
  task automatic run_job(string name, bit measured, longint floor);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] nonzeros;
    logic [31:0] replays;
    logic [31:0] stalls;
    longint deadline;
    int wrong;
    int errors;

    errors = bench_report::error_count;
    load_case(name);
    if (bench_report::error_count != errors) begin
      return;
    end
    for (int index = 0; index <= 10; index++) begin
      write_register(JOB_ADDRESS[index], job[index]);
    end
    write_register(IRQ_ENABLE, 32'h1);
    write_register(IRQ_STATUS, 32'h3);
    u_read_slave.clear_counts();
    u_write_slave.clear_log();
    write_register(CONTROL, 32'h1);

    probe_name = name;
    probing = measured;
    deadline = core_cycle + 20000 + 4 * longint'(matrix_beats_used + x_beats_used) + 2 * longint'(row_count);
    while (cfg_irq !== 1'b1) begin
      @(posedge cfg_clk);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: no interrupt by core cycle %0d", name, deadline));
        probing = 1'b0;
        return;
      end
    end
    probing = 1'b0;

    read_register(STATUS, status);
    read_register(CYCLE_COUNT, cycles);
    read_register(NONZERO_COUNT, nonzeros);
    read_register(REPLAY_COUNT, replays);
    read_register(STALL_COUNT, stalls);
    write_register(IRQ_STATUS, 32'h3);

    if ((status & 32'h1f) != (job[11] & 32'h1e)) begin
      fail($sformatf("%s: STATUS %h, expected %h", name, status, job[11]));
    end
    if (longint'(nonzeros) != nonzero_total) begin
      fail($sformatf("%s: NONZERO_COUNT %0d, the rows hold %0d", name, nonzeros, nonzero_total));
    end
    if (replays != 0) begin
      fail($sformatf("%s: REPLAY_COUNT %0d on a stream without bank conflicts", name, replays));
    end
    if (u_write_slave.open_bursts() != 0 || u_write_slave.unmatched_beats() != 0 || u_read_slave.outstanding() != 0) begin
      fail($sformatf("%s: NoC traffic left at the interrupt", name));
    end

    wrong = 0;
    for (int row = 0; row < row_count; row++) begin
      logic [31:0] word;
      word = noc_memory::read_word(40'(y_base + 4 * row));
      if (word !== y_expected[row]) begin
        if (wrong < 4) begin
          $display("  %s: y[%0d] is %h, expected %h", name, row, word, y_expected[row]);
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d rows of y differ from the model", name, wrong, row_count));
    end

    $display("case %s: %0d rows, %0d nonzeros, CYCLE_COUNT %0d, STALL_COUNT %0d, y %s", name, row_count,
             nonzeros, cycles, stalls, (wrong == 0) ? "as the model" : "wrong");
    if (measured) begin
      longint rate;
      rate = (cycles > 0) ? (1000 * longint'(nonzeros)) / longint'(cycles) : 0;
      $display("FIGURE %s nnz_per_kcycle %0d", name, rate);
      $display("FIGURE %s stall_count %0d", name, stalls);
      $display("FIGURE %s cycle_count %0d", name, cycles);
      $display("FIGURE %s nnz_per_kcycle_y_beats %0d", name, beat_rate());
      if (rate < floor) begin
        fail($sformatf("%s: %0d nonzeros per thousand cycles, below %0d", name, rate, floor));
      end
    end
  endtask

  initial begin
    string mix;
    string loader;
    longint floor;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    x_region_start = 0;
    x_region_end = 0;
    matrix_region_start = 0;
    matrix_region_end = 0;
    y_region_start = 0;
    y_region_end = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases/throughput";
    end
    if (!$value$plusargs("mix=%s", mix)) begin
      mix = "mix_a";
    end
    if (!$value$plusargs("loader=%s", loader)) begin
      loader = "x_block";
    end
    if (!$value$plusargs("floor=%d", floor)) begin
      floor = 7600;
    end
    fork
      run_clocks();
    join_none

    repeat (32) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    @(posedge cfg_clk);

    run_job(loader, 1'b0, 0);
    run_job(mix, 1'b1, floor);

    if (bench_report::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures", bench_report::error_count);
    end
    $finish;
  end

endmodule
