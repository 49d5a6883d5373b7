module feeder_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [8:0]   x_load_beats,
  input  logic [31:0]  record_count,
  input  logic [1:0]   tile_count,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  output logic         xload_valid,
  output logic [7:0]   xload_word,
  output logic [511:0] xload_data,
  output logic         write,
  output logic [9:0]   write_pointer,
  output logic [511:0] write_data,
  output logic         column_error,
  output logic         busy
);

  logic [8:0]  x_left;
  logic [31:0] record_left;
  logic [1:0]  mode;

  // held beat
  logic        held_valid;
  logic        held_last;
  logic [7:0]  held_present;
  logic [49:0] held_record [8];

  // open row state at the start of the held beat
  logic [11:0] row_base;
  logic [2:0]  start_position;
  logic [1:0]  start_distance;

  logic        x_beat;
  logic        record_beat;
  logic        held_load;
  logic [7:0]  next_present;
  logic        next_last;
  logic [31:0] record_left_next;
  logic [15:0] row_ends;
  logic [7:0]  slot_column_error;
  logic [3:0]  ends_in_beat;
  logic [2:0]  last_end;

  always_comb begin
    x_beat = beat_valid && x_left != '0;
    record_beat = beat_valid && x_left == '0;
    write = held_valid && (record_beat || held_last);
    held_load = record_beat;

    record_left_next = (record_left > 32'd8) ? record_left - 32'd8 : 32'd0;
    for (int p = 0; p < 8; p++) begin
      row_ends[p] = held_present[p] && held_record[p][48];
      row_ends[8 + p] = held_last || (next_present[p] && beat_data[64 * p + 48]);
    end

    ends_in_beat = '0;
    last_end = '0;
    for (int p = 0; p < 8; p++) begin
      if (row_ends[p]) begin
        ends_in_beat = ends_in_beat + 4'd1;
        last_end = 3'(p);
      end
    end
  end

  // x load
  assign xload_valid = x_beat;
  assign xload_data = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_left <= '0;
      xload_word <= '0;
    end
    else if (start) begin
      x_left <= x_load_beats;
      xload_word <= '0;
    end
    else if (x_beat) begin
      x_left <= x_left - 9'd1;
      xload_word <= xload_word + 8'd1;
    end
  end

  // record beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_left <= '0;
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_present <= '0;
      next_present <= '0;
      next_last <= 1'b0;
      mode <= 2'd2;
    end
    else if (start) begin
      record_left <= record_count;
      held_valid <= 1'b0;
      held_last <= 1'b0;
      mode <= tile_count;
      for (int p = 0; p < 8; p++) begin
        next_present[p] <= record_count > 32'(p);
      end
      next_last <= record_count <= 32'd8;
    end
    else if (held_load) begin
      record_left <= record_left_next;
      held_valid <= 1'b1;
      held_last <= next_last;
      held_present <= next_present;
      for (int p = 0; p < 8; p++) begin
        next_present[p] <= record_left_next > 32'(p);
      end
      next_last <= record_left_next <= 32'd8;
    end
    else if (write) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load || !rst_n),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int p = 0; p < 8; p++) begin
      held_record[p] <= beat_data[64 * p +: 50];
    end
  end

  // enrichment
  for (genvar p = 0; p < 8; p++) begin : g_slot
    feeder_slot #(
      .SLOT(p)
    ) u_slot (
      .tile_count(mode),
      .record(held_record[p]),
      .present(held_present[p]),
      .row_ends(row_ends),
      .start_position(start_position),
      .start_distance(start_distance),
      .row_base(row_base),
      .enriched(write_data[64 * p +: 64]),
      .column_error(slot_column_error[p])
    );
  end

  // row state and write pointer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= '0;
      row_base <= '0;
      start_position <= '0;
      start_distance <= '0;
    end
    else if (write) begin
      write_pointer <= write_pointer + 10'd1;
      row_base <= row_base + 12'(ends_in_beat);
      if (ends_in_beat == '0) begin
        start_distance <= (start_distance == 2'd2) ? 2'd2 : start_distance + 2'd1;
      end
      else if (last_end == 3'd7) begin
        start_position <= 3'd0;
        start_distance <= 2'd0;
      end
      else begin
        start_position <= last_end + 3'd1;
        start_distance <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_error <= 1'b0;
    end
    else begin
      column_error <= write && slot_column_error != '0;
    end
  end

  assign busy = held_valid || column_error;

endmodule
