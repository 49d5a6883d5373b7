module gather_latency_tb;

  localparam int TILES = 8;
  localparam int LIMIT = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // tile side
  logic [TILES-1:0]    str_valid;
  logic [31:0]         str_value;
  logic [11:0]         str_column [TILES];
  logic [TILES-1:0]    str_credit;
  logic [TILES-1:0]    gat_req_valid;
  logic [12*TILES-1:0] gat_req_column;
  logic [TILES-1:0]    gat_req_credit;
  logic [TILES-1:0]    gat_rsp_valid;
  logic [32*TILES-1:0] gat_rsp_data;
  logic [TILES-1:0]    res_valid;

  // x load
  logic         xload_valid;
  logic [7:0]   xload_word;
  logic [511:0] xload_data;
  logic [3:0]   gather_replay_inc;

  gather u_gather (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .gat_req_valid(gat_req_valid),
    .gat_req_column(gat_req_column),
    .gat_req_credit(gat_req_credit),
    .gat_rsp_valid(gat_rsp_valid),
    .gat_rsp_data(gat_rsp_data),
    .xload_valid(xload_valid),
    .xload_word(xload_word),
    .xload_data(xload_data),
    .gather_replay_inc(gather_replay_inc)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    spmv_tile u_tile (
      .core_clk(clk),
      .core_rst_n(rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(2'b00),
      .scan_out(),
      .tile_id(3'(t)),
      .str_valid(str_valid[t]),
      .str_value(str_value),
      .str_column(str_column[t]),
      .str_xnan(1'b0),
      .str_empty(1'b0),
      .str_row(12'(t)),
      .str_part_end(1'b1),
      .str_carry_in(1'b0),
      .str_dest(2'd1),
      .str_credit(str_credit[t]),
      .gat_req_valid(gat_req_valid[t]),
      .gat_req_column(gat_req_column[12*t +: 12]),
      .gat_req_credit(gat_req_credit[t]),
      .gat_rsp_valid(gat_rsp_valid[t]),
      .gat_rsp_data(gat_rsp_data[32*t +: 32]),
      .res_valid(res_valid[t]),
      .res_ready(1'b1),
      .res_value(),
      .res_row(),
      .res_kind(),
      .east_in_valid(1'b0),
      .east_in_value(32'd0),
      .west_in_valid(1'b0),
      .west_in_value(32'd0),
      .east_out_valid(),
      .east_out_value(),
      .west_out_valid(),
      .west_out_value()
    );
  end

  // FMA operand register of each tile
  logic [TILES-1:0] operand_loaded;
  logic [31:0]      operand_b [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_probe
    assign operand_loaded[t] = g_tile[t].u_tile.u_accumulator.u_fma.valid[0];
    assign operand_b[t] = g_tile[t].u_tile.u_accumulator.u_fma.b_0;
  end

  function automatic logic [31:0] x_entry(int column);
    return 32'h3f800000 + 32'(column);
  endfunction

  int cycle = 0;
  int errors = 0;
  int worst = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Stages are counted inclusively, from the edge that loads the request register (stage 0)
  // to the edge that loads the FMA operand register, so the plan's pipeline gives 6.
  task automatic measure(logic [TILES-1:0] tiles, string label);
    int request_cycle [TILES];
    int operand_cycle [TILES];
    int start;
    for (int t = 0; t < TILES; t++) begin
      request_cycle[t] = -1;
      operand_cycle[t] = -1;
      str_column[t] = 12'(16 * t + t);
    end
    @(negedge clk);
    str_valid = tiles;
    @(negedge clk);
    str_valid = '0;
    start = cycle;
    while (cycle < start + 100) begin
      for (int t = 0; t < TILES; t++) begin
        if (tiles[t] && request_cycle[t] < 0 && gat_req_valid[t]) begin
          request_cycle[t] = cycle;
        end
        if (tiles[t] && operand_cycle[t] < 0 && operand_loaded[t]) begin
          operand_cycle[t] = cycle;
          if (operand_b[t] !== x_entry(16 * t + t)) begin
            errors++;
            $display("%s tile %0d: operand %h, expected x %h", label, t, operand_b[t], x_entry(16 * t + t));
          end
        end
      end
      @(negedge clk);
    end
    for (int t = 0; t < TILES; t++) begin
      if (tiles[t]) begin
        int stages;
        if (request_cycle[t] < 0 || operand_cycle[t] < 0) begin
          errors++;
          $display("%s tile %0d: no request or no operand", label, t);
          continue;
        end
        stages = operand_cycle[t] - request_cycle[t] + 1;
        $display("%s tile %0d: request at cycle %0d, operand at cycle %0d, %0d cycles", label, t,
                 request_cycle[t], operand_cycle[t], stages);
        if (stages > worst) begin
          worst = stages;
        end
      end
    end
  endtask

  initial begin
    str_valid = '0;
    str_value = 32'h40000000;
    xload_valid = 1'b0;
    xload_word = '0;
    xload_data = '0;
    for (int t = 0; t < TILES; t++) begin
      str_column[t] = '0;
    end

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // x load of the eight words that the requests read
    for (int k = 0; k < 8; k++) begin
      xload_valid = 1'b1;
      xload_word = 8'(k);
      for (int i = 0; i < 16; i++) begin
        xload_data[32*i +: 32] = x_entry(16 * k + i);
      end
      @(negedge clk);
    end
    xload_valid = 1'b0;
    repeat (8) @(negedge clk);

    // one tile alone, then every tile at once on its own bank
    for (int t = 0; t < TILES; t++) begin
      measure(TILES'(1) << t, "alone");
    end
    measure('1, "together");

    $display("FIGURE gather_latency_cycles %0d", worst);
    if (errors == 0 && worst > 0 && worst <= LIMIT) begin
      $display("BENCH PASS");
    end else begin
      $display("gather latency %0d cycles, limit %0d, %0d errors", worst, LIMIT, errors);
      $display("BENCH FAIL");
      $error("gather latency check failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
