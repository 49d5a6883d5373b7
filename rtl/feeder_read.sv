module feeder_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [39:0]  x_load_addr,
  input  logic [8:0]   x_load_beats,
  input  logic [39:0]  matrix_base,
  input  logic [31:0]  record_count,
  input  logic         row_freed,
  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  output logic [39:0]  rd_axi_araddr,
  output logic [3:0]   rd_axi_arid,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,
  input  logic [511:0] rd_axi_rdata,
  input  logic [3:0]   rd_axi_rid,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         response_error,
  output logic         busy
);

  localparam int BUFFER_ROWS = 512;
  localparam int MAX_BURST = 16;

  logic [8:0]  x_left;
  logic [33:0] x_beat_address;
  logic [29:0] record_left;
  logic [33:0] record_beat_address;
  logic [9:0]  free_rows;
  logic [10:0] outstanding;

  logic        address_valid;
  logic [33:0] address_beat;
  logic [7:0]  address_length;

  logic [1:0]  beat_resp;
  logic [3:0]  beat_id;
  logic        beat_last;

  // next burst
  logic        x_phase;
  logic [5:0]  burst_page_beat;
  logic [29:0] burst_left;
  logic [6:0]  to_boundary;
  logic [4:0]  burst_length;
  logic        burst_ready;
  logic        burst_issue;
  logic        x_phase_q;
  logic [4:0]  burst_length_q;
  logic        burst_ready_q;

  always_comb begin
    x_phase = x_left != '0;
    burst_page_beat = x_phase ? x_beat_address[5:0] : record_beat_address[5:0];
    burst_left = x_phase ? {21'd0, x_left} : record_left;
    to_boundary = 7'd64 - {1'b0, burst_page_beat};
    burst_length = 5'(MAX_BURST);
    if (burst_left < 30'(burst_length)) begin
      burst_length = 5'(burst_left);
    end
    if (to_boundary < 7'(burst_length)) begin
      burst_length = 5'(to_boundary);
    end
    burst_ready = x_phase || (record_left != '0 && free_rows >= 10'(burst_length));
    burst_issue = !address_valid && burst_ready_q && !start;
  end

  // the burst is sized a cycle ahead; counters change only at an issue, which the next cycle never repeats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ready_q <= 1'b0;
    end
    else begin
      burst_ready_q <= burst_ready && !burst_issue && !start;
    end
  end

  always_ff @(posedge clk) begin
    x_phase_q <= x_phase;
    burst_length_q <= burst_length;
  end

  // address channel
  // arready only clears the valid register, so that a request never changes while it is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end
    else if (address_valid) begin
      address_valid <= !rd_axi_arready;
    end
    else begin
      address_valid <= burst_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_issue) begin
      address_beat <= x_phase_q ? x_beat_address : record_beat_address;
      address_length <= 8'(burst_length_q - 5'd1);
    end
  end

  assign rd_axi_arvalid = address_valid;
  assign rd_axi_araddr = {address_beat, 6'd0};
  assign rd_axi_arlen = address_length;
  assign rd_axi_arid = 4'd0;
  assign rd_axi_arsize = 3'd6;
  assign rd_axi_arburst = 2'd1;

  // job counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_left <= '0;
      record_left <= '0;
    end
    else if (start) begin
      x_left <= x_load_beats;
      record_left <= 30'((33'(record_count) + 33'd7) >> 3);
    end
    else if (burst_issue) begin
      if (x_phase_q) begin
        x_left <= x_left - 9'(burst_length_q);
      end
      else begin
        record_left <= record_left - 30'(burst_length_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_beat_address <= x_load_addr[39:6];
      record_beat_address <= matrix_base[39:6];
    end
    else if (burst_issue) begin
      if (x_phase_q) begin
        x_beat_address <= x_beat_address + 34'(burst_length_q);
      end
      else begin
        record_beat_address <= record_beat_address + 34'(burst_length_q);
      end
    end
  end

  // buffer space
  // rows are taken for a whole burst when it is issued and given back one at a time by the dealer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      free_rows <= 10'(BUFFER_ROWS);
    end
    else begin
      free_rows <= free_rows - ((burst_issue && !x_phase_q) ? 10'(burst_length_q) : 10'd0) + 10'(row_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding + (burst_issue ? 11'(burst_length_q) : 11'd0) - 11'(beat_valid);
    end
  end

  // read data edge registers
  logic data_clk;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(!rst_n || outstanding != '0),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      response_error <= 1'b0;
    end
    else begin
      rd_axi_rready <= 1'b1;
      beat_valid <= rd_axi_rvalid;
      response_error <= beat_valid && beat_resp != 2'd0;
    end
  end

  always_ff @(posedge data_clk) begin
    beat_data <= rd_axi_rdata;
    beat_resp <= rd_axi_rresp;
    beat_id <= rd_axi_rid;
    beat_last <= rd_axi_rlast;
  end

  assign busy = address_valid || burst_ready || outstanding != '0 || beat_valid || response_error;

endmodule
