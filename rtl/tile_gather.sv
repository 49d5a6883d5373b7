module tile_gather #(
  parameter int OPERAND_DEPTH = 8
) (
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        record_valid,
  input  logic [61:0] record,
  output logic        record_pop,
  output logic        gat_req_valid,
  output logic [11:0] gat_req_column,
  input  logic        gat_req_credit,
  input  logic        gat_rsp_valid,
  input  logic [31:0] gat_rsp_data,
  output logic        operand_valid,
  output logic [49:0] operand_record,
  output logic        x_available,
  output logic [31:0] x_value,
  input  logic        operand_pop,
  output logic        busy
);

  localparam int COUNT_WIDTH = $clog2(OPERAND_DEPTH + 1);

  logic        reset;
  logic        needs_x;
  logic [3:0]  credits;
  logic        operand_empty;
  logic        operand_full;
  logic [COUNT_WIDTH-1:0] operand_count;
  logic        request_clk;
  logic        response_clk;
  logic        response_valid;
  logic [31:0] response_data;
  logic        x_empty;
  logic        x_full;
  logic [COUNT_WIDTH-1:0] x_count;
  logic [31:0] x_head;
  logic        x_pop;
  logic        x_push;
  logic        operand_needs_x;

  assign reset = !rst_n;

  // record fields: value, column, xnan, empty, row, part_end, carry_in, dest
  assign needs_x = !record[17] && !record[16];

  // move one record a cycle into the operand queue
  assign record_pop = record_valid && !operand_full && (!needs_x || credits != 4'd0);

  // request register at the spine edge
  always_ff @(posedge root_clk) begin
    if (reset) begin
      gat_req_valid <= 1'b0;
      credits <= 4'd8;
    end else begin
      gat_req_valid <= record_pop && needs_x;
      credits <= credits - 4'(record_pop && needs_x) + 4'(gat_req_credit);
    end
  end

  clock_gate u_request_gate (
    .clk(root_clk),
    .enable((record_pop && needs_x) | reset),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    gat_req_column <= record[29:18];
  end

  // operand queue keeps the value until x returns
  tile_fifo #(
    .WIDTH(50),
    .DEPTH(OPERAND_DEPTH)
  ) u_operand_queue (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(record_pop),
    .push_data({record[61:30], record[17:0]}),
    .pop(operand_pop),
    .head_data(operand_record),
    .empty(operand_empty),
    .full(operand_full),
    .count(operand_count)
  );

  assign operand_valid = !operand_empty;

  // response register
  always_ff @(posedge root_clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= gat_rsp_valid;
    end
  end

  clock_gate u_response_gate (
    .clk(root_clk),
    .enable(gat_rsp_valid | reset),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= gat_rsp_data;
  end

  // x queue, bypassed when empty
  assign operand_needs_x = !operand_record[17] && !operand_record[16];
  assign x_available = !x_empty || response_valid;
  assign x_value = x_empty ? response_data : x_head;
  assign x_pop = operand_pop && operand_needs_x && !x_empty;
  assign x_push = response_valid && !(operand_pop && operand_needs_x && x_empty);

  tile_fifo #(
    .WIDTH(32),
    .DEPTH(OPERAND_DEPTH)
  ) u_x_queue (
    .clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(x_push),
    .push_data(response_data),
    .pop(x_pop),
    .head_data(x_head),
    .empty(x_empty),
    .full(x_full),
    .count(x_count)
  );

  assign busy = gat_req_valid | credits != 4'd8 | !operand_empty | response_valid | !x_empty;

  // responses never exceed the operand queue
  always_ff @(posedge root_clk) begin
    if (rst_n) begin
      assert (!(x_push && x_full && !x_pop)) else $error("x queue overflow");
      assert (!(gat_rsp_valid && operand_empty)) else $error("gather response with no record waiting");
      assert (credits <= 4'd8) else $error("gather credit count above 8");
    end
  end

endmodule
