`timescale 1ns/1ps

module spmv_port_monitor (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  input  logic [39:0]  rd_axi_araddr,
  input  logic [3:0]   rd_axi_arid,
  input  logic [7:0]   rd_axi_arlen,
  input  logic [2:0]   rd_axi_arsize,
  input  logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rready,
  input  logic         wr_axi_awvalid,
  input  logic         wr_axi_awready,
  input  logic [39:0]  wr_axi_awaddr,
  input  logic [3:0]   wr_axi_awid,
  input  logic [7:0]   wr_axi_awlen,
  input  logic [2:0]   wr_axi_awsize,
  input  logic [1:0]   wr_axi_awburst,
  input  logic         wr_axi_wvalid,
  input  logic         wr_axi_wready,
  input  logic [255:0] wr_axi_wdata,
  input  logic [31:0]  wr_axi_wstrb,
  input  logic         wr_axi_wlast,
  input  logic         wr_axi_bready,
  input  logic         cfg_axi_awready,
  input  logic         cfg_axi_wready,
  input  logic         cfg_axi_bvalid,
  input  logic         cfg_axi_bready,
  input  logic [1:0]   cfg_axi_bresp,
  input  logic         cfg_axi_arready,
  input  logic         cfg_axi_rvalid,
  input  logic         cfg_axi_rready,
  input  logic [31:0]  cfg_axi_rdata,
  input  logic [1:0]   cfg_axi_rresp,
  input  logic         cfg_irq
);

  // The pin resets reach the logic through a two-flop synchronizer and distribution registers,
  // so outputs are judged quiet from the sixth edge of a reset and for three edges after it,
  // and active only ten edges after it.
  localparam int SETTLE_EDGES = 6;
  localparam int TAIL_EDGES = 3;
  localparam int ACTIVE_EDGES = 10;

  int core_low_edges;
  int core_high_edges;
  int core_last_low_run;
  int cfg_low_edges;
  int cfg_high_edges;
  int cfg_last_low_run;
  bit core_started;
  bit cfg_started;

  logic         last_arvalid;
  logic         last_arready;
  logic [56:0]  last_read_address;
  logic         last_awvalid;
  logic         last_awready;
  logic [56:0]  last_write_address;
  logic         last_wvalid;
  logic         last_wready;
  logic [288:0] last_write_data;
  logic         last_bvalid;
  logic         last_bready;
  logic [1:0]   last_bresp;
  logic         last_rvalid;
  logic         last_rready;
  logic [33:0]  last_read_data;

  wire [56:0]  read_address = {rd_axi_araddr, rd_axi_arid, rd_axi_arlen, rd_axi_arsize, rd_axi_arburst};
  wire [56:0]  write_address = {wr_axi_awaddr, wr_axi_awid, wr_axi_awlen, wr_axi_awsize, wr_axi_awburst};
  wire [288:0] write_data = {wr_axi_wdata, wr_axi_wstrb, wr_axi_wlast};
  wire [33:0]  read_data = {cfg_axi_rdata, cfg_axi_rresp};

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low_run = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_last_low_run = 0;
    core_started = 1'b0;
    cfg_started = 1'b0;
    last_arvalid = 1'b0;
    last_arready = 1'b0;
    last_awvalid = 1'b0;
    last_awready = 1'b0;
    last_wvalid = 1'b0;
    last_wready = 1'b0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_read_address = '0;
    last_write_address = '0;
    last_write_data = '0;
    last_bresp = '0;
    last_read_data = '0;
  end

  function automatic void fail(string text);
    bench_report::fail(text);
  endfunction

  // noc ports
  always @(posedge core_clk) begin
    bit quiet;
    bit running;
    quiet = (!core_rst_n && core_low_edges + 1 >= SETTLE_EDGES) ||
            (core_rst_n && core_high_edges == 0 && core_low_edges >= SETTLE_EDGES) ||
            (core_rst_n && core_high_edges > 0 && core_high_edges < TAIL_EDGES && core_last_low_run >= SETTLE_EDGES);
    running = core_started && core_rst_n && core_high_edges >= 1;

    if (quiet) begin
      if (rd_axi_arvalid !== 1'b0 || rd_axi_rready !== 1'b0) begin
        fail($sformatf("read port not idle in core reset: arvalid %b rready %b", rd_axi_arvalid, rd_axi_rready));
      end
      if (wr_axi_awvalid !== 1'b0 || wr_axi_wvalid !== 1'b0 || wr_axi_bready !== 1'b0) begin
        fail($sformatf("write port not idle in core reset: awvalid %b wvalid %b bready %b",
                       wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready));
      end
    end

    if (core_started && core_rst_n && core_high_edges >= ACTIVE_EDGES) begin
      if ($isunknown({rd_axi_arvalid, rd_axi_rready, wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready})) begin
        fail("unknown valid or ready on the NoC ports");
      end
      if (rd_axi_arvalid === 1'b1 && $isunknown(read_address)) begin
        fail("unknown read address with arvalid");
      end
      if (wr_axi_awvalid === 1'b1 && $isunknown(write_address)) begin
        fail("unknown write address with awvalid");
      end
      if (wr_axi_wvalid === 1'b1 && $isunknown({wr_axi_wstrb, wr_axi_wlast})) begin
        fail("unknown strobes or wlast with wvalid");
      end
      if (rd_axi_rready !== 1'b1) begin
        fail("rd_axi_rready low outside reset");
      end
    end

    // valid and payload held until ready
    if (running) begin
      if (last_arvalid && !last_arready && (rd_axi_arvalid !== 1'b1 || read_address !== last_read_address)) begin
        fail($sformatf("rd_axi_arvalid dropped or AR changed before arready (address %h)", last_read_address[56:17]));
      end
      if (last_awvalid && !last_awready && (wr_axi_awvalid !== 1'b1 || write_address !== last_write_address)) begin
        fail($sformatf("wr_axi_awvalid dropped or AW changed before awready (address %h)", last_write_address[56:17]));
      end
      if (last_wvalid && !last_wready && (wr_axi_wvalid !== 1'b1 || write_data !== last_write_data)) begin
        fail("wr_axi_wvalid dropped or W changed before wready");
      end
    end

    last_arvalid <= rd_axi_arvalid === 1'b1;
    last_arready <= rd_axi_arready === 1'b1;
    last_read_address <= read_address;
    last_awvalid <= wr_axi_awvalid === 1'b1;
    last_awready <= wr_axi_awready === 1'b1;
    last_write_address <= write_address;
    last_wvalid <= wr_axi_wvalid === 1'b1;
    last_wready <= wr_axi_wready === 1'b1;
    last_write_data <= write_data;

    // reset runs
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end
    else begin
      if (core_high_edges == 0) begin
        core_last_low_run <= core_low_edges;
        if (core_low_edges >= SETTLE_EDGES) begin
          core_started <= 1'b1;
        end
      end
      core_low_edges <= 0;
      if (core_high_edges < 1000000) begin
        core_high_edges <= core_high_edges + 1;
      end
    end
  end

  // configuration port
  always @(posedge cfg_clk) begin
    bit quiet;
    bit running;
    quiet = (!cfg_rst_n && cfg_low_edges + 1 >= SETTLE_EDGES) ||
            (cfg_rst_n && cfg_high_edges == 0 && cfg_low_edges >= SETTLE_EDGES) ||
            (cfg_rst_n && cfg_high_edges > 0 && cfg_high_edges < TAIL_EDGES && cfg_last_low_run >= SETTLE_EDGES);
    running = cfg_started && cfg_rst_n && cfg_high_edges >= 1;

    if (quiet) begin
      if (cfg_axi_awready !== 1'b0 || cfg_axi_wready !== 1'b0 || cfg_axi_arready !== 1'b0) begin
        fail($sformatf("configuration port ready in cfg reset: awready %b wready %b arready %b",
                       cfg_axi_awready, cfg_axi_wready, cfg_axi_arready));
      end
      if (cfg_axi_bvalid !== 1'b0 || cfg_axi_rvalid !== 1'b0) begin
        fail($sformatf("configuration response in cfg reset: bvalid %b rvalid %b", cfg_axi_bvalid, cfg_axi_rvalid));
      end
    end

    if (cfg_started && cfg_rst_n && cfg_high_edges >= ACTIVE_EDGES) begin
      if ($isunknown({cfg_axi_awready, cfg_axi_wready, cfg_axi_arready, cfg_axi_bvalid, cfg_axi_rvalid, cfg_irq})) begin
        fail("unknown ready, valid or interrupt on the configuration port");
      end
    end

    if (running) begin
      if (last_bvalid && !last_bready && (cfg_axi_bvalid !== 1'b1 || cfg_axi_bresp !== last_bresp)) begin
        fail("cfg_axi_bvalid dropped or bresp changed before bready");
      end
      if (last_rvalid && !last_rready && (cfg_axi_rvalid !== 1'b1 || read_data !== last_read_data)) begin
        fail("cfg_axi_rvalid dropped or R changed before rready");
      end
      if (cfg_axi_bvalid === 1'b1 && cfg_axi_bresp !== 2'b00) begin
        fail($sformatf("cfg_axi_bresp %b is not OKAY", cfg_axi_bresp));
      end
      if (cfg_axi_rvalid === 1'b1 && cfg_axi_rresp !== 2'b00) begin
        fail($sformatf("cfg_axi_rresp %b is not OKAY", cfg_axi_rresp));
      end
    end

    last_bvalid <= cfg_axi_bvalid === 1'b1;
    last_bready <= cfg_axi_bready === 1'b1;
    last_bresp <= cfg_axi_bresp;
    last_rvalid <= cfg_axi_rvalid === 1'b1;
    last_rready <= cfg_axi_rready === 1'b1;
    last_read_data <= read_data;

    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end
    else begin
      if (cfg_high_edges == 0) begin
        cfg_last_low_run <= cfg_low_edges;
        if (cfg_low_edges >= SETTLE_EDGES) begin
          cfg_started <= 1'b1;
        end
      end
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000000) begin
        cfg_high_edges <= cfg_high_edges + 1;
      end
    end
  end

endmodule
