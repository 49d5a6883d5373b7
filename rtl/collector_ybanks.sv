module collector_ybanks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             job_start,
  input  logic [15:0]      job_windows,
  input  logic [8:0]       job_last_words,

  input  logic [1:0]       word_valid,
  input  logic [1:0][10:0] word_pair,
  input  logic [1:0][31:0] word_value,
  input  logic [1:0]       word_odd,
  input  logic [1:0]       word_stored,
  output logic             word_allowed,

  output logic [5:0]       stored_index,
  input  logic [31:0]      stored_value,

  output logic [15:0]      drain_window,
  output logic [4:0]       freed_words,
  output logic [10:0]      oldest_pair,
  output logic             last_near,
  output logic             beat_valid,
  output logic [255:0]     beat_data,
  input  logic             beat_taken
);

  localparam int DEPTH = 6;

  logic reset;

  assign reset = !rst_n;

  // word queue
  logic [DEPTH-1:0][10:0] queue_pair;
  logic [DEPTH-1:0][31:0] queue_value;
  logic [DEPTH-1:0]       queue_odd;
  logic [DEPTH-1:0]       queue_stored;
  logic [2:0]             queue_write;
  logic [2:0]             queue_read;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic [1:0]             queue_push;
  logic                   queue_pop;
  logic [2:0]             second_write;

  assign queue_push = 2'(word_valid[0]) + 2'(word_valid[1]);
  assign queue_pop = (queue_count != 3'd0);
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign second_write = (queue_write == 3'(DEPTH-1)) ? 3'd0 : queue_write + 3'd1;

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic first_here;
    logic second_here;
    logic queue_clk;

    assign first_here = (queue_push != 2'd0) && (queue_write == 3'(q));
    assign second_here = (queue_push == 2'd2) && (second_write == 3'(q));

    clock_gate u_gate (
      .clk(clk),
      .enable(first_here | second_here),
      .test_enable(test_mode),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (first_here && word_valid[0]) begin
        queue_pair[q] <= word_pair[0];
        queue_value[q] <= word_value[0];
        queue_odd[q] <= word_odd[0];
        queue_stored[q] <= word_stored[0];
      end else begin
        queue_pair[q] <= word_pair[1];
        queue_value[q] <= word_value[1];
        queue_odd[q] <= word_odd[1];
        queue_stored[q] <= word_stored[1];
      end
    end
  end

  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    advance = (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : 3'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      word_allowed <= 1'b0;
    end else begin
      queue_write <= advance(queue_write, queue_push);
      queue_read <= advance(queue_read, 2'(queue_pop));
      queue_count <= queue_count_next;
      word_allowed <= (queue_count_next <= 3'(DEPTH - 4));
    end
  end

  logic [10:0] write_pair;
  logic [63:0] write_data;
  logic [1:0]  bank_write;

  // the first row of the word is read from the pending-pair buffer as the word is written
  logic [31:0] write_value;
  logic [31:0] other_value;

  assign write_pair = queue_pair[queue_read];
  assign write_value = queue_value[queue_read];
  assign stored_index = write_pair[5:0];
  assign other_value = queue_stored[queue_read] ? stored_value : 32'd0;
  assign write_data = queue_odd[queue_read] ? {write_value, other_value} : {other_value, write_value};
  assign bank_write[0] = queue_pop && !write_pair[8];
  assign bank_write[1] = queue_pop && write_pair[8];

  // drain position
  logic [7:0]        drain_word;
  logic              drain_bank;
  logic              drain_active;
  logic              last_window;
  logic              window_end;
  logic              job_end;
  logic              drain_complete;
  logic              drain_read;
  logic [1:0]        occupied;
  logic [1:0]        assembled;
  logic              fill;
  logic              send;
  logic [2:0]        early_count;
  logic [2:0]        early_count_next;
  logic              early_read;

  assign drain_bank = drain_window[0];
  assign drain_active = (drain_window != job_windows);
  assign last_window = (drain_window == job_windows - 16'd1);
  assign window_end = last_window ? (9'(drain_word) == job_last_words - 9'd1) : (drain_word == 8'hff);
  assign job_end = last_window && window_end;

  // a write owns its bank, and a new beat needs a free buffer
  assign drain_read = drain_active
                   && drain_complete
                   && !bank_write[drain_bank]
                   && ((drain_word[1:0] != 2'd0) || !occupied[fill]);

  assign early_count_next = early_count + 3'(early_read);

  // the next window continues after the words read early
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      drain_window <= '0;
      drain_word <= '0;
    end else if (drain_read) begin
      if (window_end) begin
        drain_window <= drain_window + 16'd1;
        drain_word <= 8'(early_count_next);
      end else begin
        drain_word <= drain_word + 8'd1;
      end
    end
  end

  // words of the window after next that may be written
  // A row two windows ahead may take its bank word only in the last 20 words of the drain, so
  // that few of its writes, which take the port first, land while the drain still reads the bank.
  // The count trails the drain by a cycle and clears as the drain leaves its window.
  localparam logic [7:0] EARLY_START = 8'd236;

  always_ff @(posedge clk) begin
    if (reset || job_start || (drain_read && window_end)) begin
      freed_words <= '0;
    end else if (drain_word > EARLY_START) begin
      freed_words <= 5'(drain_word - EARLY_START);
    end
  end

  // oldest word not yet written, never behind the drain and at most one window ahead of it
  logic [7:0]  oldest_word;
  logic [2:0]  oldest_window;
  logic        oldest_ahead;
  logic        oldest_written;
  logic        oldest_crosses;
  logic        drain_crosses;
  logic [63:0] written;

  // every word below the oldest is written, and every word written lies within 64 words of it
  assign oldest_written = written[oldest_word[5:0]] && !(oldest_ahead && oldest_word == 8'hff);
  assign drain_complete = oldest_ahead
                       || (drain_word < oldest_word)
                       || ((drain_word == oldest_word) && oldest_written);
  assign oldest_crosses = oldest_written && (oldest_word == 8'hff);
  assign drain_crosses = drain_read && window_end;

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      oldest_word <= '0;
      oldest_window <= '0;
      oldest_ahead <= 1'b0;
    end else begin
      if (oldest_written) begin
        oldest_word <= oldest_word + 8'd1;
      end
      if (oldest_crosses) begin
        oldest_window <= oldest_window + 3'd1;
      end
      if (oldest_crosses != drain_crosses) begin
        oldest_ahead <= oldest_crosses;
      end
    end
  end

  assign oldest_pair = {oldest_window, oldest_word};

  // The last row's 12-bit tag recurs every eight windows, so a tag match marks the last row only
  // while the oldest word lies in the last window or the one before it. The span keeps every
  // admitted row within the oldest word's window or the next.
  assign last_near = (drain_window == job_windows - 16'd2)
                  || (oldest_ahead ? (drain_window == job_windows - 16'd3) : last_window);

  // early reads of the next window's first beat
  // While the drain reads the last beat of a window, the other bank is often idle because the
  // next window's late rows are still being written. Its first four words, once the oldest word
  // has passed them, are read into the other beat buffer, so the bank has fewer reads left when
  // those late writes arrive.
  logic early_open;

  assign early_open = drain_active
                   && (drain_word[7:2] == 6'h3f)
                   && !last_window
                   && !((drain_window == job_windows - 16'd2) && (job_last_words <= 9'd4))
                   && oldest_ahead
                   && (oldest_word > 8'(early_count));

  assign early_read = early_open
                   && (early_count != 3'd4)
                   && !bank_write[!drain_bank]
                   && ((early_count != 3'd0) || !occupied[!fill]);

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      early_count <= '0;
    end else if (drain_read && window_end) begin
      early_count <= '0;
    end else if (early_read) begin
      early_count <= early_count_next;
    end
  end

  // written words from the oldest on, by the low bits of the word
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      written <= '0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (queue_pop && write_pair[5:0] == 6'(w)) begin
          written[w] <= 1'b1;
        end else if (oldest_written && oldest_word[5:0] == 6'(w)) begin
          written[w] <= 1'b0;
        end
      end
    end
  end

  // y banks
  logic [1:0][63:0] read_data;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  read_word;

  assign bank_read[0] = drain_bank ? early_read : drain_read;
  assign bank_read[1] = drain_bank ? drain_read : early_read;
  assign read_word[0] = drain_bank ? 8'(early_count) : drain_word;
  assign read_word[1] = drain_bank ? drain_word : 8'(early_count);

  sram_256x64 u_ybank_0 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_write[0] | bank_read[0]),
    .write(bank_write[0]),
    .address(bank_write[0] ? write_pair[7:0] : read_word[0]),
    .write_data(write_data),
    .read_data(read_data[0])
  );

  sram_256x64 u_ybank_1 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_write[1] | bank_read[1]),
    .write(bank_write[1]),
    .address(bank_write[1] ? write_pair[7:0] : read_word[1]),
    .write_data(write_data),
    .read_data(read_data[1])
  );

  // beat buffers, filled in turn and sent in turn
  logic              landing;
  logic [1:0]        landing_slot;
  logic              landing_bank;
  logic              landing_buffer;
  logic              landing_last;
  logic              early_landing;
  logic [1:0]        early_landing_slot;
  logic              early_landing_bank;
  logic              early_landing_buffer;
  logic [1:0]        landing_done;
  logic [1:0][255:0] buffer_data;

  // four words read early fill the other buffer, so the drain stays on this one
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 1'b0;
      send <= 1'b0;
    end else begin
      if (drain_read && (drain_word[1:0] == 2'd3 || job_end) && !(window_end && early_count_next == 3'd4)) begin
        fill <= !fill;
      end
      if (beat_taken) begin
        send <= !send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
      early_landing <= 1'b0;
    end else begin
      landing <= drain_read;
      early_landing <= early_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      landing_slot <= drain_word[1:0];
      landing_bank <= drain_bank;
      landing_buffer <= fill;
      landing_last <= job_end;
    end
  end

  always_ff @(posedge clk) begin
    if (early_read) begin
      early_landing_slot <= early_count[1:0];
      early_landing_bank <= !drain_bank;
      early_landing_buffer <= !fill;
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_buffer
    assign landing_done[x] = (landing && landing_buffer == 1'(x) && (landing_slot == 2'd3 || landing_last))
                          || (early_landing && early_landing_buffer == 1'(x) && early_landing_slot == 2'd3);

    always_ff @(posedge clk) begin
      if (reset) begin
        occupied[x] <= 1'b0;
        assembled[x] <= 1'b0;
      end else begin
        if ((drain_read && fill == 1'(x)) || (early_read && fill != 1'(x))) begin
          occupied[x] <= 1'b1;
        end else if (beat_taken && send == 1'(x)) begin
          occupied[x] <= 1'b0;
        end
        if (landing_done[x]) begin
          assembled[x] <= 1'b1;
        end else if (beat_taken && send == 1'(x)) begin
          assembled[x] <= 1'b0;
        end
      end
    end

    // one landing at most reaches a buffer in a cycle
    logic        drain_lands;
    logic [63:0] landing_data;

    assign drain_lands = landing && landing_buffer == 1'(x);
    assign landing_data = read_data[drain_lands ? landing_bank : early_landing_bank];

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic drain_here;
      logic early_here;
      logic slot_clk;

      assign drain_here = drain_lands && landing_slot == 2'(s);
      assign early_here = early_landing && early_landing_buffer == 1'(x) && early_landing_slot == 2'(s);

      clock_gate u_gate (
        .clk(clk),
        .enable(drain_here | early_here),
        .test_enable(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        buffer_data[x][64*s +: 64] <= landing_data;
      end
    end
  end

  assign beat_valid = assembled[send];
  assign beat_data = buffer_data[send];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count_next <= 3'(DEPTH));
      assert (!(queue_pop && written[write_pair[5:0]]));
      assert (!(queue_pop && 11'(write_pair - oldest_pair) >= 11'd64));
      assert (!(beat_taken && !assembled[send]));
      assert (!(drain_read && {drain_window[2:0], drain_word} == oldest_pair && !oldest_written));
      assert (!(early_read && !(oldest_ahead && oldest_word > 8'(early_count))));
    end
  end

endmodule
