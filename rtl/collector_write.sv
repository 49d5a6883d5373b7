module collector_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [39:0]  job_y_base,
  input  logic [21:0]  job_beats,
  input  logic [2:0]   job_last_rows,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_taken,

  output logic         wr_axi_awvalid,
  input  logic         wr_axi_awready,
  output logic [39:0]  wr_axi_awaddr,
  output logic [3:0]   wr_axi_awid,
  output logic [7:0]   wr_axi_awlen,
  output logic [2:0]   wr_axi_awsize,
  output logic [1:0]   wr_axi_awburst,
  output logic         wr_axi_wvalid,
  input  logic         wr_axi_wready,
  output logic [255:0] wr_axi_wdata,
  output logic [31:0]  wr_axi_wstrb,
  output logic         wr_axi_wlast,
  input  logic         wr_axi_bvalid,
  output logic         wr_axi_bready,
  input  logic [3:0]   wr_axi_bid,
  input  logic [1:0]   wr_axi_bresp,

  output logic         written,
  output logic         response_error
);

  logic reset;

  assign reset = !rst_n;

  assign wr_axi_awid = 4'd0;
  assign wr_axi_awsize = 3'd5;
  assign wr_axi_awburst = 2'd1;

  // beats of the burst that starts at a beat: at most 16, within the 4 KB page,
  // the 2 KB y window and the job
  function automatic logic [4:0] burst_beats(input logic [21:0] beat, input logic [6:0] page_beat, input logic [21:0] beats);
    logic [7:0]  to_page;
    logic [6:0]  to_window;
    logic [21:0] to_end;
    logic [4:0]  length;
    to_page = 8'd128 - 8'(page_beat);
    to_window = 7'd64 - 7'(beat[5:0]);
    to_end = beats - beat;
    length = 5'd16;
    if (to_page < 8'(length)) begin
      length = 5'(to_page);
    end
    if (to_window < 7'(length)) begin
      length = 5'(to_window);
    end
    if (to_end < 22'(length)) begin
      length = 5'(to_end);
    end
    burst_beats = length;
  endfunction

  // write address channel
  logic [21:0] address_beat;
  logic [39:0] address_next;
  logic [4:0]  address_length;
  logic        address_due;
  logic [22:0] address_lead;
  logic [21:0] data_beat;
  logic [15:0] bursts_sent;

  // the lead counts the new burst and only W beats past their handshake, and goes negative
  // when the slave takes W ahead of AW
  assign address_length = burst_beats(address_beat, address_next[11:5], job_beats);
  assign address_lead = {1'b0, address_beat} + 23'(address_length) - {1'b0, data_beat} + 23'(wr_axi_wvalid);
  assign address_due = (address_beat != job_beats) && ($signed(address_lead) <= 23'sd32);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_axi_awvalid <= 1'b0;
    end else if (job_start) begin
      wr_axi_awvalid <= 1'b0;
    end else if (!wr_axi_awvalid || wr_axi_awready) begin
      wr_axi_awvalid <= address_due;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      address_beat <= '0;
    end else if ((!wr_axi_awvalid || wr_axi_awready) && address_due) begin
      address_beat <= address_beat + 22'(address_length);
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      address_next <= job_y_base;
    end else if ((!wr_axi_awvalid || wr_axi_awready) && address_due) begin
      wr_axi_awaddr <= address_next;
      wr_axi_awlen <= 8'(address_length - 5'd1);
      address_next <= address_next + 40'({address_length, 5'd0});
    end
  end

  // write data channel
  logic [4:0] burst_left;
  logic [6:0] data_page_beat;
  logic [6:0] base_page_beat;
  logic       data_load;
  logic       last_beat;
  logic [4:0] data_length;

  assign data_load = beat_valid && (!wr_axi_wvalid || wr_axi_wready);
  assign beat_taken = data_load;
  assign data_page_beat = base_page_beat + data_beat[6:0];
  assign data_length = burst_beats(data_beat, data_page_beat, job_beats);
  assign last_beat = (data_beat == job_beats - 22'd1);

  always_ff @(posedge clk) begin
    if (job_start) begin
      base_page_beat <= job_y_base[11:5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_axi_wvalid <= 1'b0;
    end else if (job_start) begin
      wr_axi_wvalid <= 1'b0;
    end else if (!wr_axi_wvalid || wr_axi_wready) begin
      wr_axi_wvalid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      data_beat <= '0;
      burst_left <= '0;
    end else if (data_load) begin
      data_beat <= data_beat + 22'd1;
      burst_left <= (burst_left == 5'd0) ? data_length - 5'd1 : burst_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_axi_wlast <= 1'b0;
    end else if (data_load) begin
      wr_axi_wlast <= (burst_left == 5'd0) ? (data_length == 5'd1) : (burst_left == 5'd1);
    end
  end

  // rows past the job's row count keep their memory
  always_ff @(posedge clk) begin
    if (data_load) begin
      wr_axi_wdata <= beat_data;
      if (last_beat && job_last_rows != 3'd0) begin
        for (int r = 0; r < 8; r++) begin
          wr_axi_wstrb[4*r +: 4] <= {4{3'(r) < job_last_rows}};
        end
      end else begin
        wr_axi_wstrb <= '1;
      end
    end
  end

  // write responses, captured before use
  logic       response_valid;
  logic [1:0] response_code;
  logic       response_ready;
  logic       response_seen;
  logic [15:0] bursts_done;

  always_ff @(posedge clk) begin
    response_code <= wr_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_ready <= 1'b0;
      wr_axi_bready <= 1'b0;
    end else begin
      response_valid <= wr_axi_bvalid;
      response_ready <= wr_axi_bready;
      wr_axi_bready <= 1'b1;
    end
  end

  assign response_seen = response_valid && response_ready;

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      bursts_sent <= '0;
      bursts_done <= '0;
      response_error <= 1'b0;
    end else begin
      bursts_sent <= bursts_sent + 16'(wr_axi_awvalid && wr_axi_awready);
      bursts_done <= bursts_done + 16'(response_seen);
      response_error <= response_seen && (response_code != 2'd0);
    end
  end

  assign written = (address_beat == job_beats) && !wr_axi_awvalid
                && (data_beat == job_beats) && !wr_axi_wvalid
                && (bursts_done == bursts_sent);

endmodule
