module collector #(
  parameter int JOIN_TAILS = 36,
  parameter int JOIN_HEADS = 8,
  parameter int SPAN_WORDS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [7:0]   res_valid,
  input  logic [255:0] res_value,
  input  logic [95:0]  res_row,
  input  logic [15:0]  res_kind,
  output logic [7:0]   res_ready,

  input  logic         job_start,
  input  logic [39:0]  job_y_base,
  input  logic [23:0]  job_row_count,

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

  output logic         collector_done,
  output logic         collector_response_error
);

  logic reset;

  assign reset = !rst_n;

  // job clock, open in reset and for the cycle that ends the done pulse
  logic busy;
  logic job_clk;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(busy | collector_done | job_start | reset),
    .test_enable(test_mode),
    .gated_clk(job_clk)
  );

  // job shape
  logic [11:0] last_row;
  logic [15:0] job_windows;
  logic [8:0]  job_last_words;
  logic [21:0] job_beats;
  logic [2:0]  job_last_rows;
  logic [23:0] row_count_minus_one;
  logic [9:0]  last_window_rows;

  assign row_count_minus_one = job_row_count - 24'd1;
  assign last_window_rows = (job_row_count[8:0] == 9'd0) ? 10'd512 : {1'b0, job_row_count[8:0]};

  always_ff @(posedge job_clk) begin
    if (job_start) begin
      last_row <= row_count_minus_one[11:0];
      job_windows <= 16'((25'(job_row_count) + 25'd511) >> 9);
      job_last_words <= 9'((last_window_rows + 10'd1) >> 1);
      job_beats <= 22'((25'(job_row_count) + 25'd7) >> 3);
      job_last_rows <= job_row_count[2:0];
    end
  end

  // result ports
  logic [15:0]      drain_window;
  logic [4:0]       freed_words;
  logic [10:0]      oldest_pair;
  logic             last_near;
  logic [1:0]       finished_lanes;
  logic             queue_open;
  logic             head_open;
  logic             tail_open;
  logic             word_allowed;
  logic             sum_due;
  logic             probe_valid;
  logic [11:0]      probe_row;
  logic             join_probe_hit;
  logic [1:0]       finished_valid;
  logic [1:0][11:0] finished_row;
  logic [1:0][31:0] finished_value;
  logic             head_granted;
  logic             tail_granted;
  logic             head_valid;
  logic [11:0]      head_row;
  logic [31:0]      head_value;
  logic             tail_valid;
  logic [11:0]      tail_row;
  logic [31:0]      tail_value;

  // a joined row due next cycle takes one of the two pairing lanes
  assign finished_lanes = word_allowed ? (sum_due ? 2'd1 : 2'd2) : 2'd0;

  collector_inputs #(
    .SPAN_WORDS(SPAN_WORDS)
  ) u_inputs (
    .clk(job_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_value(res_value),
    .res_row(res_row),
    .res_kind(res_kind),
    .res_ready(res_ready),
    .base_window(drain_window[2:0]),
    .freed_words(freed_words),
    .oldest_pair(oldest_pair),
    .finished_lanes(finished_lanes),
    .queue_open(queue_open),
    .head_open(head_open),
    .tail_open(tail_open),
    .probe_valid(probe_valid),
    .probe_row(probe_row),
    .join_probe_hit(join_probe_hit),
    .finished_valid(finished_valid),
    .finished_row(finished_row),
    .finished_value(finished_value),
    .head_granted(head_granted),
    .tail_granted(tail_granted),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_value(head_value),
    .tail_valid(tail_valid),
    .tail_row(tail_row),
    .tail_value(tail_value)
  );

  // head and tail join
  logic        joined_valid;
  logic [11:0] joined_row;
  logic [31:0] joined_value;

  collector_join #(
    .TAIL_ENTRIES(JOIN_TAILS),
    .HEAD_ENTRIES(JOIN_HEADS),
    .TAG_BITS($clog2(2 * SPAN_WORDS))
  ) u_join (
    .clk(job_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .head_granted(head_granted),
    .tail_granted(tail_granted),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_value(head_value),
    .tail_valid(tail_valid),
    .tail_row(tail_row),
    .tail_value(tail_value),
    .probe_valid(probe_valid),
    .probe_row(probe_row),
    .probe_hit(join_probe_hit),
    .queue_open(queue_open),
    .head_open(head_open),
    .tail_open(tail_open),
    .sum_due(sum_due),
    .joined_valid(joined_valid),
    .joined_row(joined_row),
    .joined_value(joined_value)
  );

  // row pairing, the joined row on lane 1
  logic [1:0]       row_valid;
  logic [1:0][11:0] row;
  logic [1:0][31:0] row_value;
  logic [1:0]       word_valid;
  logic [1:0][10:0] word_pair;
  logic [1:0][31:0] word_value;
  logic [1:0]       word_odd;
  logic [1:0]       word_stored;
  logic [5:0]       stored_index;
  logic [31:0]      stored_value;

  assign row_valid = {finished_valid[1] | joined_valid, finished_valid[0]};
  assign row[0] = finished_row[0];
  assign row_value[0] = finished_value[0];
  assign row[1] = joined_valid ? joined_row : finished_row[1];
  assign row_value[1] = joined_valid ? joined_value : finished_value[1];

  collector_pairs #(
    .WORDS(SPAN_WORDS)
  ) u_pairs (
    .clk(job_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .last_row(last_row),
    .oldest_pair(oldest_pair),
    .last_near(last_near),
    .row_valid(row_valid),
    .row(row),
    .row_value(row_value),
    .word_valid(word_valid),
    .word_pair(word_pair),
    .word_value(word_value),
    .word_odd(word_odd),
    .word_stored(word_stored),
    .read_index(stored_index),
    .read_value(stored_value)
  );

  // y banks and drain
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_taken;

  collector_ybanks u_ybanks (
    .clk(job_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_start(job_start),
    .job_windows(job_windows),
    .job_last_words(job_last_words),
    .word_valid(word_valid),
    .word_pair(word_pair),
    .word_value(word_value),
    .word_odd(word_odd),
    .word_stored(word_stored),
    .word_allowed(word_allowed),
    .stored_index(stored_index),
    .stored_value(stored_value),
    .drain_window(drain_window),
    .freed_words(freed_words),
    .oldest_pair(oldest_pair),
    .last_near(last_near),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_taken(beat_taken)
  );

  // write master
  logic written;
  logic response_error;

  collector_write u_write (
    .clk(job_clk),
    .rst_n(rst_n),
    .job_start(job_start),
    .job_y_base(job_y_base),
    .job_beats(job_beats),
    .job_last_rows(job_last_rows),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_taken(beat_taken),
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
    .written(written),
    .response_error(response_error)
  );

  // job end
  logic started;

  always_ff @(posedge job_clk) begin
    if (reset) begin
      busy <= 1'b0;
      started <= 1'b0;
      collector_done <= 1'b0;
      collector_response_error <= 1'b0;
    end else begin
      collector_response_error <= response_error;
      if (job_start) begin
        busy <= 1'b1;
        started <= 1'b0;
        collector_done <= 1'b0;
      end else begin
        started <= busy;
        collector_done <= busy && started && written;
        if (busy && started && written) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
