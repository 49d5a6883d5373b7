module spmv_cluster (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  output logic [39:0]  rd_axi_araddr,
  output logic [3:0]   rd_axi_arid,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,
  input  logic [511:0] rd_axi_rdata,
  input  logic [3:0]   rd_axi_rid,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,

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

  input  logic         cfg_axi_awvalid,
  output logic         cfg_axi_awready,
  input  logic [11:0]  cfg_axi_awaddr,
  input  logic         cfg_axi_wvalid,
  output logic         cfg_axi_wready,
  input  logic [31:0]  cfg_axi_wdata,
  input  logic [3:0]   cfg_axi_wstrb,
  output logic         cfg_axi_bvalid,
  input  logic         cfg_axi_bready,
  output logic [1:0]   cfg_axi_bresp,
  input  logic         cfg_axi_arvalid,
  output logic         cfg_axi_arready,
  input  logic [11:0]  cfg_axi_araddr,
  output logic         cfg_axi_rvalid,
  input  logic         cfg_axi_rready,
  output logic [31:0]  cfg_axi_rdata,
  output logic [1:0]   cfg_axi_rresp,
  output logic         cfg_irq
);

  localparam int TILES = 8;
  // must equal the tile's own CONTEXTS, which the top never overrides
  localparam int CONTEXTS = 32;

  // reset synchronizers
  logic core_rst_synced;
  logic cfg_rst_synced;

  sync_2ff u_core_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_synced)
  );

  sync_2ff u_cfg_rst_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_synced)
  );

  // reset distribution, held inactive in test mode
  logic core_rst_n_spine;
  logic cfg_rst_n_spine;
  logic [TILES-1:0] tile_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_n_spine <= core_rst_synced | test_mode;
  end

  always_ff @(posedge core_clk) begin
    tile_rst_n <= {TILES{core_rst_n_spine}};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_spine <= cfg_rst_synced | test_mode;
  end

  // configuration and job control
  logic [39:0] cfg_matrix_base;
  logic [39:0] cfg_x_load_base;
  logic [39:0] cfg_y_base;
  logic [31:0] cfg_record_count;
  logic [23:0] cfg_row_count;
  logic [8:0]  cfg_x_load_beats;
  logic [3:0]  cfg_tile_count;
  logic        cfg_start;

  logic        core_busy;
  logic        core_done;
  logic        core_in_reset;
  logic        core_column_error;
  logic        core_response_error;
  logic [31:0] cycle_count;
  logic [31:0] nonzero_count;
  logic [31:0] replay_count;
  logic [31:0] stall_count;

  cfg_regs #(
    .CONTEXTS(CONTEXTS)
  ) u_cfg_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n_spine),
    .test_mode(test_mode),
    .cfg_axi_awvalid(cfg_axi_awvalid),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_awaddr(cfg_axi_awaddr),
    .cfg_axi_wvalid(cfg_axi_wvalid),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_wdata(cfg_axi_wdata),
    .cfg_axi_wstrb(cfg_axi_wstrb),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(cfg_axi_bready),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arvalid(cfg_axi_arvalid),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_araddr(cfg_axi_araddr),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq),
    .cfg_matrix_base(cfg_matrix_base),
    .cfg_x_load_base(cfg_x_load_base),
    .cfg_y_base(cfg_y_base),
    .cfg_record_count(cfg_record_count),
    .cfg_row_count(cfg_row_count),
    .cfg_x_load_beats(cfg_x_load_beats),
    .cfg_tile_count(cfg_tile_count),
    .cfg_start(cfg_start),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_in_reset(core_in_reset),
    .core_column_error(core_column_error),
    .core_response_error(core_response_error),
    .core_cycle_count(cycle_count),
    .core_nonzero_count(nonzero_count),
    .core_replay_count(replay_count),
    .core_stall_count(stall_count)
  );

  logic        job_start;
  logic [39:0] job_x_load_addr;
  logic [8:0]  job_x_load_beats;
  logic [39:0] job_matrix_base;
  logic [31:0] job_record_count;
  logic [23:0] job_row_count;
  logic [39:0] job_y_base;
  logic [1:0]  job_tile_count;

  logic        feeder_column_error;
  logic        feeder_response_error;
  logic [3:0]  feeder_nonzero_count_inc;
  logic        feeder_stall;
  logic        feeder_busy;
  logic [3:0]  gather_replay_inc;
  logic        collector_done;
  logic        collector_response_error;

  job_control u_job_control (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .test_mode(test_mode),
    .cfg_matrix_base(cfg_matrix_base),
    .cfg_x_load_base(cfg_x_load_base),
    .cfg_y_base(cfg_y_base),
    .cfg_record_count(cfg_record_count),
    .cfg_row_count(cfg_row_count),
    .cfg_x_load_beats(cfg_x_load_beats),
    .cfg_tile_count(cfg_tile_count),
    .cfg_start(cfg_start),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_in_reset(core_in_reset),
    .core_column_error(core_column_error),
    .core_response_error(core_response_error),
    .core_cycle_count(cycle_count),
    .core_nonzero_count(nonzero_count),
    .core_replay_count(replay_count),
    .core_stall_count(stall_count),
    .job_start(job_start),
    .job_x_load_addr(job_x_load_addr),
    .job_x_load_beats(job_x_load_beats),
    .job_matrix_base(job_matrix_base),
    .job_record_count(job_record_count),
    .job_row_count(job_row_count),
    .job_y_base(job_y_base),
    .job_tile_count(job_tile_count),
    .feeder_column_error(feeder_column_error),
    .feeder_response_error(feeder_response_error),
    .feeder_nonzero_count_inc(feeder_nonzero_count_inc),
    .feeder_stall(feeder_stall),
    .gather_replay_inc(gather_replay_inc),
    .collector_done(collector_done),
    .feeder_busy(feeder_busy),
    .collector_response_error(collector_response_error)
  );

  // tile-facing buses, tile t at [width*t +: width]
  logic [TILES-1:0]    str_valid;
  logic [32*TILES-1:0] str_value;
  logic [12*TILES-1:0] str_column;
  logic [TILES-1:0]    str_xnan;
  logic [TILES-1:0]    str_empty;
  logic [12*TILES-1:0] str_row;
  logic [TILES-1:0]    str_part_end;
  logic [TILES-1:0]    str_carry_in;
  logic [2*TILES-1:0]  str_dest;
  logic [TILES-1:0]    str_credit;

  logic [TILES-1:0]    gat_req_valid;
  logic [12*TILES-1:0] gat_req_column;
  logic [TILES-1:0]    gat_req_credit;
  logic [TILES-1:0]    gat_rsp_valid;
  logic [32*TILES-1:0] gat_rsp_data;

  logic [TILES-1:0]    res_valid;
  logic [TILES-1:0]    res_ready;
  logic [32*TILES-1:0] res_value;
  logic [12*TILES-1:0] res_row;
  logic [2*TILES-1:0]  res_kind;

  logic         xload_valid;
  logic [7:0]   xload_word;
  logic [511:0] xload_data;

  feeder u_feeder (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .test_mode(test_mode),
    .job_start(job_start),
    .job_x_load_addr(job_x_load_addr),
    .job_x_load_beats(job_x_load_beats),
    .job_matrix_base(job_matrix_base),
    .job_record_count(job_record_count),
    .job_tile_count(job_tile_count),
    .rd_axi_arvalid(rd_axi_arvalid),
    .rd_axi_arready(rd_axi_arready),
    .rd_axi_araddr(rd_axi_araddr),
    .rd_axi_arid(rd_axi_arid),
    .rd_axi_arlen(rd_axi_arlen),
    .rd_axi_arsize(rd_axi_arsize),
    .rd_axi_arburst(rd_axi_arburst),
    .rd_axi_rvalid(rd_axi_rvalid),
    .rd_axi_rready(rd_axi_rready),
    .rd_axi_rdata(rd_axi_rdata),
    .rd_axi_rid(rd_axi_rid),
    .rd_axi_rresp(rd_axi_rresp),
    .rd_axi_rlast(rd_axi_rlast),
    .xload_valid(xload_valid),
    .xload_word(xload_word),
    .xload_data(xload_data),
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
    .feeder_column_error(feeder_column_error),
    .feeder_response_error(feeder_response_error),
    .feeder_nonzero_count_inc(feeder_nonzero_count_inc),
    .feeder_stall(feeder_stall),
    .feeder_busy(feeder_busy)
  );

  gather u_gather (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .test_mode(test_mode),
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

  collector u_collector (
    .clk(core_clk),
    .rst_n(core_rst_n_spine),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_value(res_value),
    .res_row(res_row),
    .res_kind(res_kind),
    .job_start(job_start),
    .job_y_base(job_y_base),
    .job_row_count(job_row_count),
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
    .collector_done(collector_done),
    .collector_response_error(collector_response_error)
  );

  // tile chain: 0 to 3 west to east on the north row, 3 to 4 across the east end,
  // 4 to 7 east to west on the south row
  logic [TILES-1:0]    east_out_valid;
  logic [32*TILES-1:0] east_out_value;
  logic [TILES-1:0]    west_out_valid;
  logic [32*TILES-1:0] west_out_value;

  logic [TILES-1:0]    east_in_valid;
  logic [32*TILES-1:0] east_in_value;
  logic [TILES-1:0]    west_in_valid;
  logic [32*TILES-1:0] west_in_value;

  always_comb begin
    east_in_valid = '0;
    east_in_value = '0;
    west_in_valid = '0;
    west_in_value = '0;

    for (int t = 1; t < 4; t++) begin
      west_in_valid[t] = east_out_valid[t-1];
      west_in_value[32*t +: 32] = east_out_value[32*(t-1) +: 32];
    end

    east_in_valid[4] = east_out_valid[3];
    east_in_value[32*4 +: 32] = east_out_value[32*3 +: 32];

    for (int t = 5; t < TILES; t++) begin
      east_in_valid[t] = west_out_valid[t-1];
      east_in_value[32*t +: 32] = west_out_value[32*(t-1) +: 32];
    end
  end

  // tiles
  logic [2*TILES-1:0] tile_scan_out;

  spmv_tile u_tile_0 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: 2]),
    .scan_out(tile_scan_out[0 +: 2]),
    .tile_id(3'd0),
    .str_valid(str_valid[0]),
    .str_value(str_value[0 +: 32]),
    .str_column(str_column[0 +: 12]),
    .str_xnan(str_xnan[0]),
    .str_empty(str_empty[0]),
    .str_row(str_row[0 +: 12]),
    .str_part_end(str_part_end[0]),
    .str_carry_in(str_carry_in[0]),
    .str_dest(str_dest[0 +: 2]),
    .str_credit(str_credit[0]),
    .gat_req_valid(gat_req_valid[0]),
    .gat_req_column(gat_req_column[0 +: 12]),
    .gat_req_credit(gat_req_credit[0]),
    .gat_rsp_valid(gat_rsp_valid[0]),
    .gat_rsp_data(gat_rsp_data[0 +: 32]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_value(res_value[0 +: 32]),
    .res_row(res_row[0 +: 12]),
    .res_kind(res_kind[0 +: 2]),
    .east_in_valid(east_in_valid[0]),
    .east_in_value(east_in_value[0 +: 32]),
    .east_out_valid(east_out_valid[0]),
    .east_out_value(east_out_value[0 +: 32]),
    .west_in_valid(west_in_valid[0]),
    .west_in_value(west_in_value[0 +: 32]),
    .west_out_valid(west_out_valid[0]),
    .west_out_value(west_out_value[0 +: 32])
  );

  spmv_tile u_tile_1 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2 +: 2]),
    .scan_out(tile_scan_out[2 +: 2]),
    .tile_id(3'd1),
    .str_valid(str_valid[1]),
    .str_value(str_value[32 +: 32]),
    .str_column(str_column[12 +: 12]),
    .str_xnan(str_xnan[1]),
    .str_empty(str_empty[1]),
    .str_row(str_row[12 +: 12]),
    .str_part_end(str_part_end[1]),
    .str_carry_in(str_carry_in[1]),
    .str_dest(str_dest[2 +: 2]),
    .str_credit(str_credit[1]),
    .gat_req_valid(gat_req_valid[1]),
    .gat_req_column(gat_req_column[12 +: 12]),
    .gat_req_credit(gat_req_credit[1]),
    .gat_rsp_valid(gat_rsp_valid[1]),
    .gat_rsp_data(gat_rsp_data[32 +: 32]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_value(res_value[32 +: 32]),
    .res_row(res_row[12 +: 12]),
    .res_kind(res_kind[2 +: 2]),
    .east_in_valid(east_in_valid[1]),
    .east_in_value(east_in_value[32 +: 32]),
    .east_out_valid(east_out_valid[1]),
    .east_out_value(east_out_value[32 +: 32]),
    .west_in_valid(west_in_valid[1]),
    .west_in_value(west_in_value[32 +: 32]),
    .west_out_valid(west_out_valid[1]),
    .west_out_value(west_out_value[32 +: 32])
  );

  spmv_tile u_tile_2 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 +: 2]),
    .scan_out(tile_scan_out[4 +: 2]),
    .tile_id(3'd2),
    .str_valid(str_valid[2]),
    .str_value(str_value[64 +: 32]),
    .str_column(str_column[24 +: 12]),
    .str_xnan(str_xnan[2]),
    .str_empty(str_empty[2]),
    .str_row(str_row[24 +: 12]),
    .str_part_end(str_part_end[2]),
    .str_carry_in(str_carry_in[2]),
    .str_dest(str_dest[4 +: 2]),
    .str_credit(str_credit[2]),
    .gat_req_valid(gat_req_valid[2]),
    .gat_req_column(gat_req_column[24 +: 12]),
    .gat_req_credit(gat_req_credit[2]),
    .gat_rsp_valid(gat_rsp_valid[2]),
    .gat_rsp_data(gat_rsp_data[64 +: 32]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_value(res_value[64 +: 32]),
    .res_row(res_row[24 +: 12]),
    .res_kind(res_kind[4 +: 2]),
    .east_in_valid(east_in_valid[2]),
    .east_in_value(east_in_value[64 +: 32]),
    .east_out_valid(east_out_valid[2]),
    .east_out_value(east_out_value[64 +: 32]),
    .west_in_valid(west_in_valid[2]),
    .west_in_value(west_in_value[64 +: 32]),
    .west_out_valid(west_out_valid[2]),
    .west_out_value(west_out_value[64 +: 32])
  );

  spmv_tile u_tile_3 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6 +: 2]),
    .scan_out(tile_scan_out[6 +: 2]),
    .tile_id(3'd3),
    .str_valid(str_valid[3]),
    .str_value(str_value[96 +: 32]),
    .str_column(str_column[36 +: 12]),
    .str_xnan(str_xnan[3]),
    .str_empty(str_empty[3]),
    .str_row(str_row[36 +: 12]),
    .str_part_end(str_part_end[3]),
    .str_carry_in(str_carry_in[3]),
    .str_dest(str_dest[6 +: 2]),
    .str_credit(str_credit[3]),
    .gat_req_valid(gat_req_valid[3]),
    .gat_req_column(gat_req_column[36 +: 12]),
    .gat_req_credit(gat_req_credit[3]),
    .gat_rsp_valid(gat_rsp_valid[3]),
    .gat_rsp_data(gat_rsp_data[96 +: 32]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_value(res_value[96 +: 32]),
    .res_row(res_row[36 +: 12]),
    .res_kind(res_kind[6 +: 2]),
    .east_in_valid(east_in_valid[3]),
    .east_in_value(east_in_value[96 +: 32]),
    .east_out_valid(east_out_valid[3]),
    .east_out_value(east_out_value[96 +: 32]),
    .west_in_valid(west_in_valid[3]),
    .west_in_value(west_in_value[96 +: 32]),
    .west_out_valid(west_out_valid[3]),
    .west_out_value(west_out_value[96 +: 32])
  );

  spmv_tile u_tile_4 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8 +: 2]),
    .scan_out(tile_scan_out[8 +: 2]),
    .tile_id(3'd4),
    .str_valid(str_valid[4]),
    .str_value(str_value[128 +: 32]),
    .str_column(str_column[48 +: 12]),
    .str_xnan(str_xnan[4]),
    .str_empty(str_empty[4]),
    .str_row(str_row[48 +: 12]),
    .str_part_end(str_part_end[4]),
    .str_carry_in(str_carry_in[4]),
    .str_dest(str_dest[8 +: 2]),
    .str_credit(str_credit[4]),
    .gat_req_valid(gat_req_valid[4]),
    .gat_req_column(gat_req_column[48 +: 12]),
    .gat_req_credit(gat_req_credit[4]),
    .gat_rsp_valid(gat_rsp_valid[4]),
    .gat_rsp_data(gat_rsp_data[128 +: 32]),
    .res_valid(res_valid[4]),
    .res_ready(res_ready[4]),
    .res_value(res_value[128 +: 32]),
    .res_row(res_row[48 +: 12]),
    .res_kind(res_kind[8 +: 2]),
    .east_in_valid(east_in_valid[4]),
    .east_in_value(east_in_value[128 +: 32]),
    .east_out_valid(east_out_valid[4]),
    .east_out_value(east_out_value[128 +: 32]),
    .west_in_valid(west_in_valid[4]),
    .west_in_value(west_in_value[128 +: 32]),
    .west_out_valid(west_out_valid[4]),
    .west_out_value(west_out_value[128 +: 32])
  );

  spmv_tile u_tile_5 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[10 +: 2]),
    .scan_out(tile_scan_out[10 +: 2]),
    .tile_id(3'd5),
    .str_valid(str_valid[5]),
    .str_value(str_value[160 +: 32]),
    .str_column(str_column[60 +: 12]),
    .str_xnan(str_xnan[5]),
    .str_empty(str_empty[5]),
    .str_row(str_row[60 +: 12]),
    .str_part_end(str_part_end[5]),
    .str_carry_in(str_carry_in[5]),
    .str_dest(str_dest[10 +: 2]),
    .str_credit(str_credit[5]),
    .gat_req_valid(gat_req_valid[5]),
    .gat_req_column(gat_req_column[60 +: 12]),
    .gat_req_credit(gat_req_credit[5]),
    .gat_rsp_valid(gat_rsp_valid[5]),
    .gat_rsp_data(gat_rsp_data[160 +: 32]),
    .res_valid(res_valid[5]),
    .res_ready(res_ready[5]),
    .res_value(res_value[160 +: 32]),
    .res_row(res_row[60 +: 12]),
    .res_kind(res_kind[10 +: 2]),
    .east_in_valid(east_in_valid[5]),
    .east_in_value(east_in_value[160 +: 32]),
    .east_out_valid(east_out_valid[5]),
    .east_out_value(east_out_value[160 +: 32]),
    .west_in_valid(west_in_valid[5]),
    .west_in_value(west_in_value[160 +: 32]),
    .west_out_valid(west_out_valid[5]),
    .west_out_value(west_out_value[160 +: 32])
  );

  spmv_tile u_tile_6 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[12 +: 2]),
    .scan_out(tile_scan_out[12 +: 2]),
    .tile_id(3'd6),
    .str_valid(str_valid[6]),
    .str_value(str_value[192 +: 32]),
    .str_column(str_column[72 +: 12]),
    .str_xnan(str_xnan[6]),
    .str_empty(str_empty[6]),
    .str_row(str_row[72 +: 12]),
    .str_part_end(str_part_end[6]),
    .str_carry_in(str_carry_in[6]),
    .str_dest(str_dest[12 +: 2]),
    .str_credit(str_credit[6]),
    .gat_req_valid(gat_req_valid[6]),
    .gat_req_column(gat_req_column[72 +: 12]),
    .gat_req_credit(gat_req_credit[6]),
    .gat_rsp_valid(gat_rsp_valid[6]),
    .gat_rsp_data(gat_rsp_data[192 +: 32]),
    .res_valid(res_valid[6]),
    .res_ready(res_ready[6]),
    .res_value(res_value[192 +: 32]),
    .res_row(res_row[72 +: 12]),
    .res_kind(res_kind[12 +: 2]),
    .east_in_valid(east_in_valid[6]),
    .east_in_value(east_in_value[192 +: 32]),
    .east_out_valid(east_out_valid[6]),
    .east_out_value(east_out_value[192 +: 32]),
    .west_in_valid(west_in_valid[6]),
    .west_in_value(west_in_value[192 +: 32]),
    .west_out_valid(west_out_valid[6]),
    .west_out_value(west_out_value[192 +: 32])
  );

  spmv_tile u_tile_7 (
    .core_clk(core_clk),
    .core_rst_n(tile_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14 +: 2]),
    .scan_out(tile_scan_out[14 +: 2]),
    .tile_id(3'd7),
    .str_valid(str_valid[7]),
    .str_value(str_value[224 +: 32]),
    .str_column(str_column[84 +: 12]),
    .str_xnan(str_xnan[7]),
    .str_empty(str_empty[7]),
    .str_row(str_row[84 +: 12]),
    .str_part_end(str_part_end[7]),
    .str_carry_in(str_carry_in[7]),
    .str_dest(str_dest[14 +: 2]),
    .str_credit(str_credit[7]),
    .gat_req_valid(gat_req_valid[7]),
    .gat_req_column(gat_req_column[84 +: 12]),
    .gat_req_credit(gat_req_credit[7]),
    .gat_rsp_valid(gat_rsp_valid[7]),
    .gat_rsp_data(gat_rsp_data[224 +: 32]),
    .res_valid(res_valid[7]),
    .res_ready(res_ready[7]),
    .res_value(res_value[224 +: 32]),
    .res_row(res_row[84 +: 12]),
    .res_kind(res_kind[14 +: 2]),
    .east_in_valid(east_in_valid[7]),
    .east_in_value(east_in_value[224 +: 32]),
    .east_out_valid(east_out_valid[7]),
    .east_out_value(east_out_value[224 +: 32]),
    .west_in_valid(west_in_valid[7]),
    .west_in_value(west_in_value[224 +: 32]),
    .west_out_valid(west_out_valid[7]),
    .west_out_value(west_out_value[224 +: 32])
  );

  // top chains are stitched in the layout
  assign scan_out = {4'b0, tile_scan_out};

endmodule
