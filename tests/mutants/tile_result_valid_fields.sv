module tile_result_valid_fields (
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [31:0] push_value,
  input  logic [11:0] push_row,
  input  logic [1:0]  push_kind,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_value,
  output logic [11:0] res_row,
  output logic [1:0]  res_kind,
  output logic        busy
);

  logic [31:0] value;
  logic [11:0] row;
  logic [1:0]  kind;

  tile_result #(
    .DEPTH(12)
  ) u_result (
    .root_clk(root_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(push),
    .push_value(push_value),
    .push_row(push_row),
    .push_kind(push_kind),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_value(value),
    .res_row(row),
    .res_kind(kind),
    .busy(busy)
  );

  // the fields as the interface defines them, only while valid
  assign res_value = res_valid ? value : '0;
  assign res_row = res_valid ? row : '0;
  assign res_kind = res_valid ? kind : '0;

endmodule
