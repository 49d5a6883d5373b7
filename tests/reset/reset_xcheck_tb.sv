`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CORE_HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;

  // cfg_clk rises with every second rising edge of core_clk
  initial begin
    #(CORE_HALF_PERIOD);
    forever begin
      cfg_clk = !cfg_clk;
      #(2 * CORE_HALF_PERIOD);
    end
  end

  // idle inputs
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic         rd_axi_arready = 1'b0;
  logic         rd_axi_rvalid = 1'b0;
  logic [511:0] rd_axi_rdata = '0;
  logic [3:0]   rd_axi_rid = '0;
  logic [1:0]   rd_axi_rresp = '0;
  logic         rd_axi_rlast = 1'b0;
  logic         wr_axi_awready = 1'b0;
  logic         wr_axi_wready = 1'b0;
  logic         wr_axi_bvalid = 1'b0;
  logic [3:0]   wr_axi_bid = '0;
  logic [1:0]   wr_axi_bresp = '0;
  logic         cfg_axi_awvalid = 1'b0;
  logic [11:0]  cfg_axi_awaddr = '0;
  logic         cfg_axi_wvalid = 1'b0;
  logic [31:0]  cfg_axi_wdata = '0;
  logic [3:0]   cfg_axi_wstrb = '0;
  logic         cfg_axi_bready = 1'b0;
  logic         cfg_axi_arvalid = 1'b0;
  logic [11:0]  cfg_axi_araddr = '0;
  logic         cfg_axi_rready = 1'b0;

  // outputs
  logic [19:0]  scan_out;
  logic         rd_axi_arvalid;
  logic [39:0]  rd_axi_araddr;
  logic [3:0]   rd_axi_arid;
  logic [7:0]   rd_axi_arlen;
  logic [2:0]   rd_axi_arsize;
  logic [1:0]   rd_axi_arburst;
  logic         rd_axi_rready;
  logic         wr_axi_awvalid;
  logic [39:0]  wr_axi_awaddr;
  logic [3:0]   wr_axi_awid;
  logic [7:0]   wr_axi_awlen;
  logic [2:0]   wr_axi_awsize;
  logic [1:0]   wr_axi_awburst;
  logic         wr_axi_wvalid;
  logic [255:0] wr_axi_wdata;
  logic [31:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_bready;
  logic         cfg_axi_awready;
  logic         cfg_axi_wready;
  logic         cfg_axi_bvalid;
  logic [1:0]   cfg_axi_bresp;
  logic         cfg_axi_arready;
  logic         cfg_axi_rvalid;
  logic [31:0]  cfg_axi_rdata;
  logic [1:0]   cfg_axi_rresp;
  logic         cfg_irq;

  spmv_cluster dut (.*);

  int errors = 0;
  int checked = 0;
  int unknown_samples [string];

  task automatic check_known(string name, logic [511:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        errors++;
        if (!unknown_samples.exists(name)) begin
          unknown_samples[name] = 0;
          $display("UNKNOWN %s[%0d] = %b at %0t ps", name, i, value[i], $time);
        end
        unknown_samples[name]++;
        return;
      end
    end
  endtask

  // control outputs, and address and length fields while their valid is high
  task automatic check_outputs();
    check_known("scan_out", 512'(scan_out), 20);
    check_known("rd_axi_arvalid", 512'(rd_axi_arvalid), 1);
    check_known("rd_axi_rready", 512'(rd_axi_rready), 1);
    check_known("wr_axi_awvalid", 512'(wr_axi_awvalid), 1);
    check_known("wr_axi_wvalid", 512'(wr_axi_wvalid), 1);
    check_known("wr_axi_wlast", 512'(wr_axi_wlast), 1);
    check_known("wr_axi_bready", 512'(wr_axi_bready), 1);
    check_known("cfg_axi_awready", 512'(cfg_axi_awready), 1);
    check_known("cfg_axi_wready", 512'(cfg_axi_wready), 1);
    check_known("cfg_axi_bvalid", 512'(cfg_axi_bvalid), 1);
    check_known("cfg_axi_arready", 512'(cfg_axi_arready), 1);
    check_known("cfg_axi_rvalid", 512'(cfg_axi_rvalid), 1);
    check_known("cfg_irq", 512'(cfg_irq), 1);
    if (rd_axi_arvalid === 1'b1) begin
      check_known("rd_axi_araddr", 512'(rd_axi_araddr), 40);
      check_known("rd_axi_arid", 512'(rd_axi_arid), 4);
      check_known("rd_axi_arlen", 512'(rd_axi_arlen), 8);
      check_known("rd_axi_arsize", 512'(rd_axi_arsize), 3);
      check_known("rd_axi_arburst", 512'(rd_axi_arburst), 2);
    end
    if (wr_axi_awvalid === 1'b1) begin
      check_known("wr_axi_awaddr", 512'(wr_axi_awaddr), 40);
      check_known("wr_axi_awid", 512'(wr_axi_awid), 4);
      check_known("wr_axi_awlen", 512'(wr_axi_awlen), 8);
      check_known("wr_axi_awsize", 512'(wr_axi_awsize), 3);
      check_known("wr_axi_awburst", 512'(wr_axi_awburst), 2);
    end
    if (wr_axi_wvalid === 1'b1) begin
      check_known("wr_axi_wstrb", 512'(wr_axi_wstrb), 32);
    end
    if (cfg_axi_bvalid === 1'b1) begin
      check_known("cfg_axi_bresp", 512'(cfg_axi_bresp), 2);
    end
    if (cfg_axi_rvalid === 1'b1) begin
      check_known("cfg_axi_rresp", 512'(cfg_axi_rresp), 2);
    end
    checked++;
  endtask

  initial begin
    // both resets from time 0 for the minimum length, released between clock edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at %0t ps after %0d core cycles", $time, RESET_CYCLES);

    // both clocks rise together, so the falling edge of core_clk sees every output settled
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end

    $display("%0d samples of the control outputs, %0d unknown", checked, errors);
    foreach (unknown_samples[name]) begin
      $display("%s unknown in %0d samples", name, unknown_samples[name]);
    end
    if (errors == 0 && checked == CHECK_CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #(2 * CORE_HALF_PERIOD * (RESET_CYCLES + CHECK_CYCLES + 100));
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
