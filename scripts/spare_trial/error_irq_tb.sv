module error_irq_tb;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00c;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  logic        cfg_axi_awvalid = 1'b0;
  logic        cfg_axi_awready;
  logic [11:0] cfg_axi_awaddr = '0;
  logic        cfg_axi_wvalid = 1'b0;
  logic        cfg_axi_wready;
  logic [31:0] cfg_axi_wdata = '0;
  logic [3:0]  cfg_axi_wstrb = '0;
  logic        cfg_axi_bvalid;
  logic        cfg_axi_bready = 1'b1;
  logic [1:0]  cfg_axi_bresp;
  logic        cfg_axi_arvalid = 1'b0;
  logic        cfg_axi_arready;
  logic [11:0] cfg_axi_araddr = '0;
  logic        cfg_axi_rvalid;
  logic        cfg_axi_rready = 1'b1;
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
  logic        core_busy = 1'b0;
  logic        core_done = 1'b0;
  logic        core_in_reset = 1'b0;
  logic        core_column_error = 1'b0;
  logic        core_response_error = 1'b0;
  logic [31:0] core_cycle_count = '0;
  logic [31:0] core_nonzero_count = '0;
  logic [31:0] core_replay_count = '0;
  logic [31:0] core_stall_count = '0;

  cfg_regs #(
    .CONTEXTS(16)
  ) u_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .*
  );

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    @(negedge clk);
    cfg_axi_awvalid = 1'b1;
    cfg_axi_awaddr = address;
    cfg_axi_wvalid = 1'b1;
    cfg_axi_wdata = data;
    cfg_axi_wstrb = strobe;
    while (!(cfg_axi_awready && cfg_axi_wready)) @(negedge clk);
    @(negedge clk);
    cfg_axi_awvalid = 1'b0;
    cfg_axi_wvalid = 1'b0;
    while (!cfg_axi_bvalid) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    @(negedge clk);
    cfg_axi_arvalid = 1'b1;
    cfg_axi_araddr = address;
    while (!cfg_axi_arready) @(negedge clk);
    @(negedge clk);
    cfg_axi_arvalid = 1'b0;
    while (!cfg_axi_rvalid) @(negedge clk);
    check(cfg_axi_rdata === expected, $sformatf("%s: 0x%03h read %h, expected %h", what, address, cfg_axi_rdata, expected));
    @(negedge clk);
  endtask

  // bit 1 of IRQ_STATUS must rise exactly with an error bit of STATUS, and cfg_irq a cycle later
  logic column_before;
  logic response_before;
  logic error_before;
  logic [1:0] irq_expected;

  always @(posedge clk) begin
    column_before <= u_cfg.status_column_error;
    response_before <= u_cfg.status_response_error;
    error_before <= u_cfg.irq_status[1];
    irq_expected <= u_cfg.irq_status & u_cfg.irq_enable;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if ((u_cfg.status_column_error && !column_before) || (u_cfg.status_response_error && !response_before)) begin
        check(u_cfg.irq_status[1] === 1'b1, "IRQ_STATUS.ERROR not set with a rising STATUS error bit");
      end
      else if (u_cfg.irq_status[1] && !error_before) begin
        check(1'b0, "IRQ_STATUS.ERROR set without a rising STATUS error bit");
      end
      check(cfg_irq === (irq_expected != 2'b00), "cfg_irq is not the OR of the enabled bits");
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_read(IRQ_ENABLE, 32'h0, "enable after reset");
    expect_read(IRQ_STATUS, 32'h0, "status after reset");

    // enable bits
    axi_write(IRQ_ENABLE, 32'h3);
    expect_read(IRQ_ENABLE, 32'h3, "both enables");
    axi_write(IRQ_ENABLE, 32'h0, 4'he);
    expect_read(IRQ_ENABLE, 32'h3, "enables kept without strobe 0");
    axi_write(IRQ_ENABLE, 32'h1);
    expect_read(IRQ_ENABLE, 32'h1, "done enable only");

    // a column error sets ERROR once, a held level does not set it again
    @(negedge clk);
    core_column_error = 1'b1;
    repeat (3) @(negedge clk);
    expect_read(IRQ_STATUS, 32'h2, "error after a column error");
    expect_read(STATUS, 32'h4, "column error in STATUS");
    check(cfg_irq === 1'b0, "cfg_irq with ERROR disabled");
    axi_write(IRQ_ENABLE, 32'h3);
    repeat (2) @(negedge clk);
    check(cfg_irq === 1'b1, "cfg_irq with ERROR enabled");
    axi_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h2, "W1C of bit 0 keeps ERROR");
    axi_write(IRQ_STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h0, "W1C of ERROR");
    axi_write(STATUS, 32'h4);
    repeat (4) @(negedge clk);
    expect_read(IRQ_STATUS, 32'h0, "no ERROR from a held column error");
    check(cfg_irq === 1'b0, "cfg_irq after the clears");

    // a response error while the column error bit is still clear
    core_response_error = 1'b1;
    repeat (3) @(negedge clk);
    expect_read(IRQ_STATUS, 32'h2, "error after a response error");
    expect_read(STATUS, 32'h8, "response error in STATUS");

    // a new job clears STATUS; the core errors fall and a new column error rises
    core_column_error = 1'b0;
    core_response_error = 1'b0;
    axi_write(IRQ_STATUS, 32'h2);
    axi_write(CONTROL, 32'h1);
    core_busy = 1'b1;
    expect_read(STATUS, 32'h1, "errors cleared by the start");
    repeat (2) @(negedge clk);
    core_column_error = 1'b1;
    repeat (2) @(negedge clk);
    expect_read(IRQ_STATUS, 32'h2, "error in the second job");

    // set wins over a clear of the same cycle
    axi_write(IRQ_STATUS, 32'h2);
    core_column_error = 1'b0;
    core_busy = 1'b0;
    axi_write(STATUS, 32'hc);
    fork
      axi_write(IRQ_STATUS, 32'h2);
      begin
        while (!(u_cfg.address_held && u_cfg.data_held)) @(negedge clk);
        core_response_error = 1'b1;
      end
    join
    check(u_cfg.write_word == 10'h003, "clear and error not in one cycle");
    expect_read(IRQ_STATUS, 32'h2, "set wins over clear");

    // bit 0 as before, beside ERROR
    @(negedge clk);
    core_done = 1'b1;
    @(negedge clk);
    core_done = 1'b0;
    expect_read(IRQ_STATUS, 32'h3, "done and error");
    axi_write(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h0, "both cleared");
    repeat (2) @(negedge clk);
    check(cfg_irq === 1'b0, "cfg_irq after both cleared");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
