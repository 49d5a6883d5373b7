`timescale 1ns/1ps

module axi_lite_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Inputs of the design change a little after the clock edge, never on it, so that no simulator
  // can let a flop see the new value at the edge that produced it.
  localparam realtime DRIVE_DELAY = 0.1;

  logic    address_pending;
  logic    data_pending;
  logic    response_pending;
  logic    read_address_pending;
  logic    read_data_pending;
  int      high_edges;

  // last write whose address and data were both taken
  realtime write_accept_time;
  int      write_accept_count;

  // a reset drops every valid at once, as AXI requires
  assign awvalid = address_pending & rst_n;
  assign wvalid = data_pending & rst_n;
  assign bready = response_pending & rst_n;
  assign arvalid = read_address_pending & rst_n;
  assign rready = read_data_pending & rst_n;

  initial begin
    address_pending = 1'b0;
    data_pending = 1'b0;
    response_pending = 1'b0;
    read_address_pending = 1'b0;
    read_data_pending = 1'b0;
    awaddr = 12'd0;
    wdata = 32'd0;
    wstrb = 4'd0;
    araddr = 12'd0;
    high_edges = 0;
    write_accept_time = 0;
    write_accept_count = 0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output bit completed);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    completed = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    #(DRIVE_DELAY);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    address_pending = 1'b1;
    data_pending = 1'b1;
    response_pending = 1'b1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        #(DRIVE_DELAY);
        address_pending = 1'b0;
        data_pending = 1'b0;
        response_pending = 1'b0;
        return;
      end
      if (bvalid && response_pending) begin
        if (!(address_done && data_done)) begin
          bench_report::fail($sformatf("configuration write %h answered before its address and data were taken", address));
        end
        if (bresp != 2'b00) begin
          bench_report::fail($sformatf("configuration write %h answered with bresp %0d", address, bresp));
        end
        #(DRIVE_DELAY);
        response_pending = 1'b0;
        completed = 1'b1;
        return;
      end
      address_taken = address_pending && awready;
      data_taken = data_pending && wready;
      if (address_taken) begin
        address_done = 1'b1;
      end
      if (data_taken) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && (address_taken || data_taken)) begin
        write_accept_time = $realtime;
        write_accept_count++;
      end
      #(DRIVE_DELAY);
      if (address_taken) begin
        address_pending = 1'b0;
      end
      if (data_taken) begin
        data_pending = 1'b0;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit completed);
    bit address_done;
    bit address_taken;
    completed = 1'b0;
    address_done = 1'b0;
    data = 32'd0;
    #(DRIVE_DELAY);
    araddr = address;
    read_address_pending = 1'b1;
    read_data_pending = 1'b1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        #(DRIVE_DELAY);
        read_address_pending = 1'b0;
        read_data_pending = 1'b0;
        return;
      end
      if (rvalid && read_data_pending) begin
        if (!address_done) begin
          bench_report::fail($sformatf("configuration read %h answered before its address was taken", address));
        end
        if (rresp != 2'b00) begin
          bench_report::fail($sformatf("configuration read %h answered with rresp %0d", address, rresp));
        end
        data = rdata;
        #(DRIVE_DELAY);
        read_data_pending = 1'b0;
        completed = 1'b1;
        return;
      end
      address_taken = read_address_pending && arready;
      if (address_taken) begin
        address_done = 1'b1;
      end
      #(DRIVE_DELAY);
      if (address_taken) begin
        read_address_pending = 1'b0;
      end
    end
  endtask

  // responses nobody asked for, once the reset has long been over
  always @(posedge clk) begin
    if (!rst_n) begin
      high_edges <= 0;
    end
    else begin
      if (high_edges < 1000) begin
        high_edges <= high_edges + 1;
      end
      if (high_edges >= 8 && bvalid === 1'b1 && !response_pending) begin
        bench_report::fail("cfg_axi_bvalid without a write outstanding");
      end
      if (high_edges >= 8 && rvalid === 1'b1 && !read_data_pending) begin
        bench_report::fail("cfg_axi_rvalid without a read outstanding");
      end
    end
  end

endmodule
