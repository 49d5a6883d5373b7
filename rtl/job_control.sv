module job_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [39:0] cfg_matrix_base,
  input  logic [39:0] cfg_x_load_base,
  input  logic [39:0] cfg_y_base,
  input  logic [31:0] cfg_record_count,
  input  logic [23:0] cfg_row_count,
  input  logic [8:0]  cfg_x_load_beats,
  input  logic [3:0]  cfg_tile_count,
  input  logic        cfg_start,
  input  logic        feeder_column_error,
  input  logic        feeder_response_error,
  input  logic        collector_response_error,
  input  logic [3:0]  feeder_nonzero_count_inc,
  input  logic        feeder_stall,
  input  logic [3:0]  gather_replay_inc,
  input  logic        collector_done,
  input  logic        feeder_busy,
  output logic        job_start,
  output logic [39:0] job_x_load_addr,
  output logic [8:0]  job_x_load_beats,
  output logic [39:0] job_matrix_base,
  output logic [31:0] job_record_count,
  output logic [23:0] job_row_count,
  output logic [39:0] job_y_base,
  output logic [1:0]  job_tile_count,
  output logic        core_busy,
  output logic        core_done,
  output logic        core_in_reset,
  output logic        core_column_error,
  output logic        core_response_error,
  output logic [31:0] core_cycle_count,
  output logic [31:0] core_nonzero_count,
  output logic [31:0] core_replay_count,
  output logic [31:0] core_stall_count
);

  logic start_seen;
  logic start_edge;
  logic job_end;
  logic rows_done;
  logic start_settling;
  logic done_second;
  logic capture_clock;
  logic count_clock;
  logic column_error_now;
  logic response_error_now;
  logic column_error_last;
  logic response_error_last;

  // start edge, sampled through reset as well so that a start inside the reset is lost
  always_ff @(posedge clk) begin
    start_seen <= cfg_start;
    core_in_reset <= !rst_n;
  end

  assign start_edge = cfg_start && !start_seen && rst_n && !core_busy;
  // an empty job's rows are done before its x load is, so the job also waits for the feeder,
  // whose busy flag rises only in the second cycle after job_start
  assign job_end = core_busy && (collector_done || rows_done) && !feeder_busy && !job_start && !start_settling;

  // job capture
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(start_edge || !rst_n),
    .test_enable(test_mode),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    job_x_load_addr <= cfg_x_load_base;
    job_matrix_base <= cfg_matrix_base;
    job_y_base <= cfg_y_base;
  end

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      job_x_load_beats <= 9'd0;
      job_record_count <= 32'd0;
      job_row_count <= 24'd0;
      job_tile_count <= 2'd0;
    end
    else begin
      job_x_load_beats <= (cfg_x_load_beats > 9'd256) ? 9'd256 : cfg_x_load_beats;
      job_record_count <= cfg_record_count;
      job_row_count <= cfg_row_count;
      if (cfg_tile_count == 4'd1) begin
        job_tile_count <= 2'd0;
      end
      else if (cfg_tile_count == 4'd2) begin
        job_tile_count <= 2'd1;
      end
      else begin
        job_tile_count <= 2'd2;
      end
    end
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      start_settling <= 1'b0;
      rows_done <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      done_second <= 1'b0;
    end
    else begin
      job_start <= start_edge;
      start_settling <= job_start;
      if (start_edge || job_end) begin
        rows_done <= 1'b0;
      end
      else if (collector_done && core_busy) begin
        rows_done <= 1'b1;
      end
      if (start_edge) begin
        core_busy <= 1'b1;
      end
      else if (job_end) begin
        core_busy <= 1'b0;
      end
      if (job_end) begin
        core_done <= 1'b1;
        done_second <= 1'b0;
      end
      else if (core_done && !done_second) begin
        done_second <= 1'b1;
      end
      else begin
        core_done <= 1'b0;
        done_second <= 1'b0;
      end
    end
  end

  assign column_error_now = core_busy && feeder_column_error;
  assign response_error_now = core_busy && (feeder_response_error || collector_response_error);

  // counters of the running job
  clock_gate u_count_gate (
    .clk(clk),
    .enable(core_busy || start_edge || !rst_n),
    .test_enable(test_mode),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n || start_edge) begin
      core_cycle_count <= 32'd0;
      core_nonzero_count <= 32'd0;
      core_replay_count <= 32'd0;
      core_stall_count <= 32'd0;
    end
    else if (core_busy) begin
      core_cycle_count <= core_cycle_count + 32'd1;
      core_nonzero_count <= core_nonzero_count + {28'd0, feeder_nonzero_count_inc};
      core_replay_count <= core_replay_count + {28'd0, gather_replay_inc};
      core_stall_count <= core_stall_count + {31'd0, feeder_stall};
    end
  end

  // error events of the running job, each held for two core cycles so that the next cfg_clk
  // edge samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_error_last <= 1'b0;
      response_error_last <= 1'b0;
      core_column_error <= 1'b0;
      core_response_error <= 1'b0;
    end
    else begin
      column_error_last <= column_error_now;
      response_error_last <= response_error_now;
      core_column_error <= column_error_now || column_error_last;
      core_response_error <= response_error_now || response_error_last;
    end
  end

endmodule
