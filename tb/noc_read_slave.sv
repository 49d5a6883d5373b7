`timescale 1ns/1ps

module noc_read_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  latency,
  input  int unsigned  extra_latency,
  input  int unsigned  gap_percent,
  input  int unsigned  stall_percent,
  input  longint       x_start,
  input  longint       x_end,
  input  longint       matrix_start,
  input  longint       matrix_end,
  input  int           error_beat,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  longint cycle;
  longint burst_address [$];
  int     burst_beats [$];
  longint burst_due [$];
  longint last_due;
  int     beat;

  // counts since the last clear_counts
  int     burst_count;
  int     beat_count;

  initial begin
    cycle = 0;
    last_due = 0;
    beat = 0;
    burst_count = 0;
    beat_count = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = 4'd0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void clear_counts();
    burst_count = 0;
    beat_count = 0;
  endfunction

  function automatic int outstanding();
    return burst_due.size();
  endfunction

  function automatic void accept_burst();
    longint start;
    longint finish;
    longint due;
    int beats;
    beats = int'(arlen) + 1;
    start = longint'(araddr);
    finish = start + 64 * beats;

    // burst rules
    if (arburst != 2'b01) begin
      bench_report::fail($sformatf("read burst at %h has burst type %0d, not INCR", araddr, arburst));
    end
    if (arsize != 3'd6) begin
      bench_report::fail($sformatf("read burst at %h has size %0d, not 64 bytes", araddr, arsize));
    end
    if (arlen > 8'd15) begin
      bench_report::fail($sformatf("read burst at %h has %0d beats", araddr, beats));
    end
    if (arid != 4'd0) begin
      bench_report::fail($sformatf("read burst at %h has ID %0d", araddr, arid));
    end
    if (araddr[5:0] != 6'd0) begin
      bench_report::fail($sformatf("read burst at %h is not 64-byte aligned", araddr));
    end
    if ((start >> 12) != ((finish - 1) >> 12)) begin
      bench_report::fail($sformatf("read burst at %h of %0d beats crosses a 4 KB boundary", araddr, beats));
    end

    // only the x load and the record stream may be read
    if (!((start >= x_start && finish <= x_end) || (start >= matrix_start && finish <= matrix_end))) begin
      bench_report::fail($sformatf("read burst %h..%h lies outside x %h..%h and matrix %h..%h",
                                   start, finish, x_start, x_end, matrix_start, matrix_end));
    end

    due = cycle + latency + $urandom_range(extra_latency, 0);
    if (due < last_due) begin
      due = last_due;
    end
    last_due = due;
    burst_address.push_back(start);
    burst_beats.push_back(beats);
    burst_due.push_back(due);
    burst_count++;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
      rid <= 4'd0;
      burst_address.delete();
      burst_beats.delete();
      burst_due.delete();
      beat = 0;
      last_due = 0;
    end
    else begin

      // address channel
      if (arvalid && arready) begin
        accept_burst();
      end
      arready <= ($urandom_range(99, 0) >= stall_percent);

      // data channel
      if (rvalid && rready) begin
        beat_count++;
        if (rlast) begin
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_due.pop_front());
          beat = 0;
        end
        else begin
          beat++;
        end
      end
      if (!rvalid || rready) begin
        if (burst_due.size() > 0 && burst_due[0] <= cycle && $urandom_range(99, 0) >= gap_percent) begin
          rvalid <= 1'b1;
          rdata <= noc_memory::read_line(40'(burst_address[0] + 64 * beat));
          rlast <= (beat == burst_beats[0] - 1);
          rresp <= (beat_count == error_beat) ? 2'b10 : 2'b00;
        end
        else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
