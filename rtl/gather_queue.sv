module gather_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request_valid,
  input  logic [11:0] request_column,
  input  logic        grant,
  output logic        head_valid,
  output logic [11:0] head_column
);

  // the head register and seven slots behind it make the eight entries that the tile's credits cover
  logic [11:0] slot [0:6];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic        slots_empty;
  logic        head_free;
  logic        push;
  logic        pop;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic [11:0] slot_head;
  logic [6:0]  slot_write;
  logic [6:0]  slot_clock;
  logic        head_clock;
  logic        control_clock;

  assign slots_empty = (count == 3'd0);
  assign write_pointer_next = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
  assign read_pointer_next = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;

  // grant arrives late, so it only selects between prepared values
  assign head_free = !head_valid || grant;
  assign pop = head_free && !slots_empty;
  assign push = request_valid && !(head_free && slots_empty);

  // slot storage
  for (genvar i = 0; i < 7; i++) begin : g_slot
    logic [11:0] stored;

    assign slot_write[i] = push && (write_pointer == i);

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[i] || !rst_n),
      .test_enable(test_mode),
      .gated_clk(slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      stored <= request_column;
    end

    assign slot[i] = stored;
  end

  // head register
  always_comb begin
    slot_head = slot[0];
    for (int i = 1; i < 7; i++) begin
      if (read_pointer == 3'(i)) begin
        slot_head = slot[i];
      end
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(request_valid || head_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_free) begin
      head_column <= slots_empty ? request_column : slot_head;
    end
  end

  // pointers and occupancy
  clock_gate u_control_gate (
    .clk(clk),
    .enable(request_valid || head_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end
    else begin
      if (head_free) begin
        head_valid <= request_valid || !slots_empty;
      end
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end
      else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // the tile holds eight credits, so a request never meets a full queue
  full_queue_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 3'd7 && !pop));

  grant_without_head : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant && !head_valid));

endmodule
