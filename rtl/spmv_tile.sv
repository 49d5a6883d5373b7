module spmv_tile #(
  parameter int CONTEXTS = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  tile_id,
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
  output logic        gat_req_valid,
  output logic [11:0] gat_req_column,
  input  logic        gat_req_credit,
  input  logic        gat_rsp_valid,
  input  logic [31:0] gat_rsp_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_value,
  output logic [11:0] res_row,
  output logic [1:0]  res_kind,
  input  logic        east_in_valid,
  input  logic [31:0] east_in_value,
  input  logic        west_in_valid,
  input  logic [31:0] west_in_value,
  output logic        east_out_valid,
  output logic [31:0] east_out_value,
  output logic        west_out_valid,
  output logic [31:0] west_out_value
);

  localparam int STREAM_DEPTH = 8;
  localparam int OPERAND_DEPTH = 8;
  localparam int SKEW_WAVES = 10;

  // A carry can run ahead of its part by one part for every record the tile
  // holds (input register, record queue, operand queue, one per context), plus
  // the waves by which the dealer's skew of 2h per lane pair lets the previous
  // tile run ahead, with its output register (2h + 2).
  localparam int CARRY_DEPTH = CONTEXTS + OPERAND_DEPTH + STREAM_DEPTH + 1 + SKEW_WAVES;

  logic reset;
  logic output_west;

  assign reset = !core_rst_n;
  assign output_west = tile_id[2];
  assign scan_out = 2'b00;

  // link input register, ahead of the root gate
  logic        link_valid;
  logic [31:0] link_value;
  logic        link_clk;
  logic        link_in_valid;

  assign link_in_valid = output_west ? east_in_valid : west_in_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_in_valid;
    end
  end

  clock_gate u_link_gate (
    .clk(core_clk),
    .enable(link_in_valid | reset),
    .test_enable(test_mode),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_value <= output_west ? east_in_value : west_in_value;
  end

  // root clock gate
  // The enable is registered, so it takes the arriving record and carry a cycle
  // early and stays on for one cycle after the last work.
  logic root_enable;
  logic root_clk;
  logic stream_busy;
  logic gather_busy;
  logic accumulator_busy;

  always_ff @(posedge core_clk) begin
    root_enable <= reset | str_valid | link_in_valid | link_valid | stream_busy | gather_busy | accumulator_busy;
  end

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(root_enable),
    .test_enable(test_mode),
    .gated_clk(root_clk)
  );

  // stream input and record queue
  logic        record_valid;
  logic [61:0] record;
  logic        record_pop;

  tile_stream u_stream (
    .clk(core_clk),
    .root_clk(root_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .str_valid(str_valid),
    .str_value(str_value),
    .str_column(str_column),
    .str_xnan(str_xnan),
    .str_empty(str_empty),
    .str_row(str_row),
    .str_part_end(str_part_end),
    .str_carry_in(str_carry_in),
    .str_dest(str_dest),
    .str_credit(str_credit),
    .pop(record_pop),
    .head_valid(record_valid),
    .head_record(record),
    .busy(stream_busy)
  );

  // gather requests and operand queue
  logic        operand_valid;
  logic [49:0] operand_record;
  logic        x_available;
  logic [31:0] x_value;
  logic        operand_pop;

  tile_gather #(
    .OPERAND_DEPTH(OPERAND_DEPTH)
  ) u_gather (
    .root_clk(root_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .record_valid(record_valid),
    .record(record),
    .record_pop(record_pop),
    .gat_req_valid(gat_req_valid),
    .gat_req_column(gat_req_column),
    .gat_req_credit(gat_req_credit),
    .gat_rsp_valid(gat_rsp_valid),
    .gat_rsp_data(gat_rsp_data),
    .operand_valid(operand_valid),
    .operand_record(operand_record),
    .x_available(x_available),
    .x_value(x_value),
    .operand_pop(operand_pop),
    .busy(gather_busy)
  );

  // accumulation, merge and reduction
  logic [31:0] link_out_value;

  tile_accumulator #(
    .CONTEXTS(CONTEXTS),
    .CARRY_DEPTH(CARRY_DEPTH)
  ) u_accumulator (
    .root_clk(root_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .output_west(output_west),
    .operand_valid(operand_valid),
    .operand_record(operand_record),
    .x_available(x_available),
    .x_value(x_value),
    .operand_pop(operand_pop),
    .link_valid(link_valid),
    .link_value(link_value),
    .east_out_valid(east_out_valid),
    .west_out_valid(west_out_valid),
    .link_out_value(link_out_value),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_value(res_value),
    .res_row(res_row),
    .res_kind(res_kind),
    .busy(accumulator_busy)
  );

  assign east_out_value = link_out_value;
  assign west_out_value = link_out_value;

endmodule
