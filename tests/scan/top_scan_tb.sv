`timescale 1ns / 1ps

module top_scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_CYCLES = 400;

  logic clock = 1'b0;

  // shift mode runs both clocks at 100 MHz, in phase
  always #5 clock = !clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  spmv_cluster dut (
    .core_clk(clock),
    .cfg_clk(clock),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_axi_awvalid(1'b0),
    .cfg_axi_awready(),
    .cfg_axi_awaddr(12'd0),
    .cfg_axi_wvalid(1'b0),
    .cfg_axi_wready(),
    .cfg_axi_wdata(32'd0),
    .cfg_axi_wstrb(4'd0),
    .cfg_axi_bvalid(),
    .cfg_axi_bready(1'b0),
    .cfg_axi_bresp(),
    .cfg_axi_arvalid(1'b0),
    .cfg_axi_arready(),
    .cfg_axi_araddr(12'd0),
    .cfg_axi_rvalid(),
    .cfg_axi_rready(1'b0),
    .cfg_axi_rdata(),
    .cfg_axi_rresp(),
    .cfg_irq(),
    .rd_axi_arvalid(),
    .rd_axi_arready(1'b0),
    .rd_axi_araddr(),
    .rd_axi_arburst(),
    .rd_axi_arid(),
    .rd_axi_arlen(),
    .rd_axi_arsize(),
    .rd_axi_rvalid(1'b0),
    .rd_axi_rready(),
    .rd_axi_rdata(512'd0),
    .rd_axi_rid(4'd0),
    .rd_axi_rresp(2'd0),
    .rd_axi_rlast(1'b0),
    .wr_axi_awvalid(),
    .wr_axi_awready(1'b0),
    .wr_axi_awaddr(),
    .wr_axi_awburst(),
    .wr_axi_awid(),
    .wr_axi_awlen(),
    .wr_axi_awsize(),
    .wr_axi_wvalid(),
    .wr_axi_wready(1'b0),
    .wr_axi_wdata(),
    .wr_axi_wstrb(),
    .wr_axi_wlast(),
    .wr_axi_bvalid(1'b0),
    .wr_axi_bready(),
    .wr_axi_bid(4'd0),
    .wr_axi_bresp(2'd0)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int cycles;
  int errors = 0;

  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("BENCH FAIL no length or inversion given for chain %0d", k);
        $fatal(1);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("BENCH FAIL chain %0d length %0d", k, length[k]);
        $fatal(1);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      seen[k] = new[cycles];
    end

    // output sampled after t rising edges, then the next input bit driven
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = 1'($urandom());
        scan_in[k] = sent[k][t];
      end
    end

    // a bit reaches scan_out as many edges later as the chain has flops
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int unknowns;
      int first_bad;
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      for (int t = length[k]; t < cycles; t++) begin
        if ($isunknown(seen[k][t])) begin
          unknowns++;
        end
        if (seen[k][t] !== (sent[k][t - length[k]] ^ invert[k])) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end
      $display("chain %0d: %0d flops, inverting %0d, %0d bits compared, %0d mismatches, %0d unknown%s", k, length[k],
               invert[k], cycles - length[k], mismatches, unknowns,
               first_bad < 0 ? "" : $sformatf(", first at cycle %0d", first_bad));
      errors += mismatches;
      if (mismatches != 0) begin
        string stream;
        stream = "";
        for (int t = first_bad; t < first_bad + 16 && t < cycles; t++) begin
          stream = {stream, $sformatf("%b", seen[k][t])};
        end
        $display("chain %0d output from cycle %0d: %s", k, first_bad, stream);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
