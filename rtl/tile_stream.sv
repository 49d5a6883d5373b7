module tile_stream (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        str_valid,
  input  logic [31:0] str_value,
  input  logic [11:0] str_column,
  input  logic        str_xnan,
  input  logic        str_empty,
  input  logic [11:0] str_row,
  input  logic        str_part_end,
  input  logic        str_carry_in,
  input  logic [1:0]  str_dest,
  output logic        str_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic [61:0] head_record,
  output logic        busy
);

  logic        reset;
  logic        input_valid;
  logic        input_clk;
  logic [61:0] input_record;
  logic        queue_empty;
  logic        queue_full;
  logic [3:0]  queue_count;

  assign reset = !rst_n;

  // input register, ahead of the root gate
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= str_valid;
    end
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(str_valid | reset),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_record <= {str_value, str_column, str_xnan, str_empty, str_row, str_part_end, str_carry_in, str_dest};
  end

  // record queue, one slot per credit
  tile_fifo #(
    .WIDTH(62),
    .DEPTH(8)
  ) u_queue (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(input_valid),
    .push_data(input_record),
    .pop(pop),
    .head_data(head_record),
    .empty(queue_empty),
    .full(queue_full),
    .count(queue_count)
  );

  assign head_valid = !queue_empty;

  // credit return
  always_ff @(posedge root_clk) begin
    if (reset) begin
      str_credit <= 1'b0;
    end else begin
      str_credit <= pop;
    end
  end

  assign busy = input_valid | !queue_empty | str_credit;

  // queue bound
  always_ff @(posedge root_clk) begin
    if (rst_n) begin
      assert (!(input_valid && queue_full && !pop)) else $error("stream queue overflow: dealer sent a record without credit");
    end
  end

endmodule
